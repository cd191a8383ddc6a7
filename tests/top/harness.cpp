//------------------------------------------------------------------------------
// harness.cpp : top-level testbench of one system case
//------------------------------------------------------------------------------

#include <unistd.h>

#include <atomic>
#include <chrono>
#include <cmath>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <set>
#include <thread>

#include "Vtb_top.h"
#include "case_files.h"
#include "ctl_card.h"
#include "olink.h"
#include "rgmii.h"
#include "sdram.h"
#include "tb_common.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

//==============================================================================
// Board clocks and stimulus figures
//==============================================================================

constexpr double OSC_HALF        = 20.0 * NANOSECOND;
constexpr double REF_HALF        = 12500000.0 / 3.0;
constexpr Time   RXC_PHASE       = 3234 * PICOSECOND;
constexpr Time   CTL_START       = 777 * PICOSECOND;
constexpr Time   CTL_INTERRUPT   = 1 * MICROSECOND;
constexpr Time   CTL_WANDER      = 15 * PICOSECOND;
constexpr Time   CTL_JITTER      = 60 * PICOSECOND;
constexpr Time   RELEASE_LIMIT   = 2000 * MICROSECOND;
constexpr Time   PROGRESS_STEP   = 250 * MICROSECOND;
constexpr int    SAME_TIME_LIMIT = 100000;
// The part's tAC and tOH, each seen later at the FPGA by the round trip of
// the clock-out and data-in pad and board delays (assumed 4.2 ns), which the
// zero-delay primitive models leave out.
constexpr Time   SDRAM_ROUND_TRIP = 4200 * PICOSECOND;
constexpr Time   SDRAM_ACCESS    = 6000 * PICOSECOND + SDRAM_ROUND_TRIP;
constexpr Time   SDRAM_HOLD      = 3000 * PICOSECOND + SDRAM_ROUND_TRIP;

class Clock : public Source {
public:
    Clock(uint8_t& pin, double half) : pin_(pin), half_(half) { pin_ = 0; }

    void start(Time at) {
        start_   = at;
        count_   = 0;
        running_ = true;
    }
    void stop() {
        running_ = false;
        pin_     = 0;
    }

    Time next() const override { return running_ ? start_ + Time(std::llround(count_ * half_)) : NEVER; }
    void fire(Time) override { pin_ = (count_++ & 1) == 0; }

private:
    uint8_t& pin_;
    double   half_;
    Time     start_   = 0;
    int64_t  count_   = 0;
    bool     running_ = false;
};

class EventList : public Source {
public:
    struct Event {
        Time                      time;
        std::function<void(Time)> action;
    };

    void add(Time time, std::function<void(Time)> action) {
        auto place = events_.begin();
        while (place != events_.end() && place->time <= time) ++place;
        events_.insert(place, {time, std::move(action)});
    }

    Time next() const override { return events_.empty() ? NEVER : events_.front().time; }
    void fire(Time now) override {
        Event event = events_.front();
        events_.pop_front();
        event.action(now);
    }

private:
    std::deque<Event> events_;
};

//==============================================================================
// Options
//==============================================================================

struct Options {
    std::string case_folder;
    double      timeout_seconds = 1800;
    double      stall_seconds   = 120;
    std::string trace_file;
    int64_t     trace_from      = 0;
    int64_t     trace_to        = 0;
    std::string coverage_file;
    std::string dump_folder;
};

static bool parse_options(int argc, char** argv, Options& options) {
    for (int index = 1; index < argc; index++) {
        std::string argument = argv[index];
        auto value = [&](const char* name) -> std::string {
            if (index + 1 >= argc) {
                fprintf(stderr, "%s needs a value\n", name);
                exit(2);
            }
            return argv[++index];
        };
        if (argument[0] == '+') continue;
        if (argument == "--timeout") options.timeout_seconds = std::stod(value("--timeout"));
        else if (argument == "--stall") options.stall_seconds = std::stod(value("--stall"));
        else if (argument == "--trace") options.trace_file = value("--trace");
        else if (argument == "--trace-from") options.trace_from = std::stoll(value("--trace-from"));
        else if (argument == "--trace-to") options.trace_to = std::stoll(value("--trace-to"));
        else if (argument == "--coverage") options.coverage_file = value("--coverage");
        else if (argument == "--dump") options.dump_folder = value("--dump");
        else if (argument[0] == '-') return false;
        else options.case_folder = argument;
    }
    while (options.case_folder.size() > 1 && options.case_folder.back() == '/') options.case_folder.pop_back();
    return !options.case_folder.empty();
}

//==============================================================================
// Observed items
//==============================================================================

struct Boundary {
    Time time;
    int  slot;
    bool epoch_start;
};

struct TimedFrame {
    int                   slot;
    int                   symbol;
    int                   handset;
    int64_t               cycle;
    Time                  time;
    uint64_t              header;
    std::vector<uint64_t> payload;
    int64_t               last_beat;
    int64_t               cut_beats;
};

struct EthernetItem {
    Time                 time;
    std::vector<uint8_t> bytes;
};

struct RecordItem {
    RecordWords words;
    Time        time;
};

static int slot_distance(int slot, int reference) {
    int distance = (slot - reference) & 0xFFFF;
    return distance >= 0x8000 ? distance - 0x10000 : distance;
}

//==============================================================================
// List comparison
//==============================================================================

// Items are matched in order by key. An observed item whose key is found
// further on closes every expected item it skips as missing, and one whose
// key is not found is extra. Every expected item is one check.
template <typename Expected, typename Observed>
static void compare_lists(const std::string& kind, const std::vector<Expected>& expected,
                          const std::vector<Observed>& observed,
                          const std::function<std::string(const Expected&)>& expected_key,
                          const std::function<std::string(const Observed&)>& observed_key,
                          const std::function<std::string(const Expected&, const Observed&)>& difference,
                          const std::function<std::string(const Observed&)>& describe) {
    size_t next = 0;
    for (const auto& item : observed) {
        std::string key   = observed_key(item);
        size_t      found = next;
        while (found < expected.size() && expected_key(expected[found]) != key) found++;
        if (found == expected.size()) {
            checks.fail(kind, "extra " + describe(item));
            continue;
        }
        for (; next < found; next++) checks.fail(kind, "missing " + kind + " " + expected_key(expected[next]));
        std::string fault = difference(expected[found], item);
        if (fault.empty()) checks.pass();
        else checks.fail(kind, expected_key(expected[found]) + ": " + fault);
        next = found + 1;
    }
    for (; next < expected.size(); next++) checks.fail(kind, "missing " + kind + " " + expected_key(expected[next]));
}

static const char* header_field(int bit) {
    if (bit >= 44) return "symbol";
    if (bit >= 41) return "handset";
    if (bit >= 33) return "slot";
    if (bit >= 18) return "bits";
    static const char* flags[] = {"csi_late", "csi_missing", "ack_late", "ack_missing", "underrun"};
    if (bit >= 13) return flags[bit - 13];
    if (bit >= 10) return "qm_code";
    if (bit >= 8) return "zero";
    return "crc";
}

static std::string frame_difference(const ExpectedFrame& expected, const TimedFrame& seen) {
    std::string text;
    if (seen.cut_beats >= 0)
        text += "cut by the next header after " + std::to_string(seen.cut_beats) + " of "
                + std::to_string(expected.payload.size()) + " payload beats; ";
    else if (seen.last_beat > expected.beats)
        text += "last payload beat is beat " + std::to_string(seen.last_beat) + " of the frame, after its D = "
                + std::to_string(expected.beats) + "; ";
    if (expected.cycle != seen.cycle)
        text += "header cycle " + std::to_string(seen.cycle) + ", expected " + std::to_string(expected.cycle) + "; ";
    if (expected.header != seen.header) {
        uint64_t difference = expected.header ^ seen.header;
        int bit = 63 - __builtin_clzll(difference);
        text += "header " + hex_value(seen.header, 12) + ", expected " + hex_value(expected.header, 12)
                + ", first differing bit " + std::to_string(bit) + " (" + header_field(bit) + "); ";
    }
    size_t common = std::min(expected.payload.size(), seen.payload.size());
    for (size_t beat = 0; beat < common; beat++) {
        uint64_t difference = expected.payload[beat] ^ seen.payload[beat];
        if (!difference) continue;
        int bit = 63 - __builtin_clzll(difference);
        text += "payload bit " + std::to_string(beat * 48 + (47 - bit)) + " (beat " + std::to_string(beat) + " bit "
                + std::to_string(bit) + ") is " + std::to_string((seen.payload[beat] >> bit) & 1) + "; ";
        break;
    }
    if (expected.payload.size() != seen.payload.size())
        text += std::to_string(seen.payload.size()) + " payload beats, expected "
                + std::to_string(expected.payload.size()) + "; ";
    return text;
}

static std::string ethernet_difference(const std::vector<uint8_t>& expected, const std::vector<uint8_t>& seen) {
    int bit = first_difference_bit(expected, seen);
    if (bit < 0) return "";
    std::string text = "first differing bit " + std::to_string(bit) + " (byte " + std::to_string(bit / 8) + " bit "
                       + std::to_string(7 - bit % 8) + ")";
    if (expected.size() != seen.size())
        text += ", " + std::to_string(seen.size()) + " bytes, expected " + std::to_string(expected.size());
    return text + ", seen " + hex_bytes(seen, 48);
}

static std::string ethernet_key(const std::vector<uint8_t>& frame) {
    if (frame.size() < 18) return "short frame";
    return "opcode " + hex_value(frame[15], 2) + " sequence " + std::to_string(frame[16] << 8 | frame[17]);
}

//==============================================================================
// Testbench
//==============================================================================

int main(int argc, char** argv) {
    Options options;
    if (!parse_options(argc, argv, options)) {
        fprintf(stderr, "usage: %s CASE_FOLDER [--timeout S] [--stall S] [--trace FILE --trace-from C --trace-to C]"
                        " [--coverage FILE] [--dump FOLDER] [+plusargs]\n", argv[0]);
        return 2;
    }

    Case test;
    std::string fault = read_case(options.case_folder, test);
    if (!fault.empty()) {
        checks.fail("case", fault);
        checks.summary();
        return 2;
    }
    printf("case %s: first slot %d, end at case cycle %lld, %zu events, %zu frames, %zu records, %zu replies, "
           "%zu status frames expected\n", test.name.c_str(), test.first_slot, (long long)test.end,
           test.stimulus.size(), test.frames.size(), test.records.size(), test.replies.size(), test.status.size());

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");
    if (context->timeprecision() != -15) {
        checks.fail("setup", "model time precision is not 1 fs, build with --timescale-override 1ps/1fs");
        checks.summary();
        return 2;
    }

#if VM_TRACE
    std::unique_ptr<VerilatedFstC> trace;
    if (!options.trace_file.empty()) context->traceEverOn(true);
#else
    if (!options.trace_file.empty()) {
        checks.fail("setup", "--trace needs the trace build (run.sh --trace)");
        checks.summary();
        return 2;
    }
#endif

#if !VM_COVERAGE
    if (!options.coverage_file.empty()) {
        checks.fail("setup", "--coverage needs the coverage build (run.sh --coverage)");
        checks.summary();
        return 2;
    }
#endif

    //--------------------------------------------------------------------------
    // Board
    //--------------------------------------------------------------------------

    Time case_start = NEVER;
    Time epoch_offset = 0;
    auto time_of_case = [&](int64_t cycles) { return case_start + cycles_to_time(cycles) + epoch_offset; };

    Clock       oscillator(top->osc_clk, OSC_HALF);
    Clock       reference(top->ref_clk, REF_HALF);
    RgmiiDriver rgmii_driver(*top, RXC_PHASE);

    // Plusargs sdram_access_ps and sdram_hold_ps replace tAC and tOH.
    auto plusarg_time = [&](const char* name, Time fallback) {
        std::string match = context->commandArgsPlusMatch(name);
        return match.empty() ? fallback : Time(std::stoll(match.substr(strlen(name) + 1))) * PICOSECOND;
    };
    SdramModel sdram(*top, plusarg_time("sdram_access_ps=", SDRAM_ACCESS), plusarg_time("sdram_hold_ps=", SDRAM_HOLD));

    // Plusargs ctl_wander_ps and ctl_jitter_ps replace the lane wander and jitter.
    ControlCard card(*top, CTL_START, time_of_case, plusarg_time("ctl_wander_ps=", CTL_WANDER),
                     plusarg_time("ctl_jitter_ps=", CTL_JITTER));
    EventList   events;

    std::vector<TimedFrame>   frames_seen;
    std::vector<ObservedFrame> raw_frames;
    std::vector<EthernetItem> replies_seen, status_seen;
    std::vector<RecordItem>   records_seen;

    OlinkMonitor olink(*top, [&](const ObservedFrame& frame) { raw_frames.push_back(frame); });
    std::vector<EthernetItem> transmitted;
    RgmiiMonitor rgmii_monitor(*top, [&](Time time, const std::vector<uint8_t>& frame) {
        transmitted.push_back({time, frame});
    });

    oscillator.start(0);

    std::vector<Source*> sources = {&oscillator, &reference, &rgmii_driver, &card, &sdram, &events,
                                    &olink, &rgmii_monitor};

    //--------------------------------------------------------------------------
    // Stimulus, placed once the system reset is released
    //--------------------------------------------------------------------------

    bool finished = false;

    auto place_stimulus = [&](Time now) {
        bool drop = false;
        for (const auto& event : test.stimulus) {
            Time at = case_start + cycles_to_time(event.time);
            if (at < now)
                checks.fail("case", "stimulus line " + std::to_string(event.line) + " lies before the system reset release");
            if (event.kind == "eth") {
                if (drop) drop = false;
                else rgmii_driver.queue(at, event.bytes, event.line);
            } else if (event.kind == "drop_next_eth") {
                drop = true;
            } else if (event.kind == "ctl") {
                card.queue(event.time, event.words, event.line);
            } else if (event.kind == "ref_loss") {
                events.add(at, [&](Time) { reference.stop(); });
            } else if (event.kind == "ref_back") {
                events.add(at, [&](Time now) { reference.start(now); });
            } else if (event.kind == "ctl_reset") {
                events.add(at, [&](Time now) { card.interrupt(now, CTL_INTERRUPT); });
            } else if (event.kind == "ctl_stop") {
                Time length = cycles_to_time(event.length);
                events.add(at, [&, length](Time now) { card.interrupt(now, length); });
            } else if (event.kind == "rx_stop") {
                rgmii_driver.stop(at, cycles_to_time(event.length));
            } else if (event.kind == "end") {
                events.add(at, [&](Time) { finished = true; });
            }
        }
    };

    //--------------------------------------------------------------------------
    // Probes
    //--------------------------------------------------------------------------

    std::vector<Boundary> boundaries;
    uint8_t last_reset      = top->probe_rst_sys;
    uint8_t last_slot_start = 0;
    bool    reset_seen      = false;
    Time    release_time    = NEVER;

    auto observe_probes = [&](Time now) {
        uint8_t reset = top->probe_rst_sys;
        if (reset != last_reset) {
            if (reset) {
                if (release_time != NEVER) checks.note("note: system reset asserted again at " + format_time(now));
                reset_seen = true;
            } else if (reset_seen && release_time == NEVER) {
                release_time = now;
                case_start   = now + cycles_to_time(int64_t(test.first_slot) * SLOT_CYCLES);
                case_origin  = case_start;
                checks.note("system reset released at " + std::to_string(double(now) / MICROSECOND) + " us; case time 0 "
                            "(first datapath slot boundary, model time base) placed at "
                            + std::to_string(double(case_start) / MICROSECOND) + " us");
                place_stimulus(now);
            }
            last_reset = reset;
        }

        uint8_t slot_start = top->probe_slot_start;
        if (slot_start && !last_slot_start && case_start != NEVER) {
            int  slot  = top->probe_current_slot;
            bool epoch = boundaries.empty() || slot != ((boundaries.back().slot + 1) & 0xFFFF)
                         || std::fabs(time_to_cycles(now - boundaries.back().time) - SLOT_CYCLES) > 0.5;
            boundaries.push_back({now, slot, epoch});
            if (epoch) {
                int64_t index    = slot_distance(slot, test.first_slot);
                Time    expected = case_start + cycles_to_time(index * SLOT_CYCLES);
                Time    offset   = now - expected;
                char text[256];
                snprintf(text, sizeof text, "datapath slot boundary of slot %d (start of a run) at case cycle %.2f, "
                         "model grid at %lld, offset %+.2f cycles", slot, time_to_cycles(now - case_start),
                         (long long)(index * SLOT_CYCLES), time_to_cycles(offset));
                checks.note(text);

                // Control-link messages follow the run only while it stays
                // within a slot of the model grid.
                if (std::llabs(offset) < cycles_to_time(SLOT_CYCLES / 2)) epoch_offset = offset;
                else checks.note("note: control-link messages stay on the model grid");
            }
        }
        last_slot_start = slot_start;
    };

    //--------------------------------------------------------------------------
    // Watchdog
    //--------------------------------------------------------------------------

    std::atomic<Time> watched_time{0};
    std::atomic<bool> done{false};
    auto wall_start = std::chrono::steady_clock::now();

    std::thread watchdog([&]() {
        Time   last_time  = -1;
        double last_moved = 0;
        while (!done) {
            std::this_thread::sleep_for(std::chrono::milliseconds(200));
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            Time   now  = watched_time;
            if (now != last_time) {
                last_time  = now;
                last_moved = wall;
            }
            std::string reason;
            if (wall > options.timeout_seconds)
                reason = "run exceeded " + std::to_string(int(options.timeout_seconds)) + " s of wall time";
            else if (wall - last_moved > options.stall_seconds)
                reason = "simulated time stood still for " + std::to_string(int(options.stall_seconds)) + " s";
            if (!reason.empty() && !done) {
                checks.fail("watchdog", reason + " at " + format_time(now));
                checks.summary();
                _exit(3);
            }
        }
    });

    //--------------------------------------------------------------------------
    // Event loop
    //--------------------------------------------------------------------------

    top->eval();
    Time now            = 0;
    Time previous       = -1;
    int  same_time      = 0;
    Time next_progress  = PROGRESS_STEP;
    bool tracing        = false;

    while (!finished) {
        Time next = NEVER;
        for (auto* source : sources) next = std::min(next, source->next());
        if (top->eventsPending()) next = std::min<Time>(next, Time(top->nextTimeSlot()));
        if (next == NEVER) {
            checks.fail("watchdog", "no further events at " + format_time(now));
            break;
        }
        now = next;
        if (now == previous) {
            if (++same_time > SAME_TIME_LIMIT) {
                checks.fail("watchdog", "simulated time stuck at " + format_time(now));
                break;
            }
        } else {
            same_time = 0;
            previous  = now;
        }
        context->time(uint64_t(now));
        watched_time = now;

        for (bool again = true; again;) {
            again = false;
            for (auto* source : sources)
                if (source->next() == now) {
                    source->fire(now);
                    again = true;
                }
        }
        top->eval();

        observe_probes(now);
        olink.observe(now);
        rgmii_monitor.observe(now);
        sdram.observe(now);

#if VM_TRACE
        if (!options.trace_file.empty() && case_start != NEVER) {
            Time from = case_start + cycles_to_time(options.trace_from);
            Time to   = case_start + cycles_to_time(options.trace_to);
            if (!tracing && now >= from && now <= to) {
                trace = std::make_unique<VerilatedFstC>();
                top->trace(trace.get(), 99);
                trace->open(options.trace_file.c_str());
                tracing = true;
            }
            if (tracing && trace) {
                if (now <= to) trace->dump(uint64_t(now));
                else {
                    trace->close();
                    trace.reset();
                    checks.note("trace written to " + options.trace_file);
                }
            }
        }
#else
        (void)tracing;
#endif

        if (now >= next_progress) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            printf("progress: %.3f ms simulated, %.1f s wall\n", double(now) / (1000 * MICROSECOND), wall);
            fflush(stdout);
            next_progress += PROGRESS_STEP;
        }
        if (case_start == NEVER && now > RELEASE_LIMIT) {
            checks.fail("setup", "system reset not released within 2 ms (probe " "rst_sys)");
            break;
        }
    }

#if VM_TRACE
    if (trace) trace->close();
#endif
    done = true;
    watchdog.join();

    olink.finish();
    rgmii_monitor.finish();
    card.finish();
    sdram.finish(now);
    if (rgmii_driver.busy()) checks.fail("rgmii", "stimulus frames not sent by the end");

    //--------------------------------------------------------------------------
    // Time base
    //--------------------------------------------------------------------------

    bool have_probe = top->probe_slot_known;
    if (have_probe && boundaries.empty() && !test.frames.empty())
        checks.fail("timebase", "no datapath slot boundary seen on the slot_start probe");

    for (const auto& raw : raw_frames) {
        TimedFrame frame{-1, int(raw.header >> 44 & 0xF), int(raw.header >> 41 & 7), 0, raw.header_time, raw.header,
                         raw.payload, raw.last_beat, raw.cut_beats};
        if (have_probe) {
            const Boundary* last = nullptr;
            for (const auto& boundary : boundaries)
                if (boundary.time <= raw.header_time) last = &boundary;
            if (last) {
                frame.slot  = last->slot;
                frame.cycle = std::llround(time_to_cycles(raw.header_time - last->time));
            }
        }
        frames_seen.push_back(frame);
    }

    // Start taken from the first frame against its expected header time.
    if (!frames_seen.empty() && !test.frames.empty() && case_start != NEVER) {
        const ExpectedFrame& first = test.frames.front();
        double expected = double(slot_distance(first.slot, test.first_slot)) * SLOT_CYCLES + first.cycle;
        double seen     = time_to_cycles(frames_seen.front().time - case_start);
        char text[256];
        snprintf(text, sizeof text, "first frame header at case cycle %.2f, expected %.0f, so the datapath starts "
                 "%+.2f cycles from the model's time 0 by the header", seen, expected, seen - expected);
        checks.note(text);
        if (!have_probe) {
            Time origin = frames_seen.front().time - cycles_to_time(int64_t(expected));
            for (auto& frame : frames_seen) {
                int64_t cycles = std::llround(time_to_cycles(frame.time - origin));
                int64_t index  = cycles >= 0 ? cycles / SLOT_CYCLES : -((-cycles + SLOT_CYCLES - 1) / SLOT_CYCLES);
                frame.slot  = int((test.first_slot + index) & 0xFFFF);
                frame.cycle = cycles - index * SLOT_CYCLES;
            }
            checks.note("slot boundaries taken from the first frame header (no slot_start probe)");
        }
    }

    //--------------------------------------------------------------------------
    // Replies and status frames
    //--------------------------------------------------------------------------

    for (const auto& item : transmitted) {
        const auto& frame = item.bytes;
        bool ours = frame.size() >= 22 && frame[12] == 0x88 && frame[13] == 0xB5;
        if (!ours || frame[15] != 0xE0) {
            replies_seen.push_back(item);
            continue;
        }
        status_seen.push_back(item);
        size_t count = size_t(frame[18]) << 8 | frame[19];
        if (count < 1 || count > 16 || frame.size() < 22 + 16 * count + 4) {
            checks.fail("status", "status frame at " + format_time(item.time) + " holds a bad record count "
                                  + std::to_string(count));
            continue;
        }
        for (size_t record = 0; record < count; record++) {
            RecordItem entry{{}, item.time};
            for (int word = 0; word < 4; word++) {
                size_t at = 22 + 16 * record + 4 * word;
                entry.words[word] = uint32_t(frame[at]) << 24 | uint32_t(frame[at + 1]) << 16
                                    | uint32_t(frame[at + 2]) << 8 | frame[at + 3];
            }
            records_seen.push_back(entry);
        }
    }

    //--------------------------------------------------------------------------
    // Comparisons
    //--------------------------------------------------------------------------

    compare_lists<ExpectedFrame, TimedFrame>(
        "frame", test.frames, frames_seen,
        [](const ExpectedFrame& frame) {
            return "slot " + std::to_string(frame.slot) + " symbol " + std::to_string(frame.symbol) + " handset "
                   + std::to_string(frame.handset);
        },
        [](const TimedFrame& frame) {
            return "slot " + std::to_string(frame.slot) + " symbol " + std::to_string(frame.symbol) + " handset "
                   + std::to_string(frame.handset);
        },
        frame_difference,
        [](const TimedFrame& frame) {
            return "frame slot " + std::to_string(frame.slot) + " symbol " + std::to_string(frame.symbol) + " handset "
                   + std::to_string(frame.handset) + " cycle " + std::to_string(frame.cycle) + " header "
                   + hex_value(frame.header, 12);
        });

    compare_lists<RecordWords, RecordItem>(
        "record", test.records, records_seen,
        [](const RecordWords& record) { return "word 0 " + hex_value(record[0], 8); },
        [](const RecordItem& record) { return "word 0 " + hex_value(record.words[0], 8); },
        [](const RecordWords& expected, const RecordItem& seen) -> std::string {
            for (int word = 0; word < 4; word++) {
                uint32_t difference = expected[word] ^ seen.words[word];
                if (!difference) continue;
                int bit = 31 - __builtin_clz(difference);
                return "word " + std::to_string(word) + " is " + hex_value(seen.words[word], 8) + ", expected "
                       + hex_value(expected[word], 8) + ", first differing bit " + std::to_string(bit);
            }
            return "";
        },
        [](const RecordItem& record) {
            std::string text = "record";
            for (uint32_t word : record.words) text += " " + hex_value(word, 8);
            return text;
        });

    auto ethernet_compare = [](const std::vector<uint8_t>& expected, const EthernetItem& seen) {
        return ethernet_difference(expected, seen.bytes);
    };
    auto ethernet_describe = [](const EthernetItem& item) {
        return "frame at " + format_time(item.time) + ": " + hex_bytes(item.bytes, 48);
    };
    compare_lists<std::vector<uint8_t>, EthernetItem>(
        "reply", test.replies, replies_seen, ethernet_key,
        [](const EthernetItem& item) { return ethernet_key(item.bytes); }, ethernet_compare, ethernet_describe);
    compare_lists<std::vector<uint8_t>, EthernetItem>(
        "status", test.status, status_seen, ethernet_key,
        [](const EthernetItem& item) { return ethernet_key(item.bytes); }, ethernet_compare, ethernet_describe);

    if (!options.dump_folder.empty()) {
        auto open = [&](const char* name) {
            FILE* file = fopen((options.dump_folder + "/" + name).c_str(), "w");
            if (!file) {
                checks.fail("setup", "cannot write " + options.dump_folder + "/" + name);
                file = fopen("/dev/null", "w");
            }
            return file;
        };
        FILE* file = open("frames.txt");
        // The length column holds the beats seen up to the last payload beat.
        for (const auto& frame : frames_seen) {
            int64_t beats = std::max<int64_t>(frame.last_beat, int64_t(frame.payload.size()) + 1);
            fprintf(file, "%d %d %d %lld %lld %s ", frame.slot, frame.symbol, frame.handset, (long long)frame.cycle,
                    (long long)beats, hex_value(frame.header, 12).c_str());
            for (uint64_t beat : frame.payload) fprintf(file, "%s", hex_value(beat, 12).c_str());
            fprintf(file, "\n");
        }
        fclose(file);
        file = open("records.txt");
        for (const auto& record : records_seen)
            fprintf(file, "%08x %08x %08x %08x\n", record.words[0], record.words[1], record.words[2], record.words[3]);
        fclose(file);
        file = open("replies.txt");
        for (const auto& reply : replies_seen) fprintf(file, "%s\n", hex_bytes(reply.bytes, SIZE_MAX).c_str());
        fclose(file);
        file = open("status.txt");
        for (const auto& status : status_seen) fprintf(file, "%s\n", hex_bytes(status.bytes, SIZE_MAX).c_str());
        fclose(file);
    }

    printf("seen: %zu frames (%lld beats), %zu records, %zu replies, %zu status frames, %lld SDRAM commands\n",
           frames_seen.size(), (long long)olink.beats(), records_seen.size(), replies_seen.size(), status_seen.size(),
           (long long)sdram.commands());

#if VM_COVERAGE
    if (!options.coverage_file.empty()) {
        context->coveragep()->write(options.coverage_file.c_str());
        checks.note("coverage written to " + options.coverage_file);
    }
#endif

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    printf("wall time %.1f s for %.3f ms simulated\n", wall, double(now) / (1000 * MICROSECOND));
    top->final();
    checks.summary();
    return checks.failed() ? 1 : 0;
}
