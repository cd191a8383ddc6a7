//------------------------------------------------------------------------------
// rgmii.cpp : RGMII receive driver and transmit monitor
//------------------------------------------------------------------------------

#include "rgmii.h"

constexpr Time RGMII_HALF    = 4 * NANOSECOND;
constexpr Time RGMII_SETUP   = 2 * NANOSECOND;
constexpr Time RGMII_SAMPLE  = 2 * NANOSECOND;
constexpr int  PREAMBLE      = 7;
constexpr int  GAP_BYTES     = 12;
constexpr Time LATE_START    = 16 * NANOSECOND;

//==============================================================================
// Receive driver
//==============================================================================

// The PHY adds the clock delay, so each nibble is centred on its clock edge:
// it is set 2 ns before the edge and replaced 2 ns after it.
RgmiiDriver::RgmiiDriver(Vtb_top& top, Time phase) : top_(top), phase_(phase) {
    top_.rgmii_rxc    = 0;
    top_.rgmii_rxd    = 0;
    top_.rgmii_rx_ctl = 0;
}

void RgmiiDriver::queue(Time start, const std::vector<uint8_t>& frame, int line) {
    pending_.push_back({start, frame, line});
}

void RgmiiDriver::stop(Time from, Time length) {
    stop_from_  = from;
    stop_until_ = from + length;
}

// The clock and the line stay low for the stop, and a frame on the wire is
// lost. The inter-frame gap is counted again from the restart.
void RgmiiDriver::cut(Time now) {
    if (sending_) {
        size_t sent = position_ > PREAMBLE + 1 ? position_ - PREAMBLE - 1 : 0;
        checks.note("receive clock stopped at " + format_time(now) + " after " + std::to_string(sent)
                    + " bytes of the frame of stimulus line " + std::to_string(line_));
        sending_ = false;
    }
    idle_bytes_       = 0;
    byte_             = 0;
    valid_            = false;
    top_.rgmii_rxc    = 0;
    top_.rgmii_rxd    = 0;
    top_.rgmii_rx_ctl = 0;
}

Time RgmiiDriver::next() const { return phase_ - RGMII_SETUP + step_ * (RGMII_HALF / 2); }

void RgmiiDriver::fire(Time now) {
    int64_t edge   = step_ >> 1;
    bool    rising = (edge & 1) == 0;
    Time    edge_time = phase_ + edge * RGMII_HALF;

    if (edge_time >= stop_from_ && edge_time < stop_until_) {
        cut(now);
        step_++;
        return;
    }

    if (step_ & 1) {
        top_.rgmii_rxc = rising;
        step_++;
        return;
    }

    if (rising) {
        if (sending_ && position_ < bytes_.size()) {
            byte_  = bytes_[position_++];
            valid_ = true;
        } else {
            if (sending_) {
                sending_    = false;
                idle_bytes_ = 0;
            }
            if (!pending_.empty() && pending_.front().start <= edge_time && idle_bytes_ >= GAP_BYTES) {
                const Pending& frame = pending_.front();
                if (!top_.phy_reset_n)
                    checks.fail("rgmii", "frame of stimulus line " + std::to_string(frame.line)
                                         + " due while phy_reset_n holds the PHY in reset");
                if (edge_time - frame.start > LATE_START)
                    checks.note("note: Ethernet frame of stimulus line " + std::to_string(frame.line)
                                + " started " + std::to_string((edge_time - frame.start) / NANOSECOND)
                                + " ns late to keep the inter-frame gap");
                bytes_.assign(PREAMBLE, 0x55);
                bytes_.push_back(0xD5);
                bytes_.insert(bytes_.end(), frame.frame.begin(), frame.frame.end());
                line_ = frame.line;
                pending_.pop_front();
                sending_  = true;
                position_ = 1;
                byte_     = bytes_[0];
                valid_    = true;
            } else {
                idle_bytes_++;
                byte_  = 0;
                valid_ = false;
            }
        }
        top_.rgmii_rxd    = byte_ & 0xF;
        top_.rgmii_rx_ctl = valid_;
    } else {
        top_.rgmii_rxd    = byte_ >> 4;
        top_.rgmii_rx_ctl = valid_;
    }
    (void)now;
    step_++;
}

//==============================================================================
// Transmit monitor
//==============================================================================

// The PHY delays the transmit clock, so the nibbles are sampled 2 ns after
// each edge of rgmii_txc.
RgmiiMonitor::RgmiiMonitor(Vtb_top& top, Receiver receiver) : top_(top), receiver_(std::move(receiver)) {}

void RgmiiMonitor::observe(Time now) {
    if (top_.rgmii_txc != last_clock_) {
        last_clock_ = top_.rgmii_txc;
        samples_.push_back(now + RGMII_SAMPLE);
    }
}

void RgmiiMonitor::fire(Time now) {
    samples_.pop_front();
    bool    clock  = top_.rgmii_txc;
    uint8_t nibble = top_.rgmii_txd & 0xF;
    bool    control = top_.rgmii_tx_ctl;

    // Sampled 2 ns after a rising edge, the clock is high.
    if (clock) {
        have_low_   = true;
        low_        = nibble;
        low_enable_ = control;
        return;
    }
    if (!have_low_) return;
    have_low_ = false;
    take_byte(now, low_enable_, low_enable_ ^ control, uint8_t(low_ | nibble << 4));
}

void RgmiiMonitor::take_byte(Time now, bool enable, bool error, uint8_t byte) {
    if (!enable) {
        if (error) checks.fail("rgmii", "error or carrier signalled outside a frame at " + format_time(now));
        if (in_frame_) end_frame(now);
        idle_bytes_++;
        return;
    }
    if (!in_frame_) {
        if (seen_frame_ && idle_bytes_ < GAP_BYTES)
            checks.fail("rgmii", "inter-frame gap of " + std::to_string(idle_bytes_) + " bytes before the frame at "
                                 + format_time(now));
        in_frame_    = true;
        frame_start_ = now;
        bytes_.clear();
    }
    if (error) checks.fail("rgmii", "TX_ER asserted inside the frame started at " + format_time(frame_start_));
    bytes_.push_back(byte);
}

void RgmiiMonitor::end_frame(Time now) {
    in_frame_   = false;
    seen_frame_ = true;
    idle_bytes_ = 0;
    (void)now;

    std::string where = "frame started at " + format_time(frame_start_);
    size_t      body  = PREAMBLE + 1;
    bool        good  = bytes_.size() > body;
    for (int index = 0; good && index < PREAMBLE; index++) good = bytes_[index] == 0x55;
    if (!good || bytes_[PREAMBLE] != 0xD5) {
        checks.fail("rgmii", where + ": preamble or SFD wrong: " + hex_bytes(bytes_, 12));
        return;
    }
    std::vector<uint8_t> frame(bytes_.begin() + body, bytes_.end());
    if (!fcs_ok(frame)) checks.fail("rgmii", where + ": bad FCS: " + hex_bytes(frame));
    if (frame.size() < 64 || frame.size() > 1518)
        checks.fail("rgmii", where + ": length " + std::to_string(frame.size()) + " bytes");
    receiver_(frame_start_, frame);
}

void RgmiiMonitor::finish() {
    if (in_frame_) checks.fail("rgmii", "transmit frame started at " + format_time(frame_start_) + " still open at the end");
}
