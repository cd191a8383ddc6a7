#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_cases.py : system test cases from the reference model
#------------------------------------------------------------------------------

import argparse
import dataclasses
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import olink, timing
from model import protocol as proto
from model.hostside import (BUFFER_WORDS, CONTROL, CTL_CRC_ERRORS, CTL_DROPPED, CTL_MESSAGES, CTL_RESET, DP_RESET,
                            LANE_HOLD, OUTPUT_ENABLE, READ_BUDGET, READ_BUDGET_RESET, UNDERRUNS, buffer_address)
from model.params import QM_OF_CODE, Grant, Refused, compute_params
from model.system import Event, ModelError, check_robust, simulate
from model.tables import (BG_SELECT, CRC, GRAPH_SHAPES, MAP_WORDS, MAPS, RV_START, SYMBOLS, TABLE_WORDS,
                          ResourceMap, Tables, check_tables, format_tables, generate_crc, generate_rv_start,
                          generate_shifts, generate_tables)

RULE         = "#" + "-" * 78
TABLE_SEED   = 1
SMALL_CASES  = ("smoke", "drop", "budget", "uci", "lowqm", "resume", "lifting", "short_blocks",
                "merge_narrow", "merge_uci", "merge_ptrs", "merge_drain", "merge_uci_qm", "merge_uci_reserved",
                "merge_full", "select_tbs", "select_kb", "table_load", "ctl_reset_slot", "part3", "hold_reset",
                "sdram_share", "rate_above_one", "uci_early")
LARGE_CASES  = ("long",)
# VERSION is left out, because the image version is not a model result
REGISTERS    = (0x00,) + tuple(range(0x02, 0x0C)) + tuple(range(0x10, 0x1E))
# Events whose field is a length in clk_dp cycles
STOP_KINDS   = ("rx_stop", "ctl_stop")

#------------------------------------------------------------------------------
# Stimulus script
#------------------------------------------------------------------------------

class Script:
    def __init__(self, first_slot, tables, seed):
        self.first_slot = first_slot
        self.tables     = tables
        self.random     = random.Random(seed)
        self.host       = proto.Host()
        self.events     = []
        self.cursor     = timing.slot_start(-first_slot) + 30000
        self.link       = None
        self.forced     = set()

    def slot(self, index):
        return timing.slot_number(self.first_slot, index)

    def start(self, index):
        return timing.slot_start(index)

    # Ethernet
    def eth(self, frame, at=None):
        time = self.cursor if at is None else max(self.cursor, at)
        self.events.append(Event(time, "eth", frame))
        self.cursor = time + timing.wire_slot_cycles(len(frame))
        return time

    def drop_next(self, at=None):
        time = self.cursor if at is None else max(self.cursor, at)
        self.events.append(Event(time, "drop_next_eth"))
        self.cursor = time

    def reg_write(self, pairs, at=None):
        return self.eth(self.host.reg_write(pairs), at)

    def reg_read(self, addresses, at=None):
        return self.eth(self.host.reg_read(list(addresses)), at)

    def tables_write(self, at=None, tables=None, table_ids=TABLE_WORDS):
        tables = self.tables if tables is None else tables
        for table_id in table_ids:
            words = tables.words[table_id]
            for offset in range(0, TABLE_WORDS[table_id], proto.MAX_TABLE_WORDS):
                chunk = words[offset:offset + proto.MAX_TABLE_WORDS]
                self.eth(self.host.table_write(table_id, offset, chunk), at)

    def block(self, buffer, data, at=None, skip=(), first=0):
        words = [int.from_bytes(data[index:index + 4].ljust(4, b"\0"), "big")
                 for index in range(0, len(data), 4)]
        for number, offset in enumerate(range(first, len(words), proto.MAX_BLOCK_WORDS)):
            frame = self.host.block_write(buffer, offset, words[offset:offset + proto.MAX_BLOCK_WORDS],
                                          restart=offset == 0)
            if number in skip:
                self.drop_next(at)
            self.eth(frame, at)

    def grants(self, grants, at=None):
        return self.eth(self.host.grants([grant.to_words() for grant in grants]), at)

    # Control link
    def ctl(self, words, at, exact=True):
        earliest = at if self.link is None else self.link + timing.message_cycles(len(words))
        if exact and at < earliest:
            raise ModelError(f"message at {at} follows the previous one too closely")
        self.link = max(at, earliest)
        self.events.append(Event(self.link, "ctl", list(words)))
        return self.link

    def other(self, kind, at, length=None):
        self.events.append(Event(at, kind, length))

    # Output on, tables written, reference started
    def setup(self, ref_back=-56000):
        self.reg_write([(CONTROL, OUTPUT_ENABLE)])
        self.tables_write()
        self.other("ref_back", ref_back)

    def finish(self, at, registers=REGISTERS):
        self.reg_read(registers, at)
        end = self.cursor + 2 * timing.STATUS_HOLD + 20000
        self.other("end", end)
        self.events.sort(key=lambda event: event.time)
        return self.events

    def payload(self, tbs):
        return bytes(self.random.getrandbits(8) for _ in range(tbs // 8))

#------------------------------------------------------------------------------
# Grants
#------------------------------------------------------------------------------

def make_grant(slot, handset, tbs, qm, map_index, buffer, rate=512, rv=0, harq=0, ndi=0, c_init=None,
               ack_mode=0, g_ack=0, g_reserved=0, g_csi1=0, g_csi2=0):
    return Grant(slot=slot, handset=handset, harq=harq, ndi=ndi, rv=rv, qm_code=QM_OF_CODE.index(qm),
                 buffer=buffer, tbs=tbs, rate=rate, c_init=(handset * 7919 + slot) if c_init is None
                 else c_init, map=map_index, ack_mode=ack_mode, g_ack=g_ack, g_reserved=g_reserved,
                 g_csi1=g_csi1, g_csi2=g_csi2)


def fitted(grant, tables):
    # Segmentation refuses a block whose B' is not a multiple of C, so the
    # size is raised to the next one that segments. A larger block never
    # lowers the code rate, so a rate above one stays an error.
    while True:
        try:
            compute_params(grant, tables)
            return grant
        except Refused as refusal:
            if refusal.reason != 1 or "below K'" in str(refusal):
                raise
            grant.tbs += 8


def bg_of(grant, tables):
    return 2 if compute_params(grant, tables).bg2 else 1


def patch_tables(tables, changes):
    # Words replaced in place, so the case's tables file shows them
    words = {table_id: list(values) for table_id, values in tables.words.items()}
    for table_id, offset, values in changes:
        words[table_id][offset:offset + len(values)] = values
    patched = Tables.from_words(words)
    check_tables(patched)
    tables.__dict__.update(patched.__dict__)


def map_change(index, res, period=None, dmrs_mask=1 << 2):
    # res holds the REs of each symbol, or one count for every non-DMRS symbol
    if isinstance(res, int):
        res = [0 if dmrs_mask >> symbol & 1 else res for symbol in range(SYMBOLS)]
    resource_map = ResourceMap(dmrs_mask, list(res), list(period or [0] * SYMBOLS), [0] * SYMBOLS)
    return MAPS, index * MAP_WORDS, resource_map.to_words()


def uci_symbols(rng, count, qm, bits_per_re=None):
    # One coded bit and y, or two coded bits, then x up to Qm
    symbols = []
    while len(symbols) < count:
        if bits_per_re == 1:
            group = [rng.getrandbits(1)] + ([3] if qm > 1 else [])
        elif bits_per_re == 2:
            group = [rng.getrandbits(1), rng.getrandbits(1)][:qm]
        else:
            group = [rng.getrandbits(1) for _ in range(qm)]
        group += [2] * (qm - len(group))
        symbols += group
    return symbols[:count]


def message(handset, part, slot, symbols, harq=0, corrupt=False, count=None):
    body = proto.ControlMessage(handset=handset, part=part, harq=harq, slot=slot, symbols=symbols,
                                count=count)
    return proto.message_words(body, corrupt=corrupt)

#------------------------------------------------------------------------------
# Case files
#------------------------------------------------------------------------------

def banner(name, description):
    return [RULE, f"# {name} : {description}, generated by gen_cases.py", RULE]


def write_case(folder, name, first_slot, tables, events, result, latency, forced=()):
    folder.mkdir(parents=True, exist_ok=True)

    lines = banner("case.txt", f"parameters of case {name}")
    lines += [f"first_slot {first_slot}", f"end {result.end}"]
    lines += [f"latency {key} {value}" for key, value in latency.as_dict().items()]
    lines += [f"underrun {slot} {symbol} {handset}" for slot, symbol, handset in sorted(forced)]
    (folder / "case.txt").write_text("\n".join(lines) + "\n")

    (folder / "tables.txt").write_text(
        format_tables(tables, "tables.txt", f"host tables of case {name}, generated by gen_cases.py"))

    lines = banner("stimulus.txt", f"stimulus of case {name}")
    for event in events:
        if event.kind == "eth":
            data = bytes(event.data).hex()
        elif event.kind == "ctl":
            data = "".join(f"{word:04x}" for word in event.data)
        elif event.kind in STOP_KINDS:
            data = f"{event.data:x}"
        else:
            data = "-"
        lines.append(f"{event.time} {event.kind} {data}")
    (folder / "stimulus.txt").write_text("\n".join(lines) + "\n")

    lines = banner("frames.txt", f"expected output-link frames of case {name}")
    for frame in result.frames:
        lines.append(f"{frame.slot} {frame.symbol} {frame.handset} {frame.cycle} {frame.beats} "
                     f"{frame.header_beat:012x} {olink.payload_hex(frame.payload)}")
    (folder / "frames.txt").write_text("\n".join(lines) + "\n")

    lines = banner("records.txt", f"expected status records of case {name}")
    lines += [" ".join(f"{word:08x}" for word in words) for words in result.record_words()]
    (folder / "records.txt").write_text("\n".join(lines) + "\n")

    lines = banner("replies.txt", f"expected reply frames of case {name}")
    lines += [frame.hex() for frame in result.replies]
    (folder / "replies.txt").write_text("\n".join(lines) + "\n")

    lines = banner("status.txt", f"expected status frames of case {name}")
    lines += [frame.hex() for frame in result.status_frames]
    (folder / "status.txt").write_text("\n".join(lines) + "\n")


def read_stimulus(path):
    events = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path.name} line {number}: expected three fields")
        time, kind, data = int(fields[0]), fields[1], fields[2]
        if kind == "eth":
            payload = bytes.fromhex(data)
        elif kind == "ctl":
            payload = [int(data[index:index + 4], 16) for index in range(0, len(data), 4)]
        elif kind in STOP_KINDS:
            payload = int(data, 16)
        elif data == "-":
            payload = None
        else:
            raise ValueError(f"{path.name} line {number}: event {kind} carries data")
        events.append(Event(time, kind, payload))
    return events


def read_case(folder):
    settings = {}
    forced = set()
    for line in (folder / "case.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "underrun":
            forced.add(tuple(int(field) for field in fields[1:]))
        elif fields[0] == "latency":
            settings.setdefault("latency", {})[fields[1]] = int(fields[2])
        else:
            settings[fields[0]] = int(fields[1])
    return settings, forced, read_stimulus(folder / "stimulus.txt")

#------------------------------------------------------------------------------
# Cases
#------------------------------------------------------------------------------

def case_smoke(tables):
    script = Script(first_slot=2, tables=tables, seed=11)
    script.setup()

    # Handset 0 on base graph 2, handset 5 on base graph 1, narrow allocation
    grants = []
    for index in (1, 2):
        slot = script.slot(index)
        small = make_grant(slot, 0, 256, 4, 2, buffer=2 * index, rate=300, harq=index)
        large = fitted(make_grant(slot, 5, 1000, 2, 2, buffer=2 * index + 1, rate=900, harq=index,
                                  rv=index), tables)
        grants += [small, large]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    # Registers are read after the last status frame has left, which is up
    # to a record latency and the 50 us status hold after the slot's end.
    events = script.finish(at=script.start(3) + 15000)

    def expect(result):
        assert {bg_of(grant, tables) for grant in grants} == {1, 2}
        assert len(result.records) == 4 and all(record.flags == {"sent"} for record in result.records)
        assert {frame.handset for frame in result.frames} == {0, 5}
    return script.first_slot, events, expect, script.forced


def record_for(result, slot, handset):
    found = [record for record in result.records if (record.slot, record.handset) == (slot, handset)]
    assert len(found) == 1, f"{len(found)} records for slot {slot} handset {handset}"
    return found[0]


def replies_of(result, opcode):
    messages = [proto.parse_frame(frame)[2] for frame in result.replies]
    return [message for message in messages if message.opcode == opcode | proto.REPLY]


def case_drop(tables):
    script = Script(first_slot=2, tables=tables, seed=12)
    script.setup()
    slot2, slot3 = script.slot(2), script.slot(3)

    # Lost frame found by a GAP refusal and resent before the pass
    resent  = fitted(make_grant(slot2, 1, 30000, 2, 0, buffer=10, rate=700), tables)
    data    = script.payload(resent.tbs)
    script.block(10, data, skip={1})
    script.block(10, data, first=proto.MAX_BLOCK_WORDS)

    # Block whose last frame is lost and never resent
    expired = make_grant(slot2, 2, 20000, 2, 2, buffer=11, rate=700)
    script.block(11, script.payload(expired.tbs), skip={1})

    # Write to a buffer after its grant passed
    owned = make_grant(slot2, 3, 512, 4, 2, buffer=12)
    script.block(12, script.payload(owned.tbs))

    # Two grants on one buffer
    first  = make_grant(slot2, 4, 512, 2, 4, buffer=13, harq=3)
    second = make_grant(slot3, 4, 512, 2, 4, buffer=13, harq=3, rv=2)
    shared = script.payload(first.tbs)
    script.block(13, shared)

    # Retransmission that names another buffer
    original = make_grant(slot2, 6, 256, 2, 2, buffer=14, harq=9)
    changed  = make_grant(slot3, 6, 256, 2, 2, buffer=15, harq=9, rv=1)
    script.block(14, script.payload(original.tbs))
    script.block(15, script.payload(changed.tbs))
    script.grants([resent, expired, owned, first, second, original, changed])

    # Refused at the host port as LATE, FIELD and FULL
    late  = make_grant(script.slot(1), 5, 256, 2, 2, buffer=20)
    field = make_grant(script.slot(3), 0, 260, 2, 2, buffer=21)
    queue = [make_grant(script.slot(20 + index), 7, 256, 2, 2, buffer=30 + index) for index in range(17)]
    script.grants([late, field], at=script.start(0) + 10000)
    script.grants(queue, at=script.start(0) + 12000)

    script.block(12, script.payload(64), at=script.start(1) + 10000)
    script.block(13, shared, at=script.start(3) + 20000)
    script.block(13, shared, at=script.start(4) + 30000)
    events = script.finish(at=script.start(4) + 40000)

    def expect(result):
        assert record_for(result, slot2, 1).flags == {"sent", "lost_frame"}
        assert record_for(result, slot2, 2).flags == {"expired"}
        assert record_for(result, slot2, 3).flags == {"sent", "lost_frame"}
        assert record_for(result, slot2, 4).flags == {"sent"}
        assert record_for(result, slot3, 4).flags == {"sent", "lost_frame"}
        assert record_for(result, slot3, 6).flags == {"sent", "harq_mismatch"}
        assert record_for(result, late.slot, 5).reason == 7
        assert record_for(result, field.slot, 0).reason == 6
        assert record_for(result, queue[-1].slot, 7).reason == 8
        writes = [message.argument for message in replies_of(result, proto.BLOCK_WRITE)]
        assert writes.count(proto.GAP) == 1 and writes.count(proto.OWNED) == 2
        assert writes[-1] == proto.OK
    return script.first_slot, events, expect, script.forced


def case_budget(tables):
    script = Script(first_slot=2, tables=tables, seed=13)
    script.setup()
    script.reg_write([(READ_BUDGET, 1000)])

    # Slot 1 over the read budget, slot 2 over the link
    over_budget = [fitted(make_grant(script.slot(1), handset, 20000, 2, 0, buffer=handset, rate=800), tables)
                   for handset in (0, 1)]
    over_link = [make_grant(script.slot(2), handset, 64, 8, 0, buffer=10 + handset)
                 for handset in range(8)]

    # Slot 3 with grants refused alone for the map and for segmentation
    map_refused = make_grant(script.slot(3), 0, 256, 2, 2, buffer=20, g_csi1=1400)
    seg_refused = fitted(make_grant(script.slot(3), 2, 100000, 4, 0, buffer=21, rate=900), tables)
    seg_refused.map, seg_refused.g_csi1 = 2, 2464
    sent        = make_grant(script.slot(3), 3, 256, 2, 2, buffer=22)

    # Slot 4 with lane 1 held, so handset 1 underruns and handset 2 does not
    held   = make_grant(script.slot(4), 1, 512, 4, 2, buffer=23)
    normal = make_grant(script.slot(4), 2, 512, 4, 2, buffer=24)

    grants = over_budget + over_link + [map_refused, seg_refused, sent, held, normal]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)

    script.reg_write([(READ_BUDGET, 20937)], at=script.start(0) + 30000)
    script.reg_write([(LANE_HOLD, 0x2)], at=script.start(2) + 30000)
    script.reg_write([(LANE_HOLD, 0x0)], at=script.start(5) + 1000)
    events = script.finish(at=script.start(5) + 10000)

    def expect(result):
        for grant in over_budget:
            assert record_for(result, grant.slot, grant.handset).reason == 4
        for grant in over_link:
            assert record_for(result, grant.slot, grant.handset).reason == 3
        assert record_for(result, map_refused.slot, 0).reason == 2
        assert record_for(result, seg_refused.slot, 2).reason == 1
        assert record_for(result, sent.slot, 3).flags == {"sent"}
        padded = record_for(result, held.slot, 1)
        assert padded.flags == {"sent", "underrun"} and padded.underrun_frames == padded.frames
        assert record_for(result, normal.slot, 2).flags == {"sent"}
        assert all(frame.header.underrun == (frame.handset == 1) for frame in result.frames)
    return script.first_slot, events, expect, script.forced


def case_lowqm(tables):
    script = Script(first_slot=2, tables=tables, seed=14)
    script.setup()
    grants = [fitted(grant, tables) for grant in (
        make_grant(script.slot(1), 0, 8000, 1, 0, buffer=0, rate=200),
        make_grant(script.slot(1), 4, 8000, 2, 0, buffer=1, rate=200),
        make_grant(script.slot(2), 1, 6000, 2, 0, buffer=2, rate=200, rv=3),
        make_grant(script.slot(2), 6, 6000, 1, 0, buffer=3, rate=200, rv=1))]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    events = script.finish(at=script.start(3) + 6500)

    def expect(result):
        assert all(record.flags == {"sent"} for record in result.records) and len(result.records) == 4
        assert all(timing.ceil_div(frame.res, 12) > timing.ceil_div(frame.header.bits, 48)
                   for frame in result.frames)
    return script.first_slot, events, expect, script.forced


def case_resume(tables):
    script = Script(first_slot=2, tables=tables, seed=15)
    script.setup()

    # Two handsets in slots 1 to 9
    grants = []
    for index in range(1, 10):
        for handset in (0, 3):
            grants.append(make_grant(script.slot(index), handset, 512, 2, 2,
                                     buffer=2 * index + (handset > 0), harq=index % 16))
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)

    # Reference lost in slot 3 between frames, back in slot 5
    lengths = tables.symbol_lengths
    script.other("ref_loss", script.start(3) + timing.symbol_starts(lengths)[5] + 2000)
    script.other("ref_back", script.start(5) + 5000)

    # Late grant, good grant and broken symbol table during the loss
    late   = make_grant(script.slot(5), 5, 256, 2, 2, buffer=40)
    during = make_grant(script.slot(10), 5, 256, 2, 2, buffer=41)
    script.block(41, script.payload(during.tbs), at=script.start(4) + 1000)
    script.grants([late, during])
    broken = list(lengths)
    broken[0] -= 1
    script.eth(script.host.table_write(9, 0, broken))

    # Repair and reload after the resume
    script.eth(script.host.table_write(9, 0, lengths), at=script.start(6) + 5000)
    script.eth(script.host.table_load())
    events = script.finish(at=script.start(11) + 6500)

    def expect(result):
        for grant in grants:
            flags = record_for(result, grant.slot, grant.handset).flags
            index = grant.slot - script.first_slot
            wanted = {1: {"sent"}, 2: {"sent"}, 3: {"aborted"}, 4: {"aborted"}, 5: {"expired"},
                      6: {"expired"}, 7: {"refused"}, 8: {"sent"}, 9: {"sent"}}[index]
            assert flags == wanted, (grant.slot, grant.handset, flags)
        assert record_for(result, script.slot(7), 0).reason == 5
        assert record_for(result, during.slot, 5).flags == {"sent"}
        assert record_for(result, late.slot, 5).reason == 7
        loads = replies_of(result, proto.TABLE_LOAD)
        assert [message.argument for message in loads] == [proto.OK]
        assert result.registers[0x0006] == 2
    return script.first_slot, events, expect, script.forced


def frame_cutoffs(tables, index, grants):
    from model.classes import expand, frame_counts
    res, qms, allocated = {}, {}, {}
    for grant in grants:
        counts = frame_counts(expand(tables.map_words(grant.map), grant), grant)
        res[grant.handset] = [count.res for count in counts]
        allocated[grant.handset] = [count.allocated for count in counts]
        qms[grant.handset] = grant.qm
    frames = timing.schedule_slot(tables.symbol_lengths, res, qms, allocated)
    return {(frame.handset, frame.symbol): timing.cutoff_tick(timing.slot_start(index), frame)
            for frame in frames}


def at_tick(tick):
    return 4 * tick + 2


def case_uci(tables):
    script = Script(first_slot=7, tables=tables, seed=16)
    rng = script.random
    script.setup()
    slots = {index: [] for index in range(1, 10)}
    messages = []

    def add(index, grant):
        slots[index].append(grant)
        return grant

    def send(grant, part, at, harq=0, symbols=None, corrupt=False, count=None, slot=None):
        total = (grant.g_ack, grant.g_csi1, grant.g_csi2)[part]
        if symbols is None:
            symbols = uci_symbols(rng, total, grant.qm)
        messages.append((at, message(grant.handset, part, grant.slot if slot is None else slot, symbols,
                                     harq=harq, corrupt=corrupt, count=count)))
        return symbols

    # ACK placeholders at every modulation order in slots 1 and 2
    for index, pattern in ((1, 1), (2, 2)):
        for handset, qm in enumerate(QM_OF_CODE):
            grant = add(index, make_grant(script.slot(index), handset, 256, qm, 2, buffer=10 * index + handset, harq=index,
                                          ack_mode=2, g_ack=4 * qm, g_csi1=6 * qm,
                                          g_csi2=(3 * qm if index == 2 else 0)))
            at = script.start(index - 1) + 25000 + 2000 * handset
            send(grant, 0, at, symbols=uci_symbols(rng, grant.g_ack, qm, pattern))
            send(grant, 1, at + 600)
            if grant.g_csi2:
                send(grant, 2, at + 1200)

    # Reserved REs over data and CSI part 2 in slot 3, ACK present and absent
    for handset in (5, 6):
        grant = add(3, make_grant(script.slot(3), handset, 512, 4, 2, buffer=30 + handset, harq=3, ack_mode=1,
                                  g_ack=40, g_reserved=4 * 48, g_csi2=4 * 116))
        at = script.start(2) + 25000 + 3000 * (handset - 5)
        send(grant, 2, at)
        if handset == 5:
            send(grant, 0, at + 1500, symbols=uci_symbols(rng, 40, 4, 1))

    # ACK stamped at its cut-off tick, one tick after and two after
    cutoff_tests = {}
    for offset, index in enumerate((4, 5, 6)):
        grant = add(index, make_grant(script.slot(index), 0, 256, 2, 2, buffer=40 + index, harq=index, ack_mode=2,
                                      g_ack=8))
        cutoff = frame_cutoffs(tables, index, [grant])[(0, 3)]
        send(grant, 0, at_tick(cutoff + offset))
        cutoff_tests[index] = offset

    # CRC error, stale and early messages in slot 7
    for handset in (1, 2, 3):
        grant = add(7, make_grant(script.slot(7), handset, 256, 2, 2, buffer=70 + handset, harq=7, g_csi1=20))
        send(grant, 1, script.start(6) + 25000 + 1000 * handset)
    old = slots[6][0]
    send(old, 0, script.start(7) + 21000)
    send(slots[7][0], 1, script.start(7) + 22000, corrupt=True)

    # HARQ-stale, wrong-size and replacing messages in slots 8 and 9
    csi_a = add(8, make_grant(script.slot(8), 3, 256, 2, 2, buffer=83, harq=8, g_csi1=20))
    csi_b = add(9, make_grant(script.slot(9), 3, 256, 2, 2, buffer=93, harq=9, g_csi1=20))
    sized = add(9, make_grant(script.slot(9), 1, 256, 2, 2, buffer=91, harq=9, ack_mode=2, g_ack=8))
    moved = add(9, make_grant(script.slot(9), 4, 256, 2, 2, buffer=94, harq=9, g_csi1=2 * 64))
    early = send(csi_b, 1, script.start(7) + 23000, harq=5)
    send(csi_a, 1, script.start(7) + 30000, harq=5)
    send(csi_b, 1, script.start(8) + 25000, harq=5, symbols=early)
    send(csi_a, 1, script.start(8) + 26000, harq=5)
    send(sized, 0, script.start(8) + 27000, symbols=[0] * 6, count=6)
    send(moved, 1, script.start(8) + 28000)
    replace_at = at_tick(frame_cutoffs(tables, 9, slots[9])[(4, 0)] + 100)
    send(moved, 1, replace_at)

    grants = [grant for index in sorted(slots) for grant in slots[index]]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    for at, words in sorted(messages, key=lambda item: item[0]):
        script.ctl(words, at)
    events = script.finish(at=script.start(10) + 6500)

    def expect(result):
        for index in (1, 2, 3):
            for grant in slots[index]:
                wanted = {"sent", "ack_missing"} if grant.handset == 6 else {"sent"}
                assert record_for(result, grant.slot, grant.handset).flags == wanted
        for index, offset in cutoff_tests.items():
            record = record_for(result, script.slot(index), 0)
            frame = next(frame for frame in result.frames
                         if frame.slot == script.slot(index) and frame.symbol == 3)
            wanted = [{"sent"}, {"sent", "ack_late"}, {"sent", "ack_late", "ack_missing"}][offset]
            assert record.flags == wanted, (index, record)
            assert (frame.header.ack_late, frame.header.ack_missing) == (offset > 0, offset > 1)
        for handset in (1, 2, 3):
            assert "crc_error" in record_for(result, script.slot(7), handset).flags
        assert record_for(result, sized.slot, 1).flags == {"sent", "ack_missing"}
        assert record_for(result, csi_a.slot, 3).flags == {"sent"}
        assert record_for(result, moved.slot, 4).flags == {"sent"}
        assert result.registers[0x001C] == 4 and result.registers[0x001B] == 1

        # The replacing message reaches symbol 1 only
        kept = simulate([event for event in events if event.time != replace_at], script.first_slot)
        def csi_frames(run):
            return {frame.symbol: frame.payload for frame in run.frames
                    if (frame.slot, frame.handset) == (moved.slot, 4) and frame.csi1_symbols}
        before, after = csi_frames(kept), csi_frames(result)
        assert sorted(after) == [0, 1] and before[0] == after[0] and before[1] != after[1]
    return script.first_slot, events, expect, script.forced


def case_uci_early(tables):
    script = Script(first_slot=2, tables=tables, seed=34)
    rng = script.random
    patch_tables(tables, [map_change(3, 280)])
    script.setup()

    # Eight handsets in slot 1 and seven in slot 2, ACK over reserved REs and
    # CSI part 2 filling the first symbols
    sizes = (480, 544, 608, 680, 744, 816, 880, 952)
    grants = {index: [make_grant(script.slot(index), handset, sizes[handset], 2, 3,
                                 buffer=8 * index + handset, harq=index, ack_mode=1, g_ack=1680,
                                 g_reserved=1680, g_csi2=2800)
                      for handset in range(8 if index == 1 else 7)]
              for index in (1, 2)}
    for index in (1, 2):
        for grant in grants[index]:
            script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants[1] + grants[2])

    # Slot 1 ahead of time, then slot 2 while its grants wait for admission
    # in every latency set. Handset 7 has no grant in slot 2.
    at = script.start(0) + 24000
    for grant in grants[1]:
        for part in (proto.PART_ACK, proto.PART_CSI2):
            total = (grant.g_ack, grant.g_csi1, grant.g_csi2)[part]
            at = script.ctl(message(grant.handset, part, grant.slot, uci_symbols(rng, total, 2)), at,
                            exact=False) + 50
    at = script.start(1) + 10440
    for grant in grants[2]:
        for part in (proto.PART_ACK, proto.PART_CSI2):
            total = (grant.g_ack, grant.g_csi1, grant.g_csi2)[part]
            at = script.ctl(message(grant.handset, part, grant.slot, uci_symbols(rng, total, 2)), at,
                            exact=False)
    early_end = script.ctl(message(7, proto.PART_ACK, script.slot(2), uci_symbols(rng, 1680, 2)), at,
                           exact=False)
    events = script.finish(at=script.start(3) + 6500)

    def expect(result):
        admitted = script.start(1) + max(latency.pass_point + latency.admission
                                         for latency in timing.LATENCY_SETS)
        assert early_end < admitted
        for index in (1, 2):
            for grant in grants[index]:
                assert record_for(result, grant.slot, grant.handset).flags == {"sent"}
        slot2 = [frame for frame in result.frames if frame.slot == script.slot(2)]
        assert len(slot2) == 7 * 13
        assert not any(frame.header.ack_missing or frame.header.csi_missing for frame in slot2)
        first = next(frame for frame in slot2 if (frame.handset, frame.symbol) == (0, 0))
        assert first.csi2_symbols == 2 * first.res
        assert result.registers[CTL_MESSAGES] == 30 and result.registers[CTL_DROPPED] == 1
    return script.first_slot, events, expect, script.forced


def last_header(tables, index, grants):
    cutoffs = frame_cutoffs(tables, index, grants)
    return timing.TICK_CYCLES * max(cutoffs.values()) + timing.CUTOFF_CYCLES


def case_ctl_reset_slot(tables):
    script = Script(first_slot=2, tables=tables, seed=18)
    rng = script.random
    script.setup()
    first = make_grant(script.slot(1), 0, 256, 2, 2, buffer=1, harq=1, g_csi1=20)
    second = make_grant(script.slot(2), 0, 256, 2, 2, buffer=2, harq=2, g_csi1=20)
    for grant in (first, second):
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants([first, second])

    # A bad CRC in slot 1, and the UCI of slot 2 stored during slot 1
    script.ctl(message(0, proto.PART_CSI1, first.slot, uci_symbols(rng, 20, 2)), script.start(0) + 25000)
    script.ctl(message(1, proto.PART_CSI1, first.slot, [0] * 20, corrupt=True), script.start(1) + 10000)
    script.ctl(message(0, proto.PART_CSI1, second.slot, uci_symbols(rng, 20, 2)), script.start(1) + 25000)

    # The control-link reset of slot 2 is held while its records are formed,
    # so they report no trained lane in every latency set.
    formed = last_header(tables, 2, [second])
    script.reg_write([(CONTROL, OUTPUT_ENABLE | CTL_RESET)], at=formed - 9000)
    released = script.reg_write([(CONTROL, OUTPUT_ENABLE)], at=formed + 7000)
    events = script.finish(at=released + 6000 + 100000)

    def expect(result):
        assert record_for(result, first.slot, 0).flags == {"sent", "crc_error"}
        assert record_for(result, second.slot, 0).flags == {"sent"}
        assert record_for(result, second.slot, 0).training == 0
        assert result.registers[CTL_CRC_ERRORS] == 1
    return script.first_slot, events, expect, script.forced


def case_part3(tables):
    script = Script(first_slot=2, tables=tables, seed=19)
    rng = script.random
    script.setup()
    grant = make_grant(script.slot(1), 0, 256, 2, 2, buffer=1, harq=1, g_csi1=20)
    script.block(grant.buffer, script.payload(grant.tbs))
    script.grants([grant])
    script.ctl(message(0, proto.PART_CSI1, grant.slot, uci_symbols(rng, 20, 2)), script.start(0) + 25000)
    script.ctl(message(0, 3, grant.slot, uci_symbols(rng, 10, 2)), script.start(1) + 10000)
    events = script.finish(at=script.start(2) + 6500)

    def expect(result):
        assert record_for(result, grant.slot, 0).flags == {"sent"}
        assert result.registers[CTL_DROPPED] == 1 and result.registers[CTL_CRC_ERRORS] == 0
    return script.first_slot, events, expect, script.forced


def case_hold_reset(tables):
    script = Script(first_slot=2, tables=tables, seed=20)
    script.setup()

    # Map 10 gives seven frames, every one of them padded on the held lane
    held = make_grant(script.slot(2), 1, 512, 4, 10, buffer=1)
    script.block(held.buffer, script.payload(held.tbs))
    script.grants([held])
    script.reg_write([(LANE_HOLD, 0x2)], at=script.start(0) + 30000)
    script.reg_write([(LANE_HOLD, 0x0)], at=script.start(3) + 1000)
    script.reg_write([(CONTROL, OUTPUT_ENABLE | DP_RESET)], at=script.start(3) + 10000)
    script.reg_write([(CONTROL, OUTPUT_ENABLE)], at=script.start(3) + 11200)
    events = script.finish(at=script.start(4) + 10000)

    def expect(result):
        record = record_for(result, held.slot, 1)
        assert record.flags == {"sent", "underrun"} and record.underrun_frames == record.frames == 7
        assert result.registers[UNDERRUNS] == 7 and result.registers[0x0006] == 2
    return script.first_slot, events, expect, script.forced


def case_long(tables):
    script = Script(first_slot=7, tables=tables, seed=17)
    rng = script.random
    script.setup()
    maps = (0, 2, 4, 5, 7, 9, 10, 13, 17, 20, 25, 28, 33, 44, 52, 56, 60)
    slots = range(1, 11)
    grants = []
    for index in slots:
        for handset in range(8):
            qm = QM_OF_CODE[(index + handset) % 5]
            map_index = rng.choice(maps)
            capacity = sum(tables.maps[map_index].available_count(symbol) for symbol in range(14))
            ack_mode = rng.choice((0, 1, 2))
            g_ack = qm * rng.randint(1, 4) if ack_mode else 0
            room = min(capacity // 10, 4500 // qm)
            grant = make_grant(script.slot(index), handset, 8 * rng.randint(8, 5000), qm, map_index,
                               buffer=8 * index + handset, rate=rng.randint(100, 1000),
                               rv=(index + handset // 2) % 4, harq=index % 16, ndi=index % 2,
                               ack_mode=ack_mode, g_ack=g_ack,
                               g_reserved=g_ack + qm * rng.randint(0, 4) if ack_mode == 1 else 0,
                               g_csi1=qm * rng.randint(0, room // 3),
                               g_csi2=qm * rng.randint(0, room // 3))
            grants.append(fitted(grant, tables))

    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants[:32])
    script.grants(grants[32:64])
    script.grants(grants[64:])

    for index in slots:
        at = script.start(index - 1) + 25000
        for grant in grants:
            if grant.slot != script.slot(index):
                continue
            for part, total in enumerate((grant.g_ack, grant.g_csi1, grant.g_csi2)):
                if total:
                    words = message(grant.handset, part, grant.slot, uci_symbols(rng, total, grant.qm))
                    at = script.ctl(words, at, exact=False) + 50
    events = script.finish(at=script.start(11) + 6500)

    def expect(result):
        sent = [grant for grant in grants if "sent" in record_for(result, grant.slot, grant.handset).flags]
        assert {grant.qm for grant in sent} == set(QM_OF_CODE)
        assert {grant.rv for grant in sent} == {0, 1, 2, 3}
        assert {bg_of(grant, tables) for grant in sent} == {1, 2}
        assert {grant.handset for grant in sent} == set(range(8))
    return script.first_slot, events, expect, script.forced

#------------------------------------------------------------------------------
# Coding and merge cases
#------------------------------------------------------------------------------

def all_sent(result, count):
    return len(result.records) == count and all(record.flags == {"sent"} for record in result.records)


def case_lifting(tables):
    script = Script(first_slot=2, tables=tables, seed=18)
    patch_tables(tables, [map_change(3, 30)])
    script.setup()

    # One grant a lane, graph 1 at Zc 32 and graph 2 at Zc 8, 4 and 16
    slot = script.slot(1)
    grants = [make_grant(slot, 0, 648, 2, 3, buffer=0, rate=900),
              make_grant(slot, 1, 32, 2, 3, buffer=1),
              make_grant(slot, 2, 8, 2, 3, buffer=2),
              make_grant(slot, 3, 80, 2, 3, buffer=3)]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        lifting = [(bg_of(grant, tables), compute_params(grant, tables).zc) for grant in grants]
        assert lifting == [(1, 32), (2, 8), (2, 4), (2, 16)], lifting
        assert all_sent(result, 4) and len(result.frames) == 4 * 13
    return script.first_slot, events, expect, script.forced


def case_short_blocks(tables):
    script = Script(first_slot=2, tables=tables, seed=19)
    script.setup()

    # Lane 0 shared by 84 short blocks at Qm 8 and six blocks longer than the ring
    slot  = script.slot(1)
    short = make_grant(slot, 0, 316824, 8, 0, buffer=0, rate=200)
    long  = fitted(make_grant(slot, 4, 44000, 6, 0, buffer=1, rate=600), tables)
    for grant in (short, long):
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants([short, long])
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        short_params, long_params = compute_params(short, tables), compute_params(long, tables)
        assert (short_params.bg2, short_params.blocks, short_params.zc) == (True, 84, 384)
        assert short_params.e_low == short_params.e_high == 4056
        assert (long_params.bg2, long_params.blocks) == (False, 6) and long_params.e_low > 36864
        assert all_sent(result, 2) and len(result.frames) == 2 * 13
    return script.first_slot, events, expect, script.forced


def case_rate_above_one(tables):
    script = Script(first_slot=2, tables=tables, seed=35)
    dmrs = 1 << 2 | 1 << 11
    patch_tables(tables, [map_change(0, 3276, dmrs_mask=dmrs), map_change(1, 3276, dmrs_mask=dmrs)])
    script.setup()

    # Lane 0 in slot 2 at E = 3,744 below K' = 3,830, lane 1 in slot 3 at
    # E = K' = 3,832
    above = [make_grant(script.slot(2), handset, 319680, 8, map_index, buffer=handset, rate=100)
             for handset, map_index in ((0, 0), (4, 1))]
    at_limit = make_grant(script.slot(3), 1, 312232, 8, 0, buffer=1, rate=100)
    for grant in above + [at_limit]:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(above + [at_limit])
    events = script.finish(at=script.start(4) + 15000)

    def expect(result):
        for grant in above:
            record = record_for(result, grant.slot, grant.handset)
            assert record.flags == {"refused"} and record.reason == 1
        params = compute_params(at_limit, tables)
        assert (params.blocks, params.zc, params.e_low, params.k_prime) == (82, 384, 3832, 3832)
        assert record_for(result, at_limit.slot, 1).flags == {"sent"}
        assert {(frame.slot, frame.handset) for frame in result.frames} == {(at_limit.slot, 1)}
        assert len(result.frames) == 12
    return script.first_slot, events, expect, script.forced


def case_merge_narrow(tables):
    script = Script(first_slot=2, tables=tables, seed=20)
    widths = (13, 24, 17, 20, 15, 22, 19, 14)
    patch_tables(tables, [map_change(3 + handset, width) for handset, width in enumerate(widths)])
    script.setup()

    # Eight frames of three beats back to back in every symbol
    slot = script.slot(1)
    grants = [make_grant(slot, handset, 256, 4, 3 + handset, buffer=handset) for handset in range(8)]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        assert all_sent(result, 8) and len(result.frames) == 8 * 13
        assert all(frame.beats == 3 for frame in result.frames)
    return script.first_slot, events, expect, script.forced


def case_merge_uci(tables):
    script = Script(first_slot=7, tables=tables, seed=21)
    patch_tables(tables, [map_change(3, 1000)])
    script.setup()

    # Eight wide frames a symbol, each with CSI parts 1 and 2 at the limit
    slot = script.slot(1)
    grants = [fitted(make_grant(slot, handset, 8000, 2, 3, buffer=handset, g_csi1=600, g_csi2=4008), tables)
              for handset in range(8)]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    at = script.start(0) + 25000
    for grant in grants:
        for part, total in ((1, grant.g_csi1), (2, grant.g_csi2)):
            words = message(grant.handset, part, grant.slot, uci_symbols(script.random, total, grant.qm))
            at = script.ctl(words, at, exact=False) + 50
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        assert all_sent(result, 8) and len(result.frames) == 8 * 13
        assert all(frame.beats == 85 for frame in result.frames)
        assert not any(frame.header.csi_missing or frame.header.csi_late for frame in result.frames)
        assert {frame.handset for frame in result.frames if frame.csi2_symbols} == set(range(8))
    return script.first_slot, events, expect, script.forced


def case_merge_ptrs(tables):
    script = Script(first_slot=2, tables=tables, seed=22)
    res, period = [0] * SYMBOLS, [0] * SYMBOLS
    res[3], period[3] = 3276, 2
    patch_tables(tables, [map_change(3, res, period=period)])
    script.setup()

    # Symbol 3 carries 273 class words for handset 0, half of them PTRS, and
    # handset 1's frame follows it at once.
    slot = script.slot(1)
    grants = [make_grant(slot, 0, 256, 1, 3, buffer=0), make_grant(slot, 1, 256, 2, 2, buffer=1)]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        assert all_sent(result, 2)
        dense, behind = [frame for frame in result.frames if frame.symbol == 3]
        assert (dense.handset, dense.res, behind.handset) == (0, 1638, 1)
        assert behind.cycle == dense.cycle + dense.beats
    return script.first_slot, events, expect, script.forced


def case_merge_drain(tables):
    script = Script(first_slot=2, tables=tables, seed=30)
    changes = []
    for handset in range(8):
        res, period = [0] * SYMBOLS, [0] * SYMBOLS
        for symbol in range(SYMBOLS):
            if symbol == 2:
                continue
            if (handset, symbol < 7) in ((0, True), (3, False)):
                res[symbol], period[symbol] = 3276, 2 if symbol % 2 else 0
            else:
                res[symbol] = 24 if symbol % 3 == 0 else 12
        changes.append(map_change(3 + handset, res, period=period))
    patch_tables(tables, changes)
    script.setup()

    # A frame of 273 class words, then frames of one or two words each, so the
    # short frames find the class queue holding only the long frame's words.
    # Handset 0 leads in symbols 0 to 6 and handset 3 in symbols 7 to 13.
    slot = script.slot(1)
    grants = [fitted(make_grant(slot, handset, 8000, 2, 3 + handset, buffer=handset), tables)
              if handset in (0, 3) else make_grant(slot, handset, 256, 4, 3 + handset, buffer=handset)
              for handset in range(8)]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        assert all_sent(result, 8) and len(result.frames) == 8 * 13
        assert {frame.beats for frame in result.frames} == {2, 3, 274}
    return script.first_slot, events, expect, script.forced


def case_merge_uci_qm(tables):
    script = Script(first_slot=7, tables=tables, seed=31)
    qms = (4, 6, 8, 4, 6, 8, 8, 6)
    width = {4: 100, 6: 72, 8: 48}
    patch_tables(tables, [map_change(3 + handset, width[qm]) for handset, qm in enumerate(qms)])
    script.setup()

    # Eight narrow frames a symbol at Qm 4 to 8, ACK and both CSI parts at
    # 1,536 symbols each, ACK rate-matched on even handsets and over reserved
    # REs on odd ones
    slot = script.slot(1)
    grants = []
    for handset, qm in enumerate(qms):
        mode = 2 if handset % 2 == 0 else 1
        grants.append(fitted(make_grant(slot, handset, 64, qm, 3 + handset, buffer=handset, ack_mode=mode,
                                        g_ack=1536, g_reserved=1536 if mode == 1 else 0, g_csi1=1536,
                                        g_csi2=1536), tables))
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    at = script.start(0) + 25000
    for grant in grants:
        for part, total in enumerate((grant.g_ack, grant.g_csi1, grant.g_csi2)):
            words = message(grant.handset, part, grant.slot, uci_symbols(script.random, total, grant.qm))
            at = script.ctl(words, at, exact=False) + 50
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        assert all_sent(result, 8) and len(result.frames) == 8 * 13
        assert {frame.beats for frame in result.frames} == {9, 10}
        assert not any(frame.header.ack_missing or frame.header.ack_late or frame.header.csi_missing or
                       frame.header.csi_late for frame in result.frames)
    return script.first_slot, events, expect, script.forced


def case_merge_uci_reserved(tables):
    script = Script(first_slot=7, tables=tables, seed=32)
    qms = (4, 6, 8, 4, 6, 8, 8, 6)
    width = {4: 100, 6: 72, 8: 48}
    patch_tables(tables, [map_change(3 + handset, width[qm]) for handset, qm in enumerate(qms)])
    script.setup()

    # The frames of merge_uci_qm with ACK over reserved REs on every handset,
    # so that every RE of symbols 3 to 5 takes ACK and CSI part 2 symbols
    slot = script.slot(1)
    grants = [fitted(make_grant(slot, handset, 64, qm, 3 + handset, buffer=handset, ack_mode=1, g_ack=1536,
                                g_reserved=1536, g_csi1=1536, g_csi2=1536), tables)
              for handset, qm in enumerate(qms)]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    at = script.start(0) + 25000
    for grant in grants:
        for part, total in enumerate((grant.g_ack, grant.g_csi1, grant.g_csi2)):
            words = message(grant.handset, part, grant.slot, uci_symbols(script.random, total, grant.qm))
            at = script.ctl(words, at, exact=False) + 50
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        assert all_sent(result, 8) and len(result.frames) == 8 * 13
        assert {frame.beats for frame in result.frames} == {9, 10}
        assert not any(frame.header.ack_missing or frame.header.ack_late or frame.header.csi_missing or
                       frame.header.csi_late for frame in result.frames)
    return script.first_slot, events, expect, script.forced


def case_merge_full(tables):
    script = Script(first_slot=7, tables=tables, seed=33)
    lengths = tables.symbol_lengths

    # Eight frames of equal width in every symbol at Qm 8, as wide as the
    # link check admits: 8 D <= length - 64 with D = 1 + ceil(REs / 6)
    res = [0 if symbol == 2 else 6 * ((length - 64) // 8 - 1) for symbol, length in enumerate(lengths)]
    patch_tables(tables, [map_change(3, res)])
    script.setup()

    # Slot 1 carries data alone, slot 2 also ACK over reserved REs and both
    # CSI parts at the UCI limit. The blocks use the whole read budget.
    grants = []
    for index in (1, 2):
        uci = index == 2
        for handset in range(8):
            size = 1536 if uci else 0
            grants.append(fitted(make_grant(script.slot(index), handset, 80000, 8, 3, buffer=8 * index + handset,
                                            rate=256, harq=index, ack_mode=1 if uci else 0, g_ack=size,
                                            g_reserved=size, g_csi1=size, g_csi2=size), tables))
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    at = script.start(1) + 25000
    for grant in grants[8:]:
        for part, total in enumerate((grant.g_ack, grant.g_csi1, grant.g_csi2)):
            words = message(grant.handset, part, grant.slot, uci_symbols(script.random, total, grant.qm))
            at = script.ctl(words, at, exact=False) + 50
    events = script.finish(at=script.start(3) + 15000)

    def expect(result):
        assert all_sent(result, 16) and len(result.frames) == 16 * 13
        for symbol in range(SYMBOLS):
            frames = [frame for frame in result.frames if frame.symbol == symbol]
            assert not frames or sum(frame.beats for frame in frames) >= lengths[symbol] - 64 - 8
        assert not any(frame.header.ack_missing or frame.header.ack_late or frame.header.csi_missing or
                       frame.header.csi_late for frame in result.frames)
    return script.first_slot, events, expect, script.forced


def case_sdram_share(tables):
    script = Script(first_slot=2, tables=tables, seed=34)
    patch_tables(tables, [map_change(index, 3276) for index in range(8)])
    script.setup()

    # Every handset at full band in slots 1 to 4, so 4.26 Gb/s out and reads
    # of 20,282 words a slot. Handset 0 has 84 short blocks on graph 2, and
    # handsets 1 to 7 share one buffer of six blocks on graph 1.
    slots = range(1, 5)
    grants = []
    for rv, index in enumerate(slots):
        slot = script.slot(index)
        grants.append(make_grant(slot, 0, 316824, 8, 0, buffer=0, rate=200, rv=rv, harq=1))
        grants += [make_grant(slot, handset, 47448, 6, handset, buffer=1, rate=900, rv=rv, harq=1)
                   for handset in range(1, 8)]
    script.block(0, script.payload(grants[0].tbs))
    script.block(1, script.payload(grants[1].tbs))
    script.grants(grants)

    # Blocks of 366 words for buffers 2 to 5 at 900 Mb/s of block data, from
    # 100 us into slot 0 to 300 us into slot 4, each followed by a read of
    # its last eight words
    host = script.host
    words = proto.MAX_BLOCK_WORDS
    period = timing.ceil_div(words * 32 * 120, 900)
    per_buffer = BUFFER_WORDS // words
    at = script.start(0) + 12000
    number = 0
    while at < script.start(4) + 36000:
        buffer, offset = 2 + number // per_buffer, number % per_buffer * words
        frame = host.block_write(buffer, offset, [script.random.getrandbits(32) for _ in range(words)],
                                 restart=offset == 0)
        assert script.eth(frame, at=at) == at
        script.eth(host.mem_read(buffer_address(buffer, offset + words - 8), 8))
        at += period
        number += 1
    events = script.finish(at=script.start(5) + 15000)

    def expect(result):
        short, long = compute_params(grants[0], tables), compute_params(grants[1], tables)
        assert (short.bg2, short.blocks, short.zc, short.e_low, short.e_high) == (True, 84, 384, 4056, 4056)
        assert (long.bg2, long.blocks, long.e_low, long.e_high) == (False, 6, 42588, 42588)
        assert sum(timing.ceil_div(grant.tbs, 32) for grant in grants[:8]) == 20282 <= READ_BUDGET_RESET
        assert period == 1562 and number == 170
        assert all_sent(result, 8 * len(slots)) and len(result.frames) == 8 * 13 * len(slots)
        for index in slots:
            frames = [frame for frame in result.frames if frame.slot == script.slot(index)]
            assert sum(frame.header.bits for frame in frames) == 2129400
            lane = [frame for frame in frames if frame.handset in (0, 4)]
            assert {frame.header.bits for frame in lane if frame.handset == 0} == {26208}
            assert sum(frame.header.bits for frame in lane) == 13 * 45864
        assert not any(frame.header.underrun for frame in result.frames)
    return script.first_slot, events, expect, script.forced


def cut_selection(tables):
    words = dict(tables.words)
    words[BG_SELECT] = [word & 0x7FFFF for word in words[BG_SELECT]]
    return Tables.from_words(words)


def case_select_tbs(tables):
    script = Script(first_slot=2, tables=tables, seed=23)
    select = list(tables.words[BG_SELECT])
    select[0:5] = [(1 << 19) + 1000, (1 << 19) + 1000, 0, 0, (1 << 19) + 2000]
    patch_tables(tables, [(BG_SELECT, 0, select), map_change(3, 300)])
    script.setup()

    # Every block below tbs_small and crc_threshold, which need bit 19
    slot = script.slot(1)
    grants = [make_grant(slot, handset, tbs, 8, 3, buffer=handset)
              for handset, tbs in enumerate((800, 1600, 6000, 24008))]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        params = [compute_params(grant, tables) for grant in grants]
        assert all(item.bg2 and item.l_tb == 16 for item in params)
        cut = cut_selection(tables)
        assert [compute_params(grant, cut).bg2 for grant in grants[1:3]] == [False, False]
        assert all_sent(result, 4) and len(result.frames) == 4 * 13
    return script.first_slot, events, expect, script.forced


def case_select_kb(tables):
    script = Script(first_slot=2, tables=tables, seed=24)
    select = list(tables.words[BG_SELECT])
    select[3] = 1023
    select[5:8] = [(1 << 31) + 300, (1 << 31) + 200, (1 << 31) + 100]
    patch_tables(tables, [(BG_SELECT, 0, select), map_change(3, 300)])
    script.setup()

    # Every block on graph 2 with Kb = 6, below kb_8
    slot = script.slot(1)
    grants = [make_grant(slot, handset, tbs, 2, 3, buffer=handset)
              for handset, tbs in enumerate((64, 400, 1200, 2000))]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    events = script.finish(at=script.start(2) + 15000)

    def expect(result):
        params = [compute_params(grant, tables) for grant in grants]
        assert all(item.bg2 and item.kb == 6 for item in params)
        assert compute_params(grants[1], cut_selection(tables)).kb != 6
        assert all_sent(result, 4) and len(result.frames) == 4 * 13
    return script.first_slot, events, expect, script.forced


def other_tables(tables, seed):
    # Other shifts on the same graphs, other CRC polynomials and start fractions
    rng = random.Random(seed)
    words = {table_id: list(values) for table_id, values in tables.words.items()}
    for bg2, shape in GRAPH_SHAPES.items():
        shifts = generate_shifts(rng, shape, tables.graph(bg2).positions)
        words[shape.shift_id] = [value for shift_set in shifts for value in shift_set]
    words[CRC] = generate_crc(rng)
    words[RV_START] = generate_rv_start(rng)
    other = Tables.from_words(words)
    check_tables(other)
    return other


def case_table_load(tables):
    script = Script(first_slot=2, tables=tables, seed=25)
    script.setup()

    # Lane 0 codes slot 2 for most of the slot
    slot = script.slot(2)
    grants = [fitted(make_grant(slot, 0, 96000, 8, 0, buffer=0, rate=700, rv=2), tables),
              fitted(make_grant(slot, 4, 126000, 8, 0, buffer=1, rate=800, rv=3), tables)]
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)

    # Set B written after slot 2 is admitted and loaded 40 us into it
    other = other_tables(tables, 26)
    changed = [table_id for table_id in TABLE_WORDS if other.words[table_id] != tables.words[table_id]]
    script.tables_write(at=script.start(1) + 25000, tables=other, table_ids=changed)
    script.eth(script.host.table_load(), at=script.start(2) + 4800)
    events = script.finish(at=script.start(3) + 45000)

    def expect(result):
        # Only the start of each circular buffer moves between the sets
        assert len(changed) == 4
        for grant in grants:
            params, moved = compute_params(grant, tables), compute_params(grant, other)
            assert params.k0 != moved.k0 and dataclasses.replace(moved, k0=params.k0) == params
        assert [compute_params(grant, tables).blocks for grant in grants] == [12, 15]
        assert [message.argument for message in replies_of(result, proto.TABLE_LOAD)] == [proto.OK]
        assert all_sent(result, 2) and len(result.frames) == 2 * 13
    return script.first_slot, events, expect, script.forced

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

CASES = {
    "smoke":        case_smoke,
    "drop":         case_drop,
    "budget":       case_budget,
    "uci":          case_uci,
    "lowqm":        case_lowqm,
    "resume":       case_resume,
    "long":         case_long,
    "lifting":      case_lifting,
    "short_blocks": case_short_blocks,
    "merge_narrow": case_merge_narrow,
    "merge_uci":    case_merge_uci,
    "merge_ptrs":   case_merge_ptrs,
    "merge_drain":  case_merge_drain,
    "merge_uci_qm": case_merge_uci_qm,
    "merge_uci_reserved": case_merge_uci_reserved,
    "merge_full":   case_merge_full,
    "select_tbs":   case_select_tbs,
    "select_kb":    case_select_kb,
    "table_load":   case_table_load,
    "ctl_reset_slot": case_ctl_reset_slot,
    "part3":        case_part3,
    "hold_reset":   case_hold_reset,
    "sdram_share":  case_sdram_share,
    "rate_above_one": case_rate_above_one,
    "uci_early":    case_uci_early,
}


def build_case(name):
    tables = generate_tables(TABLE_SEED)
    first_slot, events, expect, forced = CASES[name](tables)
    result = check_robust(events, first_slot, forced_underruns=forced)
    expect(result)
    return tables, first_slot, events, result, forced


def main():
    parser = argparse.ArgumentParser(description="Write system test cases from the reference model.")
    parser.add_argument("--all", action="store_true", help="every case, the large ones included")
    parser.add_argument("--case", action="append", choices=sorted(CASES), default=[])
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent)
    arguments = parser.parse_args()

    names = list(arguments.case) or list(SMALL_CASES)
    if arguments.all:
        names = list(SMALL_CASES) + list(LARGE_CASES)
    for name in names:
        tables, first_slot, events, result, forced = build_case(name)
        write_case(arguments.out / name, name, first_slot, tables, events, result, timing.LATENCY_NOMINAL,
                   forced)
        print(f"{name}: {len(events)} events, {len(result.frames)} frames, {len(result.records)} records, "
              f"{len(result.replies)} replies, {len(result.status_frames)} status frames")


if __name__ == "__main__":
    main()
