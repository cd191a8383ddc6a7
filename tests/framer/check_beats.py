#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_beats.py : framer beat log against the expected frames
#------------------------------------------------------------------------------
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.olink import BEAT_HEADER, BEAT_IDLE, BEAT_LAST, BEAT_PAYLOAD, Header
from model.timing import SLOT_CYCLES

COUNTERS = ("incomplete_frames", "late_descriptors", "descriptor_overflows",
            "length_mismatches", "skip_overflows", "missing_flags", "flags_overflows")


class Checks:
    def __init__(self, case):
        self.case, self.passed, self.failed = case, 0, 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print(f"FAIL {self.case}: {message}")


def read_log(path):
    beats, counters, left = {}, None, None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "counters":
            counters = dict(zip(COUNTERS, map(int, fields[1:])))
        elif fields[0] == "left":
            left = list(map(int, fields[1:]))
        else:
            cycle, slot_cycle, code, data, underrun = fields
            beats[int(cycle)] = (int(slot_cycle), int(code, 16), int(data, 16), int(underrun))
    return beats, counters, left


def main():
    directory = Path(sys.argv[1])
    expected  = json.loads((directory / "expected.json").read_text())
    checks    = Checks(expected["case"])
    log       = directory / "beats.log"
    if not log.exists():
        print(f"FAIL {checks.case}: no beat log")
        print("0 passed, 1 failed")
        return 1
    beats, counters, left = read_log(log)
    checks.expect(counters is not None and left is not None, "the testbench did not reach its end")
    counters = counters or {}

    frames  = expected["frames"]
    claimed = set()
    for index, frame in enumerate(frames):
        cycle = frame["cycle"]
        slot_cycle, code, data, underrun = beats.get(cycle, (cycle % SLOT_CYCLES, BEAT_IDLE, 0, 0))
        checks.expect(underrun == int(frame["underrun"]), f"underrun event of the header at {cycle}")
        claimed.add(cycle)
        if not frame["sent"]:
            checks.expect(code == BEAT_IDLE and data == 0, f"frame at {cycle} sent while output is disabled")
            continue
        checks.expect(code == BEAT_HEADER and slot_cycle == cycle % SLOT_CYCLES,
                      f"no header beat at cycle {cycle}")
        checks.expect(data == frame["header"],
                      f"header at {cycle} is {data:012x}, expected {frame['header']:012x}")
        if code == BEAT_HEADER:
            try:
                Header.from_beat(data)
                decoded = True
            except ValueError:
                decoded = False
            checks.expect(decoded, f"header at {cycle} fails its CRC-8 or reserved bits")

        following = frames[index + 1]["cycle"] if index + 1 < len(frames) else expected["end"]
        sent = [(beat_cycle, beats[beat_cycle]) for beat_cycle in range(cycle + 1, following)
                if beat_cycle in beats]
        claimed.update(beat_cycle for beat_cycle, _ in sent)
        payload = frame["payload"]
        if frame["cut"]:
            payload = payload[:-1]
        checks.expect(len(sent) == len(payload),
                      f"frame at {cycle} sent {len(sent)} payload beats, expected {len(payload)}")
        for position, ((beat_cycle, (_, code, data, underrun)), word) in enumerate(zip(sent, payload)):
            final = position == len(frame["payload"]) - 1
            padded = position == frame["short_beat"] and not frame["underrun"]
            checks.expect(underrun == int(padded), f"underrun event at beat {position} of the frame at {cycle}")
            checks.expect(code == (BEAT_LAST if final else BEAT_PAYLOAD),
                          f"beat {position} of the frame at {cycle} has code {code:x}")
            checks.expect(data == word, f"beat {position} of the frame at {cycle} is {data:012x}, "
                                        f"expected {word:012x}")
            if final:
                checks.expect(beat_cycle <= cycle + frame["beats"] - 1,
                              f"last beat of the frame at {cycle} leaves at beat {beat_cycle - cycle + 1}, "
                              f"after its D = {frame['beats']}")

    stray = sorted(set(beats) - claimed)
    checks.expect(not stray, f"{len(stray)} beats outside every frame, first at "
                             f"{stray[0] if stray else 0}")
    for name in COUNTERS:
        checks.expect(counters.get(name) == expected["counters"][name],
                      f"counter {name} is {counters.get(name)}, expected {expected['counters'][name]}")
    checks.expect(left == [0, 0, 0, 0], f"payload words left in the lanes: {left}")

    print(f"{checks.case}: {checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
