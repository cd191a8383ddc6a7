#------------------------------------------------------------------------------
# test_spec_timing.py : frame schedule, cut-off ticks, placement and admission
#------------------------------------------------------------------------------

import copy
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from model import timing
from model.params import Grant
from model.system import StoreEntry, place, simulate
from model.tables import MAPS, SYMBOL_TIME, Tables, check_tables, generate_tables
from test_spec_classes import NONE, available_sets, map_words_of, outcome, reference_classes
from test_spec_crc import reference_message
from test_spec_merge import PART_ACK, reference_merge, reference_scramble
from test_spec_params import reference_params
from test_spec_protocol import GRANT, REG_WRITE, Stimulus
from test_spec_ratematch import reference_slot_bits
from test_spec_records import reference_header_beat

SLOT_CYCLES = 60000

#------------------------------------------------------------------------------
# Reference
#------------------------------------------------------------------------------

def symbol_starts(lengths):
    return [sum(lengths[:symbol]) for symbol in range(14)]


def frame_beats(bits, allocated):
    return 1 + max(-(-bits // 48), -(-allocated // 12))


def reference_schedule(lengths, res_by_handset, qm_by_handset, allocated_by_handset):
    frames = []
    for symbol, start in enumerate(symbol_starts(lengths)):
        cycle = start + 32
        for handset in range(8):
            if handset not in res_by_handset or res_by_handset[handset][symbol] == 0:
                continue
            res = res_by_handset[handset][symbol]
            bits = qm_by_handset[handset] * res
            beats = frame_beats(bits, allocated_by_handset[handset][symbol])
            frames.append(dict(handset=handset, symbol=symbol, res=res, bits=bits, beats=beats, cycle=cycle))
            cycle += beats
    return frames


def reference_cutoff_tick(slot_begin, cycle):
    return (slot_begin + cycle - 960) // 4


def reference_overruns(lengths, frames):
    used = [32] * 14
    for frame in frames:
        used[frame["symbol"]] += frame["beats"]
    return [symbol for symbol in range(14) if used[symbol] > lengths[symbol] - 32]


def reference_place(entries, cutoff, merge_time):
    # Entries in arrival order as (stamp, arrival, good)
    held = [entry for entry in entries if entry[1] <= merge_time]
    deciding = [entry for entry in held if entry[0] <= cutoff + 1]
    if deciding and deciding[-1][2]:
        return True, deciding[-1][0] == cutoff + 1
    return False, any(good and stamp > cutoff + 1 for stamp, _, good in held)

#------------------------------------------------------------------------------
# Symbol starts and frame schedule
#------------------------------------------------------------------------------

def random_lengths(rng):
    lengths = [4096] * 14
    left = 60000 - sum(lengths)
    while left:
        symbol = rng.randrange(14)
        step = min(left, 4608 - lengths[symbol], rng.randint(1, 200))
        lengths[symbol] += step
        left -= step
    return lengths


def test_symbol_starts():
    rng = random.Random(41)
    cases = [generate_tables(1).words[SYMBOL_TIME]] + [random_lengths(rng) for _ in range(20)]
    for lengths in cases:
        assert timing.symbol_starts(lengths) == symbol_starts(lengths)


def check_schedule(lengths, res_by_handset, qm_by_handset, allocated_by_handset, frames):
    expected = reference_schedule(lengths, res_by_handset, qm_by_handset, allocated_by_handset)
    found = [dict(handset=frame.handset, symbol=frame.symbol, res=frame.res, bits=frame.bits,
                  beats=frame.beats, cycle=frame.cycle) for frame in frames]
    assert len(found) == len(expected), f"{len(found)} frames, expected {len(expected)}"
    for frame, want in zip(found, expected):
        assert frame == want, f"frame {frame}, expected {want}"


def ptrs_count(allocated, period, offset):
    return sum(1 for re in range(allocated) if period and re % period == offset)


def random_allocation(rng):
    res, qms, allocated = {}, {}, {}
    for handset in rng.sample(range(8), rng.randint(1, 8)):
        allocated[handset] = [rng.choice((0, rng.randint(1, 3276), rng.randint(1, 30), 3276)) for _ in range(14)]
        res[handset] = []
        for count in allocated[handset]:
            period = rng.choice((0, 0, 1, 2, 3, 4, rng.randint(1, 63)))
            res[handset].append(count - ptrs_count(count, period, rng.randrange(period) if period else 0))
        qms[handset] = rng.choice((1, 2, 4, 6, 8))
    return res, qms, allocated


def test_schedule_matches_on_random_allocations():
    rng = random.Random(42)
    for _ in range(300):
        lengths = random_lengths(rng)
        res, qms, allocated = random_allocation(rng)
        check_schedule(lengths, res, qms, allocated, timing.schedule_slot(lengths, res, qms, allocated))


def test_schedule_check_detects_a_frame_one_cycle_late():
    rng = random.Random(43)
    lengths = random_lengths(rng)
    res, qms, allocated = random_allocation(rng)
    frames = timing.schedule_slot(lengths, res, qms, allocated)
    frames[-1].cycle += 1
    with pytest.raises(AssertionError):
        check_schedule(lengths, res, qms, allocated, frames)


def test_schedule_check_detects_beats_rounded_down():
    lengths = generate_tables(1).words[SYMBOL_TIME]
    res, qms = {0: [13] * 14}, {0: 1}
    frames = timing.schedule_slot(lengths, res, qms)
    for frame in frames:
        frame.beats = 1 + max(frame.bits // 48, frame.res // 12)
    with pytest.raises(AssertionError):
        check_schedule(lengths, res, qms, res, frames)


def test_schedule_check_detects_ptrs_left_out():
    # 3,276 REs with PTRS period 2 at Qm 1 take 273 class words
    lengths = generate_tables(1).words[SYMBOL_TIME]
    res, qms, allocated = {0: [1638] * 14}, {0: 1}, {0: [3276] * 14}
    assert reference_schedule(lengths, res, qms, allocated)[0]["beats"] == 274
    with pytest.raises(AssertionError):
        check_schedule(lengths, res, qms, allocated, timing.schedule_slot(lengths, res, qms))

#------------------------------------------------------------------------------
# Cut-off ticks
#------------------------------------------------------------------------------

def check_cutoff(slot_begin, frame, tick):
    expected = reference_cutoff_tick(slot_begin, frame.cycle)
    assert tick == expected, f"header at {slot_begin} + {frame.cycle}: cut-off tick {tick}, expected {expected}"


def test_cutoff_ticks():
    rng = random.Random(44)
    for _ in range(100):
        lengths = random_lengths(rng)
        res, qms, allocated = random_allocation(rng)
        for frame in timing.schedule_slot(lengths, res, qms, allocated):
            slot_begin = SLOT_CYCLES * rng.randint(-3, 1000)
            check_cutoff(slot_begin, frame, timing.cutoff_tick(slot_begin, frame))
            assert frame.cutoff_cycle == frame.cycle - 960


def test_cutoff_check_detects_rounding_up():
    frames = timing.schedule_slot(generate_tables(1).words[SYMBOL_TIME], {0: [1] * 14}, {0: 1})
    frame = next(frame for frame in frames if frame.cycle % 4)
    slot_begin = SLOT_CYCLES * 5
    with pytest.raises(AssertionError):
        check_cutoff(slot_begin, frame, -(-(slot_begin + frame.cycle - 960) // 4))

#------------------------------------------------------------------------------
# Placement at the cut-off
#------------------------------------------------------------------------------

def model_place(entries, cutoff, merge_time):
    stored = [StoreEntry(stamp, arrival, [1, 0] if good else None) for stamp, arrival, good in entries]
    return place(stored, cutoff, merge_time)


def check_place(entries, cutoff, merge_time, decision):
    expected = reference_place(entries, cutoff, merge_time)
    assert (decision.placed, decision.late) == expected, \
        f"{entries} at cut-off {cutoff}: placed, late = {decision.placed, decision.late}, expected {expected}"


@pytest.mark.parametrize("offset, expected", [(-100, (True, False)), (0, (True, False)), (1, (True, True)),
                                              (2, (False, True)), (50, (False, True))])
def test_single_message_at_the_cutoff(offset, expected):
    cutoff, merge_time = 10000, 4 * 10000 + 912
    entries = [(cutoff + offset, 4 * (cutoff + offset) + 150, True)]
    assert reference_place(entries, cutoff, merge_time) == expected
    check_place(entries, cutoff, merge_time, model_place(entries, cutoff, merge_time))


def test_placement_on_random_message_histories():
    rng = random.Random(45)
    for _ in range(2000):
        cutoff = rng.randint(0, 100000)
        merge_time = 4 * cutoff + 912
        entries = []
        arrival = 4 * cutoff - rng.randint(0, 8000)
        for _ in range(rng.randint(0, 4)):
            stamp = cutoff + rng.choice((-300, -1, 0, 1, 2, 3, 100))
            arrival = max(arrival + rng.randint(1, 500), 4 * stamp + 50)
            entries.append((stamp, arrival, rng.random() < 0.8))
        check_place(entries, cutoff, merge_time, model_place(entries, cutoff, merge_time))


def test_place_check_detects_a_missing_late_flag():
    entries = [(101, 600, True)]
    decision = model_place(entries, 100, 1000)
    decision.late = False
    with pytest.raises(AssertionError):
        check_place(entries, 100, 1000, decision)

#------------------------------------------------------------------------------
# Link admission
#------------------------------------------------------------------------------

def check_overruns(lengths, frames, overruns):
    expected = reference_overruns(lengths, [dict(symbol=frame.symbol, beats=frame.beats) for frame in frames])
    assert overruns == expected, f"overrun symbols {overruns}, expected {expected}"


def boundary_allocation(lengths, symbol, extra):
    # Eight handsets at Qm = 8, where D = 1 + ceil(n / 6), filling the symbol's budget plus extra
    budget = lengths[symbol] - 64 + extra
    beats = [budget // 8] * 7 + [budget - 7 * (budget // 8)]
    res = {handset: [0] * 14 for handset in range(8)}
    for handset, count in enumerate(beats):
        res[handset][symbol] = 6 * (count - 1)
    return res, {handset: 8 for handset in range(8)}


def test_link_overruns_at_the_boundary():
    rng = random.Random(46)
    for lengths in [generate_tables(1).words[SYMBOL_TIME]] + [random_lengths(rng) for _ in range(10)]:
        for symbol in (0, 1, 7, 13):
            for extra in (-1, 0, 1, 2):
                res, qms = boundary_allocation(lengths, symbol, extra)
                frames = timing.schedule_slot(lengths, res, qms)
                assert sum(frame.beats for frame in frames) == lengths[symbol] - 64 + extra
                overruns = timing.link_overruns(lengths, frames)
                check_overruns(lengths, frames, overruns)
                assert (overruns == [symbol]) == (extra > 0)


def test_overrun_check_detects_a_budget_shifted_by_one():
    lengths = generate_tables(1).words[SYMBOL_TIME]
    res, qms = boundary_allocation(lengths, 3, 0)
    frames = timing.schedule_slot(lengths, res, qms)
    with pytest.raises(AssertionError):
        check_overruns(lengths, frames, [3])

#------------------------------------------------------------------------------
# Whole slots on the event queue
#------------------------------------------------------------------------------

FIRST_SLOT  = 7
NARROW_MAP  = 2
EXACT_MAPS  = (61, 62)
OVER_MAP    = 63
ACK_OFFSETS = {1: 0, 2: 1, 3: 2}
READ_BUDGET = 64


def link_tables():
    # Maps with REs in symbol 1 only, where seven frames of one map and one of the next fill the
    # link budget exactly and the third map adds one beat
    tables = generate_tables(6)
    words = copy.deepcopy(tables.words)
    budget = words[SYMBOL_TIME][1] - 64
    beats_a = budget // 8
    beats_b = budget - 7 * beats_a
    sizes = {61: 6 * (beats_a - 1), 62: 6 * (beats_b - 1), 63: 6 * (beats_b - 1) + 1}
    for index, size in sizes.items():
        assert size <= 3276
        words[MAPS][16 * index:16 * index + 16] = [1, 0, size] + [0] * 13
    changed = Tables.from_words(words)
    check_tables(changed)
    return changed


def slot_grants(tables):
    grants = {}
    for index in ACK_OFFSETS:
        grants[index] = [
            Grant(slot=FIRST_SLOT + index, handset=0, harq=index, qm_code=1, buffer=10 + index, tbs=256,
                  rate=300, map=NARROW_MAP, ack_mode=2, g_ack=8, c_init=0x1357 + index),
            Grant(slot=FIRST_SLOT + index, handset=5, harq=index, qm_code=3, buffer=20 + index, tbs=1208,
                  rate=600, rv=index, map=NARROW_MAP, c_init=0x2468 + index),
        ]
    grants[4] = [Grant(slot=FIRST_SLOT + 4, handset=handset, qm_code=4, buffer=40 + handset, tbs=256, rate=500,
                       map=EXACT_MAPS[handset == 7], c_init=handset) for handset in range(8)]
    grants[5] = [Grant(slot=FIRST_SLOT + 5, handset=handset, qm_code=4, buffer=50 + handset, tbs=256, rate=500,
                       map=OVER_MAP if handset == 7 else EXACT_MAPS[0], c_init=handset) for handset in range(8)]
    grants[5][7].tbs = 264

    # Slot 6 is one word over the read budget, and slot 7 fits it only without its refused grants
    grants[6] = [Grant(slot=FIRST_SLOT + 6, handset=0, harq=10, qm_code=1, buffer=60, tbs=1024, rate=500,
                       map=NARROW_MAP),
                 Grant(slot=FIRST_SLOT + 6, handset=1, harq=10, qm_code=1, buffer=61, tbs=1056, rate=500,
                       map=NARROW_MAP)]
    unsegmented = next(tbs for tbs in range(300000, 319785, 8)
                       if outcome(lambda: reference_params(tables, Grant(qm_code=1, tbs=tbs, rate=900, map=NARROW_MAP)))
                       == ("refused", 1))
    capacity = sum(len(members) for members in available_sets(map_words_of(tables, NARROW_MAP)))
    assert 2 * (capacity + 1) <= 4608
    grants[7] = [Grant(slot=FIRST_SLOT + 7, handset=0, harq=11, qm_code=1, buffer=70, tbs=512, rate=500,
                       map=NARROW_MAP),
                 Grant(slot=FIRST_SLOT + 7, handset=1, harq=11, qm_code=1, buffer=71, tbs=512, rate=500,
                       map=NARROW_MAP),
                 Grant(slot=FIRST_SLOT + 7, handset=2, harq=11, qm_code=1, buffer=72, tbs=unsegmented, rate=900,
                       map=NARROW_MAP),
                 Grant(slot=FIRST_SLOT + 7, handset=3, harq=11, qm_code=1, buffer=73, tbs=256, rate=500,
                       map=NARROW_MAP, g_csi1=2 * (capacity + 1)),
                 Grant(slot=FIRST_SLOT + 7, handset=5, harq=3, qm_code=3, buffer=75, tbs=256, rate=600,
                       map=NARROW_MAP)]
    return grants


def expected_schedule(tables, grants):
    res, qms, allocated = {}, {}, {}
    for grant in grants:
        rows = reference_classes(map_words_of(tables, grant.map), grant.qm, grant.ack_mode, grant.g_ack,
                                 grant.g_reserved, grant.g_csi1, grant.g_csi2)
        res[grant.handset] = [sum(code != NONE for code in row) for row in rows]
        allocated[grant.handset] = [len(row) for row in rows]
        qms[grant.handset] = grant.qm
    return reference_schedule(tables.words[SYMBOL_TIME], res, qms, allocated)


def ack_frame_symbol(tables, grant):
    rows = reference_classes(map_words_of(tables, grant.map), grant.qm, 2, grant.g_ack, 0, 0, 0)
    return next(symbol for symbol, row in enumerate(rows) if 2 in row)


@pytest.fixture(scope="module")
def slot_run():
    tables = link_tables()
    grants = slot_grants(tables)
    rng = random.Random(47)
    blocks = {grant.buffer: bytes(rng.getrandbits(8) for _ in range(grant.tbs // 8))
              for index in grants for grant in grants[index]}

    stimulus = Stimulus(FIRST_SLOT)
    stimulus.eth(REG_WRITE, 2, 0, [0x0002, 1, 0x0008, READ_BUDGET])
    stimulus.tables(tables)
    for buffer, data in blocks.items():
        stimulus.block(buffer, data, tag=1)
    flat = [grant.to_words() for index in sorted(grants) for grant in grants[index]]
    for start in range(0, len(flat), 32):
        chunk = flat[start:start + 32]
        stimulus.eth(GRANT, len(chunk), 0, [word for grant in chunk for word in grant])
    assert stimulus.cursor < -60000
    stimulus.other("ref_back", -56000)

    # ACK messages stamped at the cut-off tick, one tick after and two after
    messages = {}
    for index, offset in ACK_OFFSETS.items():
        grant = grants[index][0]
        symbol = ack_frame_symbol(tables, grant)
        frame = next(frame for frame in expected_schedule(tables, grants[index])
                     if frame["symbol"] == symbol and frame["handset"] == 0)
        tick = reference_cutoff_tick(SLOT_CYCLES * index, frame["cycle"]) + offset
        symbols = [rng.randrange(4) for _ in range(grant.g_ack)]
        messages[index] = (symbol, symbols)
        words = reference_message(0, PART_ACK, grant.harq, grant.slot, symbols)
        stimulus.other("ctl", 4 * tick + 2, words)

    result = simulate(stimulus.finish(SLOT_CYCLES * 8 + 20000), FIRST_SLOT)
    return tables, grants, blocks, messages, result


def expected_frames(tables, grants, blocks, messages, index):
    frames = {}
    for grant in grants[index]:
        values = reference_params(tables, grant)
        data_bits = reference_slot_bits(tables, grant, blocks[grant.buffer], values)
        rows = reference_classes(map_words_of(tables, grant.map), grant.qm, grant.ack_mode, grant.g_ack,
                                 grant.g_reserved, grant.g_csi1, grant.g_csi2)
        placed, flags = {}, {}
        ack = None
        if grant.ack_mode == 2:
            symbol, ack = messages[index]
            offset = ACK_OFFSETS[index]
            placed[(symbol, PART_ACK)] = offset <= 1
            flags[symbol] = {0: set(), 1: {"ack_late"}, 2: {"ack_missing", "ack_late"}}[offset]
        merged = reference_merge(rows, grant.qm, data_bits, {PART_ACK: ack, 1: None, 2: None}, grant.ack_mode,
                                 grant.g_ack, placed)
        bits = reference_scramble([symbol for frame in merged for symbol in frame], grant.c_init)
        position = 0
        for symbol, frame in enumerate(merged):
            if frame:
                frames[(grant.handset, symbol)] = dict(
                    payload=bits[position:position + len(frame)],
                    header=reference_header_beat(symbol, grant.handset, grant.slot, len(frame), grant.qm_code,
                                                 flags.get(symbol, ())))
                position += len(frame)
    for frame in expected_schedule(tables, grants[index]):
        frames[(frame["handset"], frame["symbol"])]["cycle"] = frame["cycle"]
    return frames


def check_slot_frames(expected, found):
    assert sorted(found) == sorted(expected), f"frames {sorted(found)}, expected {sorted(expected)}"
    for key, frame in expected.items():
        assert found[key]["cycle"] == frame["cycle"], f"frame {key} at cycle {found[key]['cycle']}, expected {frame['cycle']}"
        assert found[key]["header"] == frame["header"], \
            f"frame {key} header {found[key]['header']:012x}, expected {frame['header']:012x}"
        assert list(found[key]["payload"]) == frame["payload"], f"frame {key} payload differs"


def found_frames(result, index):
    return {(frame.handset, frame.symbol): dict(cycle=frame.cycle, header=frame.header_beat, payload=frame.payload)
            for frame in result.frames if frame.index == index}


@pytest.mark.parametrize("index", [1, 2, 3, 4])
def test_frames_of_admitted_slots(slot_run, index):
    tables, grants, blocks, messages, result = slot_run
    check_slot_frames(expected_frames(tables, grants, blocks, messages, index), found_frames(result, index))


def test_frame_check_detects_a_flipped_payload_bit(slot_run):
    tables, grants, blocks, messages, result = slot_run
    found = found_frames(result, 2)
    key = min(found)
    found[key]["payload"] = [bit ^ (position == 5) for position, bit in enumerate(found[key]["payload"])]
    with pytest.raises(AssertionError):
        check_slot_frames(expected_frames(tables, grants, blocks, messages, 2), found)


def test_frame_check_detects_a_cleared_late_flag(slot_run):
    tables, grants, blocks, messages, result = slot_run
    found = found_frames(result, 2)
    symbol = messages[2][0]
    found[(0, symbol)]["header"] = reference_header_beat(symbol, 0, FIRST_SLOT + 2, 8, 1)
    with pytest.raises(AssertionError):
        check_slot_frames(expected_frames(tables, grants, blocks, messages, 2), found)


def record_of(result, slot, handset):
    found = [record for record in result.records if (record.slot, record.handset) == (slot, handset)]
    assert len(found) == 1, f"{len(found)} records for slot {slot} handset {handset}"
    return found[0]


def check_ack_record(record, flags, late, missing):
    assert record.flags == {"sent"} | flags
    assert (record.epoch, record.training, record.reason) == (1, 0xF, 0)
    assert (record.late_symbols, record.missing_symbols, record.frames) == (late, missing, 13)


@pytest.mark.parametrize("index, flags, late, missing", [
    (1, set(), 0, 0),
    (2, {"ack_late"}, 8, 0),
    (3, {"ack_late", "ack_missing"}, 8, 8),
])
def test_records_of_the_ack_cutoff_slots(slot_run, index, flags, late, missing):
    tables, grants, blocks, messages, result = slot_run
    assert len(expected_frames(tables, grants, blocks, messages, index)) == 2 * 13
    check_ack_record(record_of(result, FIRST_SLOT + index, 0), flags, late, missing)
    assert record_of(result, FIRST_SLOT + index, 5).flags == {"sent"}


def test_record_check_detects_a_late_count_of_zero(slot_run):
    tables, grants, blocks, messages, result = slot_run
    with pytest.raises(AssertionError):
        check_ack_record(record_of(result, FIRST_SLOT + 2, 0), {"ack_late"}, 0, 0)


def test_slot_at_the_link_budget_is_admitted_and_one_beat_more_is_refused(slot_run):
    tables, grants, blocks, messages, result = slot_run
    exact = expected_schedule(tables, grants[4])
    over = expected_schedule(tables, grants[5])
    lengths = tables.words[SYMBOL_TIME]
    assert reference_overruns(lengths, exact) == [] and reference_overruns(lengths, over) == [1]
    assert exact[-1]["cycle"] + exact[-1]["beats"] == symbol_starts(lengths)[2] - 32
    for handset in range(8):
        assert record_of(result, FIRST_SLOT + 4, handset).flags == {"sent"}
        refused = record_of(result, FIRST_SLOT + 5, handset)
        assert (refused.flags, refused.reason) == ({"refused"}, 3)
    assert not [frame for frame in result.frames if frame.index == 5]


def read_words(grants):
    return sum(-(-grant.tbs // 32) for grant in grants)


def expected_reasons(tables, grants, budget):
    own = {grant.handset: outcome(lambda: reference_params(tables, grant)) for grant in grants}
    kept = [grant for grant in grants if not isinstance(own[grant.handset], tuple)]
    if reference_overruns(tables.words[SYMBOL_TIME], expected_schedule(tables, kept)):
        slot_reason = 3
    elif read_words(kept) > budget:
        slot_reason = 4
    else:
        slot_reason = 0
    return {grant.handset: own[grant.handset][1] if isinstance(own[grant.handset], tuple) else slot_reason
            for grant in grants}


def check_admission(tables, grants, result, budget):
    for index in sorted(grants):
        expected = expected_reasons(tables, grants[index], budget)
        records = [record for record in result.records if record.slot == FIRST_SLOT + index]
        found = {record.handset: record.reason for record in records}
        assert found == expected, f"slot index {index}: reasons {found}, expected {expected}"
        refused = [record.handset for record in records if record.flags & {"refused"}]
        assert refused == sorted(handset for handset, reason in expected.items() if reason)
        sent = [record.handset for record in records if "sent" in record.flags]
        assert sent == sorted(handset for handset, reason in expected.items() if not reason)


def test_admission_of_every_slot(slot_run):
    tables, grants, blocks, messages, result = slot_run
    check_admission(tables, grants, result, READ_BUDGET)

    # Cases that the slots are built to hold
    assert read_words(grants[4]) == READ_BUDGET and read_words(grants[6]) == READ_BUDGET + 1
    assert read_words(grants[5]) > READ_BUDGET
    admitted = [grants[7][index] for index in (0, 1, 4)]
    assert read_words(admitted) <= READ_BUDGET < read_words(grants[7])
    assert set(expected_reasons(tables, grants[7], READ_BUDGET).values()) == {0, 1, 2}
    assert record_of(result, FIRST_SLOT + 7, 5).flags == {"sent", "harq_mismatch"}


def test_admission_check_detects_a_budget_one_word_lower(slot_run):
    tables, grants, blocks, messages, result = slot_run
    with pytest.raises(AssertionError):
        check_admission(tables, grants, result, READ_BUDGET - 1)
