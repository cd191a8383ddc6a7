//------------------------------------------------------------------------------
// olink.cpp : output-link decoder, 12 data pairs and the frame pair
//------------------------------------------------------------------------------

#include "olink.h"

#include <cmath>

constexpr Time SAMPLE_DELAY = 1 * NANOSECOND;
constexpr Time CLOCK_GAP    = 3 * NANOSECOND;
constexpr int  PAIRS        = 12;
constexpr int  BEAT_BITS    = 48;

static const int QM_OF_CODE[8] = {1, 2, 4, 6, 8, 0, 0, 0};

OlinkMonitor::OlinkMonitor(Vtb_top& top, Receiver receiver) : top_(top), receiver_(std::move(receiver)) {}

// Data and clock change together, so every bit is sampled 1 ns after the
// clock edge that opens it, near the middle of its 2.08 ns.
void OlinkMonitor::observe(Time now) {
    if (top_.olink_clk != last_clock_) {
        last_clock_ = top_.olink_clk;
        samples_.push_back(now + SAMPLE_DELAY);
    }
}

void OlinkMonitor::fire(Time now) {
    samples_.pop_front();
    bool     clock = top_.olink_clk;
    bool     frame = top_.olink_frame;
    uint32_t pairs = top_.olink_data & 0xFFF;

    if (now - last_sample_ > CLOCK_GAP && locked_) {
        locked_ = false;
        if (bit_ != 0) checks.fail("olink", "clock pair stopped inside a beat at " + format_time(now));
        if (open_) {
            checks.fail("olink", "clock pair stopped inside the frame with header " + hex_value(frame_.header, 12));
            open_ = false;
        }
    }
    last_sample_ = now;

    if (!locked_) {
        if (!(clock && frame)) {
            if (pairs) checks.fail("olink", "data pairs not low on an idle link at " + format_time(now));
            if (frame) checks.fail("olink", "frame code starts on a low clock bit at " + format_time(now));
            return;
        }
        locked_ = true;
        bit_    = 0;
    }

    bool expected_clock = (bit_ & 1) == 0;
    if (clock != expected_clock) {
        checks.fail("olink", "clock pair out of phase with the beats at " + format_time(now));
        locked_ = false;
        return;
    }
    if (bit_ == 0) {
        code_       = 0;
        data_       = 0;
        beat_start_ = now - SAMPLE_DELAY;
    }
    code_ = code_ << 1 | frame;
    for (int pair = 0; pair < PAIRS; pair++)
        if ((pairs >> pair) & 1) data_ |= uint64_t(1) << (4 * pair + 3 - bit_);
    if (++bit_ == 4) {
        bit_ = 0;
        beats_++;
        take_beat(beat_start_, code_, data_);
    }
}

//==============================================================================
// Beats into frames
//==============================================================================

void OlinkMonitor::take_beat(Time start, int code, uint64_t data) {
    std::string where = "beat at " + format_time(start);

    switch (code) {
        case BEAT_IDLE:
            if (data) checks.fail("olink", where + ": idle beat with data " + hex_value(data, 12));
            if (open_) frame_.idle_beats++;
            break;

        case BEAT_HEADER: {
            // A frame cut by the next header is still handed on, so that the
            // frame check names it against its expected frame.
            if (open_) {
                checks.fail("olink", where + ": header inside the frame with header " + hex_value(frame_.header, 12)
                                     + " after " + std::to_string(frame_.payload.size()) + " of "
                                     + std::to_string(payload_beats_) + " payload beats");
                frame_.cut_beats = int64_t(frame_.payload.size());
                close_frame();
            }
            if (crc8_header(data >> 8) != (data & 0xFF))
                checks.fail("olink", where + ": header " + hex_value(data, 12) + " fails its CRC-8");
            if ((data >> 8) & 3) checks.fail("olink", where + ": header " + hex_value(data, 12) + " has bits 9:8 set");
            frame_             = ObservedFrame{};
            frame_.header_time = start;
            frame_.header      = data;
            bits_              = int((data >> 18) & 0x7FFF);
            int qm             = QM_OF_CODE[(data >> 10) & 7];
            if (!qm || bits_ % qm)
                checks.fail("olink", where + ": header " + hex_value(data, 12) + " has a bad Qm code or bit count");
            payload_beats_ = (bits_ + BEAT_BITS - 1) / BEAT_BITS;
            open_          = true;
            if (payload_beats_ == 0) close_frame();
            break;
        }

        case BEAT_PAYLOAD:
        case BEAT_LAST: {
            if (!open_) {
                checks.fail("olink", where + ": payload beat outside a frame");
                break;
            }
            frame_.payload.push_back(data);
            bool last = int64_t(frame_.payload.size()) == payload_beats_;
            if (code == BEAT_LAST && !last) {
                checks.fail("olink", where + ": last beat after " + std::to_string(frame_.payload.size()) + " of "
                                     + std::to_string(payload_beats_) + " payload beats");
                open_ = false;
                receiver_(frame_);
                break;
            }
            if (code == BEAT_PAYLOAD && last) {
                checks.fail("olink", where + ": payload code on the last beat of the frame");
            }
            if (!last) break;

            frame_.last_beat = std::llround(time_to_cycles(start - frame_.header_time)) + 1;
            int used = bits_ - BEAT_BITS * int(payload_beats_ - 1);
            uint64_t padding = used == BEAT_BITS ? 0 : data & ((uint64_t(1) << (BEAT_BITS - used)) - 1);
            if (padding) checks.fail("olink", where + ": padding bits of the last beat are not zero");
            close_frame();
            break;
        }

        default:
            checks.fail("olink", where + ": unknown frame code " + hex_value(uint64_t(code), 1));
            break;
    }
}

void OlinkMonitor::close_frame() {
    open_ = false;
    receiver_(frame_);
}

void OlinkMonitor::finish() {
    if (open_) checks.fail("olink", "frame with header " + hex_value(frame_.header, 12) + " still open at the end");
}
