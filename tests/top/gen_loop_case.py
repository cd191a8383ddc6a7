#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_loop_case.py : case of the loop-back stand-in
#------------------------------------------------------------------------------

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import olink, timing
from model import protocol as proto

RULE       = "#" + "-" * 78
FIRST_SLOT = 1
SLOTS      = (1, 2, 3)
END        = 125000
HOST_MAC   = bytes.fromhex("020000000001")
READ_BACK  = (0x12345678, 0x9ABCDEF0, 0x0F1E2D3C)

# The receive clock stop cuts a 770-byte REG_READ after 300 bytes. The control
# clock stop falls between the two messages and lasts close to an odd number
# of forwarded clock periods (3,997.07), so a receiver that kept its word lock
# through it would be half a word off.
RX_STOP_LENGTH  = 360
CTL_STOP        = 40000
CTL_STOP_LENGTH = 2398

#------------------------------------------------------------------------------
# Stand-in output frames
#------------------------------------------------------------------------------

def frames(slot):
    first = olink.Header(symbol=0, handset=0, slot=slot, bits=96, qm_code=1)
    words = READ_BACK
    first_payload = [words[0] << 16 | words[1] >> 16, (words[1] & 0xFFFF) << 32 | words[2]]
    second = olink.Header(symbol=0, handset=5, slot=slot, bits=144, qm_code=2, ack_late=True)
    second_payload = [(0xB0 | index) << 40 | slot << 24 | 0x5A5A00 | (35 + index) for index in range(3)]
    third = olink.Header(symbol=1, handset=1, slot=slot, bits=192, qm_code=3)
    return [(slot, 0, 0, 32, first.to_beat(), first_payload),
            (slot, 0, 5, 37, second.to_beat(), second_payload),
            (slot, 1, 1, 4376, third.to_beat(), received(slot))]

def beats(beat):
    header = olink.Header.from_beat(beat)
    qm = (1, 2, 4, 6, 8)[header.qm_code]
    return timing.frame_beats(header.bits, header.bits // qm)

#------------------------------------------------------------------------------
# Control-link messages, shown by the stand-in in the next slot's third frame
#------------------------------------------------------------------------------

MESSAGES = (
    (30002, proto.ControlMessage(handset=3, part=1, harq=2, slot=5, symbols=[(3 * index) & 3 for index in range(20)]),
     False),
    (70002, proto.ControlMessage(handset=6, part=0, harq=9, slot=6, symbols=[1, 2]), True),
)


def received(slot):
    held = [entry for entry in MESSAGES if entry[0] < (slot - FIRST_SLOT) * 60000]
    words, crc_ok, length = [0] * 7, 0, 0
    if held:
        _, message, corrupt = held[-1]
        sent   = proto.message_words(message, corrupt)
        length = len(sent)
        for index in range(1, length):
            if index < 7:
                words[index - 1] = sent[index]
        words[6] = sent[-1]
        crc_ok   = int(not corrupt)
    return [len(held) << 32 | crc_ok << 16 | words[0], words[1] << 32 | words[2] << 16 | words[3],
            words[4] << 32 | words[5] << 16 | words[6], 0xC7C7 << 32 | length << 16]

#------------------------------------------------------------------------------
# Ethernet stimulus, echoed by the stand-in
#------------------------------------------------------------------------------

def frame(opcode, sequence, payload, count=None, argument=0):
    message = proto.Message(opcode, sequence, len(payload) if count is None else count, argument, list(payload))
    return proto.build(proto.DEVICE_MAC, HOST_MAC, message)


def field(data):
    if data is None:
        return "-"
    if isinstance(data, int):
        return f"{data:x}"
    if isinstance(data, list):
        return "".join(f"{word:04x}" for word in data)
    return data.hex()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "loop")
    out = parser.parse_args().out
    out.mkdir(parents=True, exist_ok=True)

    records = [(0x00010101, 0x00000001, 0x00000000, 0x0000000D),
               (0x0001A101, 0x00000003, 0x00020001, 0x00000000),
               (0x00020201, 0x00000011, 0x00000000, 0x000D000D)]
    status_first  = frame(proto.STATUS, 0, [word for record in records[:2] for word in record], count=2)
    status_second = frame(proto.STATUS, 1, list(records[2]), count=1)
    register      = frame(proto.REG_WRITE, 0, [0x0002, 0x0001])
    dropped       = frame(proto.REG_READ, 1, [0x0000])
    block         = frame(proto.BLOCK_WRITE, 2, [0x80000000] + [0x01010101 * index for index in range(40)],
                          count=40, argument=7)
    cut           = frame(proto.REG_READ, 3, [0x0010] * proto.MAX_REGISTERS)
    read          = frame(proto.MEM_READ, 4, [0x00400000], count=0, argument=4)

    events = [(-40000, "eth", register), (-39000, "drop_next_eth", None), (-39000, "eth", dropped),
              (-30000, "eth", status_first), (-20000, "ref_back", None), (10000, "eth", block),
              (CTL_STOP, "ctl_stop", CTL_STOP_LENGTH), (60010, "eth", status_second), (80000, "eth", cut),
              (80000 + timing.wire_cycles(300), "rx_stop", RX_STOP_LENGTH), (100000, "eth", read),
              (END, "end", None)]
    events += [(time, "ctl", proto.message_words(message, corrupt)) for time, message, corrupt in MESSAGES]
    events.sort(key=lambda event: event[0])

    def banner(name, description):
        return [RULE, f"# {name} : {description}, generated by gen_loop_case.py", RULE]

    files = {
        "case.txt":     banner("case.txt", "parameters of case loop") + [f"first_slot {FIRST_SLOT}", f"end {END}"],
        "tables.txt":   banner("tables.txt", "host tables of case loop, none"),
        "stimulus.txt": banner("stimulus.txt", "stimulus of case loop")
                        + [f"{time} {kind} {field(data)}" for time, kind, data in events],
        "frames.txt":   banner("frames.txt", "expected output-link frames of case loop")
                        + [f"{slot} {symbol} {handset} {cycle} {beats(header)} {header:012x} "
                           f"{''.join(f'{beat:012x}' for beat in payload)}"
                           for index in SLOTS for slot, symbol, handset, cycle, header, payload in frames(index)],
        "records.txt":  banner("records.txt", "expected status records of case loop")
                        + [" ".join(f"{word:08x}" for word in record) for record in records],
        "replies.txt":  banner("replies.txt", "expected reply frames of case loop")
                        + [data.hex() for data in (register, block, read)],
        "status.txt":   banner("status.txt", "expected status frames of case loop")
                        + [data.hex() for data in (status_first, status_second)],
    }
    for name, lines in files.items():
        (out / name).write_text("\n".join(lines) + "\n")
    print(f"loop: {len(events)} events written to {out}")


if __name__ == "__main__":
    main()
