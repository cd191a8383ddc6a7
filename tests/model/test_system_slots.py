#------------------------------------------------------------------------------
# test_system_slots.py : admission, frames, UCI placement and resume
#------------------------------------------------------------------------------

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

from gen_cases import Script, at_tick, frame_cutoffs, make_grant, message, record_for, replies_of
from model import olink, timing
from model import protocol as proto
from model.hostside import CONTROL, CTL_DROPPED, CTL_MESSAGES, LANE_HOLD, OUTPUT_ENABLE, READ_BUDGET, SLOT
from model.system import ModelError, check_robust, simulate
from model.tables import generate_tables
from model.timing import Latency

QUICK = Latency(training=1000)


@pytest.fixture(scope="module")
def tables():
    return generate_tables(1)


def script_for(tables, tables_written=True):
    script = Script(first_slot=2, tables=tables, seed=21)
    if tables_written:
        script.setup()
    else:
        script.reg_write([(CONTROL, OUTPUT_ENABLE)])
        script.other("ref_back", -56000)
    return script


def send_grants(script, grants):
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(list(grants))


def run(script, grants=(), end_slot=4, latency=QUICK, forced=()):
    if grants:
        send_grants(script, grants)
    events = script.finish(at=script.start(end_slot) + 3000)
    return simulate(events, script.first_slot, latency, forced)


def reply_arguments(result, opcode):
    return [message.argument for message in replies_of(result, opcode)]

#------------------------------------------------------------------------------
# Admission
#------------------------------------------------------------------------------

def test_slot_over_the_link_is_refused_as_a_whole(tables):
    script = script_for(tables)
    grants = [make_grant(script.slot(1), handset, 64, 8, 0, buffer=handset) for handset in range(8)]
    fitting = [make_grant(script.slot(2), handset, 64, 8, 0, buffer=8 + handset) for handset in range(4)]
    result = run(script, grants + fitting)
    assert [record.reason for record in result.records[:8]] == [3] * 8
    assert all(record_for(result, grant.slot, grant.handset).flags == {"sent"} for grant in fitting)
    assert {frame.slot for frame in result.frames} == {script.slot(2)}


def test_slot_over_the_read_budget_is_refused(tables):
    script = script_for(tables)
    script.reg_write([(READ_BUDGET, 250)])
    over = [make_grant(script.slot(1), handset, 4000, 2, 0, buffer=handset) for handset in (0, 1, 2)]
    under = [make_grant(script.slot(2), handset, 4000, 2, 0, buffer=4 + handset, harq=1) for handset in (0, 1)]
    result = run(script, over + under)
    assert [record_for(result, grant.slot, grant.handset).reason for grant in over] == [4, 4, 4]
    assert [record_for(result, grant.slot, grant.handset).flags for grant in under] == [{"sent"}] * 2


def test_grants_refused_alone_leave_the_slot_admitted(tables):
    script = script_for(tables)
    slot = script.slot(1)
    grants = [make_grant(slot, 0, 256, 2, 2, buffer=0, g_csi1=1400),
              make_grant(slot, 1, 256, 2, 28, buffer=1, g_csi1=2 * 72),
              make_grant(slot, 2, 256, 2, 2, buffer=2)]
    result = run(script, grants)
    assert [record.reason for record in result.records] == [2, 1, 0]
    assert result.records[2].flags == {"sent"}
    assert {frame.handset for frame in result.frames} == {2}


def test_slots_refused_without_valid_tables(tables):
    script = script_for(tables, tables_written=False)
    grants = [make_grant(script.slot(1), 3, 256, 2, 2, buffer=0)]
    result = run(script, grants)
    assert result.records[0].flags == {"refused"} and result.records[0].reason == 5
    assert result.registers[0x0007] == 1 << 8 | 1 and result.registers[0x0004] & 4


def test_table_load_running_refuses_the_slot(tables):
    script = script_for(tables)
    grants = [make_grant(script.slot(index), 0, 256, 2, 2, buffer=index, harq=index) for index in (1, 2)]
    script.eth(script.host.table_load(), at=script.start(0) - 5000)
    result = run(script, grants, latency=Latency(training=1000, table_load=20000))
    assert record_for(result, script.slot(1), 0).reason == 5
    assert record_for(result, script.slot(2), 0).flags == {"sent"}
    assert reply_arguments(result, proto.TABLE_LOAD) == [proto.OK]

#------------------------------------------------------------------------------
# Frames
#------------------------------------------------------------------------------

def test_frames_follow_the_schedule(tables):
    script = script_for(tables)
    grants = [make_grant(script.slot(1), handset, 256, 4, 2, buffer=handset) for handset in (6, 1)]
    result = run(script, grants)
    starts = timing.symbol_starts(tables.symbol_lengths)
    by_symbol = {}
    for frame in result.frames:
        by_symbol.setdefault(frame.symbol, []).append(frame)
        header = olink.Header.from_beat(frame.header_beat)
        assert header.bits == len(frame.payload) == 4 * 48 and header.qm_code == 2
    assert sorted(by_symbol) == [0, 1] + list(range(3, 14))
    for symbol, frames in by_symbol.items():
        assert [frame.handset for frame in frames] == [1, 6]
        assert frames[0].cycle == starts[symbol] + 32
        assert frames[1].cycle == frames[0].cycle + timing.frame_beats(192, 48)


def test_forced_underrun_pads_only_the_listed_frame(tables):
    def frames(forced):
        script = script_for(tables)
        grant = make_grant(script.slot(1), 2, 256, 2, 2, buffer=0)
        return run(script, [grant], forced=forced)

    plain = frames(())
    padded = frames({(3, 5, 2)})
    changed = [index for index, (left, right) in enumerate(zip(plain.frames, padded.frames))
               if left.payload != right.payload or left.header != right.header]
    assert [padded.frames[index].symbol for index in changed] == [5]
    assert padded.frames[changed[0]].header.underrun and not plain.frames[changed[0]].header.underrun
    assert padded.records[0].flags == {"sent", "underrun"} and padded.records[0].underrun_frames == 1
    assert padded.registers[0x001D] == 1


def test_lane_hold_pads_every_frame_of_the_lane(tables):
    script = script_for(tables)
    script.reg_write([(LANE_HOLD, 0x4)])
    grants = [make_grant(script.slot(1), handset, 256, 2, 2, buffer=handset) for handset in (2, 6, 3)]
    result = run(script, grants)
    assert [record_for(result, grant.slot, grant.handset).flags for grant in grants] == [
        {"sent", "underrun"}, {"sent", "underrun"}, {"sent"}]
    assert all(frame.header.underrun == (frame.handset in (2, 6)) for frame in result.frames)


def test_lane_hold_changed_inside_a_slot_is_refused_by_the_model(tables):
    script = script_for(tables)
    send_grants(script, [make_grant(script.slot(1), 2, 256, 2, 2, buffer=0)])
    script.reg_write([(LANE_HOLD, 0x4)], at=script.start(1) + 10000)
    with pytest.raises(ModelError):
        run(script)


def test_disabled_output_sends_no_frames_but_records(tables):
    script = script_for(tables)
    script.reg_write([(CONTROL, 0)])
    result = run(script, [make_grant(script.slot(1), 2, 256, 2, 2, buffer=0)])
    assert result.frames == [] and result.records[0].frames == 13

#------------------------------------------------------------------------------
# UCI
#------------------------------------------------------------------------------

def uci_script(tables, offset):
    script = script_for(tables)
    grant = make_grant(script.slot(1), 0, 256, 2, 2, buffer=0, ack_mode=2, g_ack=8)
    cutoff = frame_cutoffs(tables, 1, [grant])[(0, 3)]
    script.ctl(message(0, 0, grant.slot, [0, 1, 2, 2, 1, 3, 2, 2]), at_tick(cutoff + offset))
    return script, [grant]


@pytest.mark.parametrize("offset, placed, late", [(-1, True, False), (0, True, False), (1, True, True),
                                                  (2, False, True)])
def test_cutoff_tick_rule_end_to_end(tables, offset, placed, late):
    result = run(*uci_script(tables, offset))
    frame = next(frame for frame in result.frames if frame.symbol == 3)
    assert (frame.header.ack_missing, frame.header.ack_late) == (not placed, late)
    record = result.records[0]
    assert ("ack_missing" in record.flags, "ack_late" in record.flags) == (not placed, late)
    assert record.missing_symbols == (0 if placed else 8) and record.late_symbols == (8 if late else 0)


def test_placed_ack_reaches_the_payload(tables):
    placed = run(*uci_script(tables, 0))
    missing = run(*uci_script(tables, 2))
    left = next(frame for frame in placed.frames if frame.symbol == 3)
    right = next(frame for frame in missing.frames if frame.symbol == 3)
    assert left.payload != right.payload


def test_early_and_stale_messages_are_dropped(tables):
    script = script_for(tables)
    grants = [make_grant(script.slot(index), 0, 256, 2, 2, buffer=index, harq=index, ack_mode=2, g_ack=8)
              for index in (1, 2, 3)]
    ack = [0, 1, 2, 2, 1, 3, 2, 2]
    script.ctl(message(0, 0, grants[2].slot, ack), script.start(0) + 30000)
    script.ctl(message(0, 0, grants[0].slot, ack), script.start(0) + 31000)
    script.ctl(message(0, 0, grants[1].slot, ack[:6], count=6), script.start(0) + 32000)
    script.ctl(message(0, 0, grants[0].slot, ack), script.start(2) + 30000)
    result = run(script, grants, end_slot=5)
    assert result.registers[CTL_DROPPED] == 3 and result.registers[CTL_MESSAGES] == 1
    assert [record.flags for record in result.records] == [
        {"sent"}, {"sent", "ack_missing"}, {"sent", "ack_missing"}]


def ack_grants(script, handsets=(0,), slot_index=2, **fields):
    return [make_grant(script.slot(slot_index), handset, 256, 2, 2, buffer=handset, harq=slot_index, ack_mode=2,
                       g_ack=8, **fields) for handset in handsets]


def test_message_before_the_pass_is_held_until_it(tables):
    script = script_for(tables)
    grants = ack_grants(script)
    script.ctl(message(0, 0, grants[0].slot, [0, 1, 2, 2, 1, 3, 2, 2]), script.start(1) - 40)
    latency = Latency(training=1000, pass_point=300, message=50)
    held = run(script, grants, latency=latency)
    assert held.registers[CTL_MESSAGES] == 1 and held.registers[CTL_DROPPED] == 0
    assert [record.flags for record in held.records] == [{"sent"}]

    script = script_for(tables)
    script.ctl(message(0, 0, grants[0].slot, [0, 1, 2, 2, 1, 3, 2, 2]), script.start(1) - 40)
    send_grants(script, grants)
    events = script.finish(at=script.start(4) + 3000)
    check_robust(events, script.first_slot)


def test_message_after_the_pass_and_before_admission(tables):
    script = script_for(tables)
    grants = ack_grants(script, handsets=(0, 1))

    # Handset 1's block is never written, so its grant does not pass
    script.block(0, script.payload(256))
    script.grants(grants)
    for handset in (0, 1):
        script.ctl(message(handset, 0, grants[0].slot, [0, 1, 2, 2, 1, 3, 2, 2]),
                   script.start(1) + 1000 + 500 * handset)
    events = script.finish(at=script.start(4) + 3000)
    result = simulate(events, script.first_slot, Latency(training=1000, admission=20000))
    assert result.registers[CTL_MESSAGES] == 1 and result.registers[CTL_DROPPED] == 1
    assert record_for(result, grants[0].slot, 0).flags == {"sent"}
    assert record_for(result, grants[1].slot, 1).flags == {"expired"}
    check_robust(events, script.first_slot)


def test_message_for_a_passed_grant_that_is_refused(tables):
    script = script_for(tables)
    refused = make_grant(script.slot(2), 0, 256, 2, 2, buffer=0, harq=2, g_csi1=1400)
    sent = ack_grants(script, handsets=(1,))[0]
    script.ctl(message(0, 1, refused.slot, [1] * 1400), script.start(1) + 30000)
    script.ctl(message(1, 0, sent.slot, [0, 1, 2, 2, 1, 3, 2, 2]), script.start(1) + 32000)
    result = run(script, [refused, sent])
    assert result.registers[CTL_MESSAGES] == 2 and result.registers[CTL_DROPPED] == 0
    record = record_for(result, refused.slot, 0)
    assert record.flags == {"refused"} and record.reason == 2
    assert {frame.handset for frame in result.frames} == {1}


def test_crc_error_flags_the_running_slot(tables):
    script = script_for(tables)
    grants = [make_grant(script.slot(index), 0, 256, 2, 2, buffer=index, harq=index) for index in (1, 2)]
    script.ctl(message(0, 0, grants[0].slot, [0] * 8, corrupt=True), script.start(1) + 30000)
    result = run(script, grants)
    assert [record.flags for record in result.records] == [{"sent", "crc_error"}, {"sent"}]
    assert result.registers[0x001B] == 1


def test_untrained_control_link_loses_messages(tables):
    script, grants = uci_script(tables, 0)
    script.other("ctl_reset", script.start(1) + 5000)
    result = run(script, grants, latency=Latency(training=100000))
    assert result.records[0].training == 0 and "ack_missing" in result.records[0].flags
    assert result.registers[0x0004] & 2

#------------------------------------------------------------------------------
# Reference loss and resume
#------------------------------------------------------------------------------

def test_reference_loss_and_resume(tables):
    script = script_for(tables)
    grants = [make_grant(script.slot(index), handset, 256, 2, 2, buffer=2 * index + handset, harq=index)
              for index in range(1, 9) for handset in (0, 1)]
    starts = timing.symbol_starts(tables.symbol_lengths)
    send_grants(script, grants)
    script.other("ref_loss", script.start(2) + starts[4] + 2000)
    script.other("ref_back", script.start(4) + 10000)
    script.reg_read([SLOT], at=script.start(5) + 30000)
    result = run(script, end_slot=9)

    resume = script.slot(4) + 2
    slot_word = replies_of(result, proto.REG_READ)[0].payload[1]
    assert slot_word >> 16 == resume and slot_word & 0xFFFF == script.slot(5)
    for grant in grants:
        flags = record_for(result, grant.slot, grant.handset).flags
        if grant.slot < script.slot(2):
            assert flags == {"sent"}
        elif grant.slot < script.slot(4):
            assert flags == {"aborted"}
        elif grant.slot < resume:
            assert flags == {"expired"}
        else:
            assert flags == {"sent"}
    aborted = [record for record in result.records if "aborted" in record.flags]
    assert [record.epoch for record in aborted] == [2] * 4
    assert {frame.slot for frame in result.frames} == {script.slot(index) for index in (1, 2, 6, 7, 8)}
    assert max(frame.symbol for frame in result.frames if frame.slot == script.slot(2)) == 4
    assert result.registers[0x0004] & 1 and result.registers[0x0006] == 2


def test_reset_clears_uci_and_harq_caches(tables):
    from model.system import System
    script = script_for(tables)
    grants = [make_grant(script.slot(index), 0, 256, 2, 2, buffer=index, harq=index, ack_mode=2, g_ack=8)
              for index in (1, 2)]
    script.ctl(message(0, 0, grants[1].slot, [0] * 8), script.start(1) + 30000)
    script.other("ref_loss", script.start(1) + 40000)
    for grant in grants:
        script.block(grant.buffer, script.payload(grant.tbs))
    script.grants(grants)
    events = script.finish(at=script.start(2))
    system = System(script.first_slot, QUICK)
    system.run([event for event in events if event.time < script.start(1) + 35000] + [events[-1]])
    assert system.store and system.dl_harq
    system = System(script.first_slot, QUICK)
    system.run(events)
    assert system.store == {} and system.dl_harq == {} and system.ul_harq == {}


def test_datapath_reset_from_control(tables):
    script = script_for(tables)
    grants = [make_grant(script.slot(index), 0, 256, 2, 2, buffer=index, harq=index) for index in range(1, 7)]
    send_grants(script, grants)
    script.reg_write([(CONTROL, OUTPUT_ENABLE | 4)], at=script.start(1) + 40000)
    script.reg_write([(CONTROL, OUTPUT_ENABLE)], at=script.start(2) + 10000)
    result = run(script, end_slot=7)
    flags = [record_for(result, grant.slot, 0).flags for grant in grants]
    assert flags == [{"aborted"}] * 2 + [{"expired"}] + [{"sent"}] * 3
    assert not result.registers[0x0004] & 1

#------------------------------------------------------------------------------
# Timing robustness
#------------------------------------------------------------------------------

def test_robustness_check_catches_a_block_at_the_pass_point(tables):
    script = script_for(tables)
    grant = make_grant(script.slot(2), 0, 256, 2, 2, buffer=0)
    script.grants([grant])
    script.block(0, script.payload(256), at=script.start(1) - 1200)
    events = script.finish(at=script.start(3) + 3000)
    with pytest.raises(ModelError):
        check_robust(events, script.first_slot, latency_sets=(QUICK, Latency(training=1000, host=300)))

    script = script_for(tables)
    script.grants([grant])
    script.block(0, script.payload(256), at=script.start(1) - 20000)
    events = script.finish(at=script.start(3) + 3000)
    check_robust(events, script.first_slot, latency_sets=(QUICK, Latency(training=1000, host=300)))
