//------------------------------------------------------------------------------
// rgmii.h : RGMII receive driver and transmit monitor
//------------------------------------------------------------------------------

#pragma once

#include <deque>
#include <functional>
#include <vector>

#include "Vtb_top.h"
#include "tb_common.h"

class RgmiiDriver : public Source {
public:
    RgmiiDriver(Vtb_top& top, Time phase);

    void queue(Time start, const std::vector<uint8_t>& frame, int line);
    void stop(Time from, Time length);
    bool busy() const { return sending_ || !pending_.empty(); }

    Time next() const override;
    void fire(Time now) override;

private:
    struct Pending {
        Time                 start;
        std::vector<uint8_t> frame;
        int                  line;
    };

    void cut(Time now);

    Vtb_top&             top_;
    Time                 phase_;
    int64_t              step_ = 0;
    std::deque<Pending>  pending_;
    std::vector<uint8_t> bytes_;
    size_t               position_   = 0;
    bool                 sending_    = false;
    int64_t              idle_bytes_ = 1000;
    uint8_t              byte_       = 0;
    bool                 valid_      = false;
    int                  line_       = 0;
    Time                 stop_from_  = NEVER;
    Time                 stop_until_ = NEVER;
};

class RgmiiMonitor : public Source {
public:
    using Receiver = std::function<void(Time, const std::vector<uint8_t>&)>;

    RgmiiMonitor(Vtb_top& top, Receiver receiver);

    void observe(Time now);
    void finish();

    Time next() const override { return samples_.empty() ? NEVER : samples_.front(); }
    void fire(Time now) override;

private:
    void take_byte(Time now, bool enable, bool error, uint8_t byte);
    void end_frame(Time now);

    Vtb_top&             top_;
    Receiver             receiver_;
    std::deque<Time>     samples_;
    uint8_t              last_clock_ = 0;
    bool                 have_low_   = false;
    uint8_t              low_        = 0;
    bool                 low_enable_ = false;
    bool                 in_frame_   = false;
    bool                 seen_frame_ = false;
    int64_t              idle_bytes_ = 0;
    Time                 frame_start_ = 0;
    std::vector<uint8_t> bytes_;
};
