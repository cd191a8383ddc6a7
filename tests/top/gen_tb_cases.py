#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_tb_cases.py : short host-side cases for the top-level testbench
#------------------------------------------------------------------------------

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from gen_cases import REGISTERS, TABLE_SEED, Script, message, write_case
from model import protocol as proto
from model import timing
from model.hostside import (CONTROL, CTL_CRC_ERRORS, CTL_DROPPED, CTL_MESSAGES, CTL_RESET, FAULT, ID,
                            LANE_HOLD, MAC_HI, MAC_LO, OUTPUT_ENABLE, READ_BUDGET, RX_DROPPED,
                            RX_FCS_ERRORS, RX_FRAMES, SYSTEM_RESET, TX_FRAMES, WRITES_GAP, buffer_address)
from model.system import check_robust
from model.tables import generate_tables

FIRST_SLOT = 1
RELEASE    = timing.slot_start(-FIRST_SLOT)

# The model's state at the end includes STATUS, which every latency set must
# agree on, so a case ends after the latest training time.
TRAINING_LATE = max(latency.training for latency in timing.LATENCY_SETS)
TRAINED       = RELEASE + TRAINING_LATE

# Registers that a system reset returns to their defaults, and the counters
SETTINGS   = (ID, CONTROL, FAULT) + tuple(range(0x06, 0x0C))
COUNTERS   = tuple(range(0x10, 0x1E))

#------------------------------------------------------------------------------
# Cases
#------------------------------------------------------------------------------

# Eight words written to buffer 0 and read back with MEM_READ, with no
# reference clock, so only the host port and the SDRAM take part.
def case_sdram_read(script):
    words = [0x01234567, 0x89ABCDEF, 0xFEDCBA98, 0x76543210, 0xA5A5A5A5, 0x5A5A5A5A, 0x00FF00FF, 0xFF00FF00]
    script.eth(script.host.block_write(0, 0, words, restart=True), at=-40000)
    script.eth(script.host.mem_read(0, len(words)))
    script.eth(script.host.mem_read(0x000003, 2))


# A short block write followed at the shortest gap by a long one, four times,
# then the receive counters.
def case_rx_burst(script):
    for buffer in range(4):
        script.eth(script.host.block_write(2 * buffer, 0, list(range(8)), restart=True), at=-40000)
        script.eth(script.host.block_write(2 * buffer + 1, 0, list(range(138)), restart=True))


# Cycles from one frame start to the next at a line rate in Mb/s
def paced(frame, rate):
    wire_bits = 8 * (timing.PREAMBLE_BYTES + len(frame) + timing.GAP_BYTES)
    return timing.ceil_div(wire_bits * 120, rate)


# A read of 186 registers is cut after 300 bytes by a 3 us stop of the
# receive clock. Reads 5 us and 100 us after the clock's return.
def case_rx_cut(script):
    script.reg_read([ID], at=-40000)
    start = script.eth(script.host.reg_read([RX_FRAMES] * proto.MAX_REGISTERS))
    stop = start + timing.wire_cycles(300)
    length = 360
    script.other("rx_stop", stop, length)
    first = script.reg_read([ID, RX_FRAMES, TX_FRAMES], at=stop + length + 600)
    script.reg_read([ID, RX_FRAMES, TX_FRAMES], at=first + 12000)
    return script.finish(at=max(script.cursor + 12000, TRAINED), registers=(ID, RX_FRAMES, TX_FRAMES))


# Counters and settings are moved away from their defaults, then CONTROL.reset
# is written and the registers are read once the port has opened again.
def case_system_reset(script):
    host = script.host
    script.reg_write([(READ_BUDGET, 1000), (LANE_HOLD, 0x5), (CONTROL, OUTPUT_ENABLE)], at=-40000)
    script.reg_read([ID])
    corrupt = bytearray(host.reg_read([ID]))
    corrupt[-1] ^= 0xFF
    script.eth(bytes(corrupt))
    script.eth(proto.Host(device=bytes.fromhex("020000554c54")).reg_read([ID]))
    read = script.reg_read(SETTINGS + COUNTERS)

    # The reset waits until the reply to the read has left, because it
    # clears the transmitter.
    reset = script.reg_write([(CONTROL, SYSTEM_RESET)], at=read + 2400)
    script.reg_read([ID], at=reset + 6000 + timing.PORT_OPEN_LATE + 1200)
    return script.finish(at=reset + 6000 + TRAINING_LATE, registers=SETTINGS + COUNTERS)


# CONTROL.reset is written right behind a read of 186 registers, so the reply
# to the read is on the wire when the reset is asked for.
def case_reset_reply(script):
    script.reg_read([ID], at=-40000)
    script.reg_read([ID] * proto.MAX_REGISTERS)
    reset = script.reg_write([(CONTROL, SYSTEM_RESET)])
    script.reg_read([ID, CONTROL, READ_BUDGET], at=reset + 6000 + timing.PORT_REOPEN_LATE + 1200)
    return script.finish(at=reset + 6000 + TRAINING_LATE, registers=SETTINGS)


# The address is changed by one REG_WRITE and written back by another.
def case_mac_change(script):
    host = script.host
    script.reg_write([(MAC_LO, 0xCDEF0123), (MAC_HI, 0x02AB)], at=-40000)
    host.device = bytes.fromhex("02abcdef0123")
    script.reg_read([MAC_LO, MAC_HI])
    script.reg_write([(MAC_LO, 0x00554C53), (MAC_HI, 0x0200)])
    host.device = proto.DEVICE_MAC
    script.reg_read([MAC_LO, MAC_HI])
    return script.finish(at=TRAINED, registers=(ID, MAC_LO, MAC_HI, RX_FRAMES, RX_DROPPED, TX_FRAMES))


# A read and block writes at line rate before the SDRAM is initialised, which
# the port ignores, then 14 block writes at 900 Mb/s into one buffer.
def case_power_up(script):
    host = script.host
    words = proto.MAX_BLOCK_WORDS
    script.cursor = RELEASE
    script.reg_read([ID], at=RELEASE + 3000)
    at = RELEASE + 3200
    for index in range(8):
        frame = host.block_write(0, index * words, [index << 16 | word for word in range(words)],
                                 restart=index == 0)
        if at + timing.wire_cycles(len(frame)) >= RELEASE + timing.PORT_OPEN_EARLY:
            host.sequence -= 1
            break
        script.eth(frame, at=at)
        at += paced(frame, 1000)

    at = RELEASE + timing.PORT_OPEN_LATE + 1200
    for index in range(14):
        frame = host.block_write(1, index * words, [index << 16 | word for word in range(words)],
                                 restart=index == 0)
        script.eth(frame, at=at)
        at += paced(frame, 900)
    script.eth(host.mem_read(buffer_address(1, 14 * words - 8), 8), at=at)
    return script.finish(at=max(script.cursor, TRAINED), registers=(ID, FAULT, RX_FRAMES, RX_FCS_ERRORS,
                                                                    RX_DROPPED, WRITES_GAP, TX_FRAMES))


# A message with a bad CRC, then CONTROL.ctl_reset for 10 us. After the
# link has trained again, a second one and a 20 us stop of the control clock.
def case_ctl_crc_reset(script):
    corrupt = message(0, proto.PART_CSI1, 0, [0] * 16, corrupt=True)
    script.ctl(corrupt, 45000)
    script.reg_read([CTL_CRC_ERRORS], at=47000)
    script.reg_write([(CONTROL, CTL_RESET)], at=48000)
    released = script.reg_write([(CONTROL, 0)], at=49200)
    script.reg_read([CTL_CRC_ERRORS], at=52000)

    again = released + 6000 + 120000
    script.ctl(corrupt, again)
    script.reg_read([CTL_CRC_ERRORS], at=again + 2000)
    script.other("ctl_stop", again + 3000, 2400)
    script.reg_read([CTL_CRC_ERRORS], at=again + 9000)
    return script.finish(at=again + 3000 + 2400 + TRAINING_LATE,
                         registers=(ID, CTL_CRC_ERRORS, CTL_MESSAGES, CTL_DROPPED))


# Registers are read once the control link has trained at the model's
# latest training time, so STATUS holds in every latency set.
def plain(build):
    def case(script):
        build(script)
        return script.finish(at=max(script.cursor, 60000))
    return case


CASES = {
    "sdram_read":    plain(case_sdram_read),
    "rx_burst":      plain(case_rx_burst),
    "rx_cut":        case_rx_cut,
    "system_reset":  case_system_reset,
    "reset_reply":   case_reset_reply,
    "mac_change":    case_mac_change,
    "power_up":      case_power_up,
    "ctl_crc_reset": case_ctl_crc_reset,
}


def main():
    tables = generate_tables(TABLE_SEED)
    for name, build in CASES.items():
        script = Script(first_slot=FIRST_SLOT, tables=tables, seed=1)
        events = build(script)
        result = check_robust(events, FIRST_SLOT)
        folder = ROOT / "tests" / "cases" / name
        write_case(folder, name, FIRST_SLOT, tables, events, result, timing.LATENCY_NOMINAL)
        for path in folder.iterdir():
            path.write_text(path.read_text().replace("generated by gen_cases.py", "generated by gen_tb_cases.py"))
        print(f"{name}: {len(events)} events, {len(result.replies)} replies, {len(result.status_frames)} status frames")


if __name__ == "__main__":
    main()
