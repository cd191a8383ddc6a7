#!/usr/bin/env python3
#------------------------------------------------------------------------------
# framer_cases.py : framer stimulus and expected frames
#------------------------------------------------------------------------------
import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.olink import Header
from model.timing import BEAT_BITS, MERGE_LEAD, SLOT_CYCLES, ceil_div, frame_beats

QM_OF_CODE      = (1, 2, 4, 6, 8)
DESCRIPTOR_LEAD = 64 + MERGE_LEAD
FIFO_DEPTH      = 24
START_CYCLE     = SLOT_CYCLES - 3000
FIRST_SYMBOL    = START_CYCLE + 400
RESET_CYCLES    = 20
MIN_SYMBOL      = 160
CASES           = ("normal", "stall", "enable", "cut", "lead", "long", "short")
BAD_FRAMES      = 4

#------------------------------------------------------------------------------
# Frame schedule
#------------------------------------------------------------------------------

def schedule(rng, symbols, large_share, same_lane_pairs):
    frames = []
    time   = FIRST_SYMBOL
    for symbol_index in range(symbols):
        handsets = sorted(rng.sample(range(8), rng.randint(1, 8)))
        if same_lane_pairs and rng.random() < 0.5:
            lane     = rng.randrange(4)
            handsets = [lane, lane + 4]
        cycle = time + 32
        for handset in handsets:
            qm_code = rng.randrange(5)
            res     = rng.randint(1, 3276 if rng.random() < large_share else 300)
            bits    = QM_OF_CODE[qm_code] * res
            beats   = frame_beats(bits, res)
            frames.append(dict(handset=handset, symbol=symbol_index % 14, slot=cycle // SLOT_CYCLES,
                               header_cycle=cycle % SLOT_CYCLES, absolute=cycle,
                               qm_code=qm_code, res=res, bits=bits, beats=beats))
            cycle += beats
        time = max(cycle + rng.choice((0, 0, 1, rng.randint(2, 400))), time + MIN_SYMBOL)
    return frames


def cut_candidate(frames):
    # The cut frame's late word delays its lane, so the next frame on that
    # lane must start its merge after the word arrives.
    for index in range(len(frames) // 2, len(frames) - 2):
        frame, following = frames[index], frames[index + 1]
        if following["handset"] % 4 == frame["handset"] % 4 or frame["bits"] <= BEAT_BITS:
            continue
        for later in frames[index + 2:index + 9]:
            if later["handset"] % 4 == frame["handset"] % 4:
                if later["absolute"] - MERGE_LEAD >= following["absolute"] + 30:
                    return index
                break
    raise SystemExit("no frame suits the cut case")

#------------------------------------------------------------------------------
# Stimulus
#------------------------------------------------------------------------------

def mask(count):
    return ((1 << count) - 1) << (BEAT_BITS - count)


def stimulus(rng, frames, cut_frame, short_lead_frame, toggle_enable, long_frames=(), short_frames=()):
    flags, payload, enables = [], [], [(0, 1)]
    send = 0
    for index, frame in enumerate(frames):
        lead  = DESCRIPTOR_LEAD + rng.choice((0, rng.randint(0, 40), rng.randint(0, 400)))
        if index == short_lead_frame:
            lead = 40
        floor = frames[index - FIFO_DEPTH]["absolute"] if index >= FIFO_DEPTH else 0
        send  = max(send + 1, frame["absolute"] - lead, floor + 1, START_CYCLE + RESET_CYCLES + 8)
        frame["send"] = send

        frame["flags"] = sum(1 << bit for bit in range(5) if rng.random() < 0.25)
        flags.append((frame["absolute"] - MERGE_LEAD, frame["handset"], frame["flags"]))

        words   = ceil_div(frame["bits"], BEAT_BITS)
        latency = rng.randint(2, 8)
        window  = frame["beats"] - 1
        offsets = sorted(rng.sample(range(window), words)) if rng.random() < 0.5 else list(range(words))
        start   = frame["absolute"] - MERGE_LEAD + latency
        frame["payload"], frame["short_beat"] = [], -1
        stream = []
        for word in range(words):
            count   = min(BEAT_BITS, frame["bits"] - BEAT_BITS * word)
            data    = rng.getrandbits(BEAT_BITS)
            arrival = start + offsets[word]
            if index == cut_frame and word == words - 1:
                arrival = frames[index + 1]["absolute"] + 20
            frame["payload"].append(data & mask(count))
            stream.append([arrival, frame["handset"] % 4, count, int(word == words - 1), data])

        # A payload longer than the header's bit count: the header's last
        # word is full and one or two words follow, the last of them flagged
        if index in long_frames:
            stream[-1][2:4] = [BEAT_BITS, 0]
            for extra in range(rng.randint(1, 2)):
                count = rng.randint(1, BEAT_BITS)
                stream.append([stream[-1][0] + 1, frame["handset"] % 4, count, 0, rng.getrandbits(BEAT_BITS)])
            stream[-1][3] = 1

        # A payload shorter than the header's bit count: its last flag comes
        # one or two words early and the frame is padded with zero beats
        if index in short_frames:
            missing = rng.randint(1, min(2, words - 1))
            stream = stream[:words - missing]
            stream[-1][3] = 1
            frame["payload"] = frame["payload"][:words - missing] + [0] * missing
            frame["short_beat"] = words - missing - 1
        payload += [tuple(entry) for entry in stream]

    if toggle_enable:
        quiet = set()
        for frame in frames:
            quiet.update(range(frame["absolute"] - 8, frame["absolute"] + 8))
        cycle, value = frames[0]["absolute"], 1
        while cycle < frames[-1]["absolute"]:
            cycle += rng.randint(500, 6000)
            while cycle in quiet:
                cycle += 1
            value ^= 1
            enables.append((cycle, value))
    return flags, payload, enables


def enabled_at(enables, cycle):
    value = 1
    for change, state in enables:
        if change <= cycle:
            value = state
    return value

#------------------------------------------------------------------------------
# Files
#------------------------------------------------------------------------------

def write_table(path, rows, widths):
    with open(path, "w") as table:
        table.write(f"{len(rows):0{sum(widths) // 4}x}\n")
        for row in rows:
            table.write("".join(f"{value:0{width // 4}x}" for value, width in zip(row, widths)) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=CASES)
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=60)
    arguments = parser.parse_args()

    rng    = random.Random(f"{arguments.case}-{arguments.seed}")
    frames = schedule(rng, arguments.symbols, large_share=0.2 if arguments.case == "normal" else 0.1,
                      same_lane_pairs=arguments.case in ("stall", "cut", "long", "short"))
    cut_frame        = cut_candidate(frames) if arguments.case == "cut" else -1
    long_frames, short_frames = set(), set()
    if arguments.case == "long":
        long_frames = set(rng.sample(range(len(frames) // 4, len(frames) - 2), BAD_FRAMES))
    if arguments.case == "short":
        candidates   = [index for index, frame in enumerate(frames[:-2]) if frame["bits"] > 2 * BEAT_BITS]
        short_frames = set(rng.sample(candidates, BAD_FRAMES))
    short_lead_frame = -1
    if arguments.case == "lead":
        short_lead_frame = next(index for index in range(len(frames) // 2, len(frames) - 1)
                                if frames[index + 1]["absolute"] - frames[index]["absolute"] >= 200)
    flags, payload, enables = stimulus(rng, frames, cut_frame, short_lead_frame, arguments.case == "enable",
                                       long_frames, short_frames)

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    write_table(out / "descriptors.hex",
                [(frame["send"], frame["header_cycle"], frame["slot"] & 0xFFFF, frame["handset"],
                  frame["symbol"], frame["qm_code"], frame["bits"], frame["res"]) for frame in frames],
                (32, 16, 16, 8, 8, 8, 16, 16))
    write_table(out / "flags.hex", flags, (32, 8, 8))
    write_table(out / "payload.hex", payload, (32, 8, 8, 8, 48))
    write_table(out / "enables.hex", enables, (32, 8))

    expected = []
    for index, frame in enumerate(frames):
        header = Header(symbol=frame["symbol"], handset=frame["handset"], slot=frame["slot"],
                        bits=frame["bits"], qm_code=frame["qm_code"],
                        underrun=bool(frame["flags"] & 16), ack_missing=bool(frame["flags"] & 8),
                        ack_late=bool(frame["flags"] & 4), csi_missing=bool(frame["flags"] & 2),
                        csi_late=bool(frame["flags"] & 1))
        expected.append(dict(cycle=frame["absolute"], header=header.to_beat(), beats=frame["beats"],
                             payload=frame["payload"], sent=enabled_at(enables, frame["absolute"]),
                             cut=index == cut_frame, underrun=bool(frame["flags"] & 16),
                             short_beat=frame["short_beat"]))
    end      = frames[-1]["absolute"] + frames[-1]["beats"] + 200
    counters = dict(incomplete_frames=int(cut_frame >= 0), late_descriptors=int(short_lead_frame >= 0),
                    descriptor_overflows=0, length_mismatches=len(long_frames) + len(short_frames),
                    skip_overflows=0,
                    missing_flags=0, flags_overflows=0)
    (out / "expected.json").write_text(json.dumps(dict(case=arguments.case, start=START_CYCLE, end=end,
                                                       reset=RESET_CYCLES, frames=expected,
                                                       counters=counters)))
    (out / "plusargs.txt").write_text(f"+dir={out} +start={START_CYCLE} +end={end} +reset={RESET_CYCLES}\n")


if __name__ == "__main__":
    main()
