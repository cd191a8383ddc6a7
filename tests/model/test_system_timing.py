#------------------------------------------------------------------------------
# test_system_timing.py : frame schedule, link admission and cut-off rule
#------------------------------------------------------------------------------

import pytest

from model import timing
from model.system import StoreEntry, place
from model.tables import nominal_symbol_lengths

LENGTHS = nominal_symbol_lengths()

#------------------------------------------------------------------------------
# Schedule
#------------------------------------------------------------------------------

def test_symbol_starts():
    starts = timing.symbol_starts(LENGTHS)
    assert starts[0] == 0 and starts[1] == 4344
    assert all(starts[s + 1] - starts[s] == LENGTHS[s] for s in range(13))
    assert starts[13] + LENGTHS[13] == timing.SLOT_CYCLES


@pytest.mark.parametrize("bits, allocated, beats", [
    (1, 1, 2), (48, 12, 2), (49, 12, 3), (48, 13, 3), (26208, 3276, 547), (3276, 3276, 274),
    (6552, 3276, 274), (13104, 3276, 274), (13152, 3288, 275), (19656, 3276, 411), (1638, 3276, 274),
    (9828, 3276, 274), (40, 13, 3)])
def test_frame_beats(bits, allocated, beats):
    assert timing.frame_beats(bits, allocated) == beats


def test_first_header_at_t_plus_32_and_frames_back_to_back():
    res = {handset: [0, 0, 100, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 7] for handset in (1, 4, 6)}
    qm = {1: 8, 4: 1, 6: 2}
    frames = timing.schedule_slot(LENGTHS, res, qm)
    starts = timing.symbol_starts(LENGTHS)
    assert [(frame.symbol, frame.handset) for frame in frames] == [
        (2, 1), (2, 4), (2, 6), (13, 1), (13, 4), (13, 6)]
    assert frames[0].cycle == starts[2] + 32
    assert frames[1].cycle == frames[0].cycle + timing.frame_beats(800, 100)
    assert frames[2].cycle == frames[1].cycle + timing.frame_beats(100, 100)
    assert frames[3].cycle == starts[13] + 32
    assert frames[0].cutoff_cycle == frames[0].cycle - 960 and frames[0].merge_cycle == frames[0].cycle - 48
    assert frames[0].cycle != starts[2]


def test_link_admission_at_symbol_length_less_32():
    length = LENGTHS[5]
    budget = length - 64

    def frames_of(beats):
        return [timing.FrameTime(0, 5, 1, 1, beats, 0)]

    assert timing.link_overruns(LENGTHS, frames_of(budget)) == []
    assert timing.link_overruns(LENGTHS, frames_of(budget + 1)) == [5]

    # Eight handsets at full band and Qm = 8 do not fit a symbol, four do
    full = {handset: [3276] * 14 for handset in range(8)}
    assert timing.link_overruns(LENGTHS, timing.schedule_slot(LENGTHS, full, dict.fromkeys(full, 8)))
    half = {handset: full[handset] for handset in range(4)}
    assert not timing.link_overruns(LENGTHS, timing.schedule_slot(LENGTHS, half, dict.fromkeys(half, 8)))

#------------------------------------------------------------------------------
# Cut-off rule
#------------------------------------------------------------------------------

def test_cutoff_tick_rounds_down():
    frame = timing.FrameTime(0, 0, 1, 1, 2, 32)
    assert timing.cutoff_tick(0, frame) == (32 - 960) // 4
    frame.cycle = 4376
    assert timing.cutoff_tick(60000, frame) == 15854
    frame.cycle = 4379
    assert timing.cutoff_tick(60000, frame) == 15854
    frame.cycle = 4380
    assert timing.cutoff_tick(60000, frame) == 15855


def entries(*ticks):
    return [StoreEntry(tick, 4 * tick + 150, [index] * 4) for index, tick in enumerate(ticks)]


@pytest.mark.parametrize("offset, placed, late", [(-10, True, False), (0, True, False), (1, True, True),
                                                  (2, False, True), (50, False, True)])
def test_cutoff_tick_rule(offset, placed, late):
    cutoff = 1000
    decision = place(entries(cutoff + offset), cutoff, merge_time=4 * cutoff + 912)
    assert (decision.placed, decision.late) == (placed, late)


def test_message_after_the_merge_is_not_seen():
    decision = place(entries(1300), 1000, merge_time=4 * 1000 + 912)
    assert (decision.placed, decision.late) == (False, False)


def test_later_message_replaces_only_where_it_meets_the_cutoff():
    first, second = entries(900, 1100)
    early_frame = place([first, second], 1000, merge_time=4 * 1000 + 912)
    late_frame = place([first, second], 2000, merge_time=4 * 2000 + 912)
    assert early_frame.placed and early_frame.symbols == first.symbols and not early_frame.late
    assert late_frame.placed and late_frame.symbols == second.symbols


def test_bad_message_leaves_the_part_not_valid():
    good, = entries(900)
    bad = StoreEntry(950, 4 * 950 + 150, None)
    assert not place([good, bad], 1000, merge_time=4 * 1000 + 912).placed
    assert place([good, bad], 940, merge_time=4 * 940 + 912).placed


def test_full_load_with_ptrs_is_admitted():
    # Eight handsets at Qm 8 on 3,276 REs with PTRS period 4 carry 157,248 bits
    # a symbol, above the 142,900 of 4 Gb/s, in frames whose bits set D
    res = {handset: [2457] * 14 for handset in range(8)}
    allocated = {handset: [3276] * 14 for handset in range(8)}
    frames = timing.schedule_slot(LENGTHS, res, dict.fromkeys(res, 8), allocated)
    assert {frame.beats for frame in frames} == {411}
    assert sum(frame.bits for frame in frames if frame.symbol == 1) == 157248
    assert timing.link_overruns(LENGTHS, frames) == []
    assert timing.link_overruns([8 * 411 + 63] * 14, frames) == list(range(14))

    # PTRS period 2 at Qm 1 sets D by the class words alone
    res = {handset: [1638] * 14 for handset in range(8)}
    frames = timing.schedule_slot(LENGTHS, res, dict.fromkeys(res, 1), allocated)
    assert {frame.beats for frame in frames} == {274}
    assert timing.link_overruns(LENGTHS, frames) == []
