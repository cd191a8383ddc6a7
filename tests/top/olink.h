//------------------------------------------------------------------------------
// olink.h : output-link decoder, 12 data pairs and the frame pair
//------------------------------------------------------------------------------

#pragma once

#include <deque>
#include <functional>
#include <vector>

#include "Vtb_top.h"
#include "tb_common.h"

struct ObservedFrame {
    Time                  header_time = 0;
    uint64_t              header      = 0;
    std::vector<uint64_t> payload;
    int                   idle_beats  = 0;
    int64_t               last_beat   = 0;
    int64_t               cut_beats   = -1;
};

class OlinkMonitor : public Source {
public:
    using Receiver = std::function<void(const ObservedFrame&)>;

    OlinkMonitor(Vtb_top& top, Receiver receiver);

    void    observe(Time now);
    void    finish();
    int64_t beats() const { return beats_; }

    Time next() const override { return samples_.empty() ? NEVER : samples_.front(); }
    void fire(Time now) override;

    static constexpr int BEAT_IDLE    = 0x0;
    static constexpr int BEAT_HEADER  = 0xE;
    static constexpr int BEAT_PAYLOAD = 0x5;
    static constexpr int BEAT_LAST    = 0xA;

private:
    void take_beat(Time start, int code, uint64_t data);
    void close_frame();

    Vtb_top&         top_;
    Receiver         receiver_;
    std::deque<Time> samples_;
    uint8_t          last_clock_  = 0;
    Time             last_sample_ = -NEVER / 2;
    bool             locked_      = false;
    int              bit_         = 0;
    int              code_        = 0;
    uint64_t         data_        = 0;
    Time             beat_start_  = 0;
    int64_t          beats_       = 0;

    bool          open_           = false;
    ObservedFrame frame_;
    int64_t       payload_beats_  = 0;
    int           bits_           = 0;
};
