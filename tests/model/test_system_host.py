#------------------------------------------------------------------------------
# test_system_host.py : host port, buffers, grant queues and registers
#------------------------------------------------------------------------------

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

from gen_cases import make_grant
from model import protocol as proto
from model import hostside
from model import timing
from model.hostside import ModelError, StatusRecord
from model.system import Event, System, simulate

FIRST_SLOT = 2


@pytest.fixture
def system():
    return System(FIRST_SLOT)


def answer(system, frame, time=1000):
    count = len(system.host.replies)
    system.host.receive(time, frame)
    assert len(system.host.replies) == count + 1
    return proto.parse_frame(system.host.replies[-1])[2]


def write(system, buffer, offset, words, restart=False, time=1000):
    message = answer(system, proto.Host().block_write(buffer, offset, words, restart), time)
    return message.argument, message.payload[0]


def grant_results(system, grants, time=1000):
    message = answer(system, proto.Host().grants([grant.to_words() for grant in grants]), time)
    return message.payload[:len(grants)]


def records(system):
    return [record for _, record in system.host.waiting]

#------------------------------------------------------------------------------
# Buffers
#------------------------------------------------------------------------------

def test_gap_refusal_reports_the_committed_length(system):
    assert write(system, 7, 10, [1, 2]) == (proto.GAP, 0)
    assert write(system, 7, 0, [1] * 10) == (proto.OK, 10)
    assert write(system, 7, 10, [2] * 4) == (proto.OK, 14)
    assert write(system, 7, 15, [3]) == (proto.GAP, 14)
    assert system.host.counters[hostside.WRITES_GAP] == 2
    assert system.host.buffers[7].lost


def test_restart_clears_the_committed_length(system):
    write(system, 9, 0, [5] * 20)
    assert write(system, 9, 0, [6] * 5) == (proto.OK, 20)
    assert write(system, 9, 0, [6] * 5, restart=True) == (proto.OK, 5)
    assert write(system, 9, 3, [7], restart=True) == (proto.GAP, 0)


def test_write_to_an_owned_buffer_is_refused(system):
    host = system.host
    write(system, 3, 0, [1] * 8, restart=True)
    grant = make_grant(FIRST_SLOT + 2, 1, 256, 2, 2, buffer=3)
    assert grant_results(system, [grant]) == [proto.OK]
    assert write(system, 3, 8, [2]) == (proto.OK, 9)
    passed = host.pass_slot(2, 60100)
    assert [entry.grant for entry, _ in passed] == [grant]
    assert write(system, 3, 9, [3], time=61000) == (proto.OWNED, 9)
    assert write(system, 3, 0, [3], restart=True, time=61000) == (proto.OWNED, 9)
    assert host.counters[hostside.WRITES_OWNED] == 2


def test_two_grants_on_one_buffer_return_it_after_both_records(system):
    host = system.host
    write(system, 4, 0, [1] * 8, restart=True)
    first = make_grant(FIRST_SLOT + 2, 1, 256, 2, 2, buffer=4)
    second = make_grant(FIRST_SLOT + 3, 1, 256, 2, 2, buffer=4)
    assert grant_results(system, [first, second]) == [proto.OK, proto.OK]
    host.pass_slot(2, 60100)
    host.pass_slot(3, 120100)
    assert host.buffers[4].owners == 2

    host.deliver_record(StatusRecord(slot=first.slot, handset=1, harq=0, flags={"sent"}), 170000)
    assert write(system, 4, 0, [2], restart=True, time=171000)[0] == proto.OWNED
    host.deliver_record(StatusRecord(slot=second.slot, handset=1, harq=0, flags={"sent"}), 230000)
    assert write(system, 4, 0, [2], restart=True, time=231000)[0] == proto.OK
    with pytest.raises(ModelError):
        host.deliver_record(StatusRecord(slot=second.slot, handset=1, harq=0), 232000)

#------------------------------------------------------------------------------
# Grant queues
#------------------------------------------------------------------------------

def test_grant_expires_at_its_lead_time(system):
    host = system.host
    write(system, 5, 0, [1] * 8, restart=True)
    complete = make_grant(FIRST_SLOT + 2, 0, 256, 2, 2, buffer=5)
    short = make_grant(FIRST_SLOT + 2, 1, 512, 2, 2, buffer=6)
    write(system, 6, 0, [1] * 15, restart=True)
    assert grant_results(system, [complete, short]) == [proto.OK, proto.OK]
    assert host.pass_slot(1, 1100) == []
    passed = host.pass_slot(2, 60100)
    assert [entry.grant.handset for entry, _ in passed] == [0]
    expired = records(system)
    assert len(expired) == 1 and expired[0].flags == {"expired"} and expired[0].handset == 1
    assert host.counters[hostside.GRANTS_EXPIRED] == 1
    assert host.queues[1] == [] and host.queues[0][0].passed


def test_host_port_refusals_and_their_records(system):
    host = system.host
    late = make_grant(FIRST_SLOT + 1, 0, 256, 2, 2, buffer=1)
    past = make_grant((FIRST_SLOT - 5) % 65536, 0, 256, 2, 2, buffer=1)
    field = make_grant(FIRST_SLOT + 4, 0, 255, 2, 2, buffer=1)
    good = make_grant(FIRST_SLOT + 2, 0, 256, 2, 2, buffer=1)
    twice = make_grant(FIRST_SLOT + 2, 0, 512, 2, 2, buffer=2)
    far = make_grant(FIRST_SLOT + 32767, 0, 256, 2, 2, buffer=1)
    results = grant_results(system, [late, past, field, good, twice, far])
    assert results == [proto.LATE, proto.LATE, proto.FIELD, proto.OK, proto.FIELD, proto.OK]
    assert [record.reason for record in records(system)] == [7, 7, 6, 6]
    assert all(record.flags == {"refused"} for record in records(system))
    assert host.counters[hostside.GRANTS_REFUSED] == 4

    queue = [make_grant(FIRST_SLOT + 10 + index, 3, 256, 2, 2, buffer=1) for index in range(17)]
    results = grant_results(system, queue)
    assert results == [proto.OK] * 16 + [proto.FULL]
    assert records(system)[-1].reason == 8

    message = answer(system, proto.Host().grants([good.to_words()] * 33))
    assert message.argument == proto.FIELD


def test_grant_reply_argument_is_the_first_refusal(system):
    good = make_grant(FIRST_SLOT + 2, 0, 256, 2, 2, buffer=1)
    late = make_grant(FIRST_SLOT + 1, 1, 256, 2, 2, buffer=1)
    message = answer(system, proto.Host().grants([good.to_words(), late.to_words()]))
    assert message.argument == proto.LATE and message.count == 2

#------------------------------------------------------------------------------
# Registers, memory and tables
#------------------------------------------------------------------------------

def test_registers(system):
    host = proto.Host()
    message = answer(system, host.reg_read([0x0000, 0x0008, 0x0009, 0x000A, 0x0100, 0x0005]))
    assert message.payload[:12] == [0, 0x554C5343, 8, 20937, 9, 0x00554C53, 10, 0x0200, 0x100, 0, 5,
                                    FIRST_SLOT]
    answer(system, host.reg_write([(0x0008, 1234), (0x000B, 0x1F), (0x0100, 5)]))
    message = answer(system, host.reg_read([0x0008, 0x000B, 0x0010]))
    assert message.payload[:6] == [8, 1234, 11, 0xF, 0x10, 3]
    answer(system, host.reg_write([(0x0010, 99)]))
    assert answer(system, host.reg_read([0x0010])).payload[:2] == [0x10, 1]
    with pytest.raises(ModelError):
        answer(system, host.reg_read([0x0020]))


def test_counters_saturate(system):
    system.host.counters[hostside.RX_FRAMES] = hostside.COUNTER_MAX
    answer(system, proto.Host().reg_read([0x0010]))
    assert system.host.counters[hostside.RX_FRAMES] == hostside.COUNTER_MAX


def test_mac_change_moves_the_device_address(system):
    host = proto.Host()
    answer(system, host.reg_write([(0x0009, 0x11223344)]))
    count = len(system.host.replies)
    system.host.receive(2000, host.reg_read([0]))
    assert len(system.host.replies) == count
    assert system.host.counters[hostside.RX_DROPPED] == 1
    host.device = bytes.fromhex("020011223344")
    assert answer(system, host.reg_read([0])).argument == proto.OK


def test_sequence_gaps_and_receive_counters(system):
    host = proto.Host()
    answer(system, host.reg_read([0]))
    host.sequence += 3
    answer(system, host.reg_read([0]))
    answer(system, host.reg_read([0]))
    bad = bytearray(host.reg_read([0]))
    bad[-1] ^= 0xFF
    system.host.receive(1000, bytes(bad))
    counters = system.host.counters
    assert (counters[hostside.RX_FRAMES], counters[hostside.RX_SEQ_GAPS], counters[hostside.RX_FCS_ERRORS]) \
        == (3, 1, 1)


def test_mem_read_returns_block_words(system):
    write(system, 2, 0, [0xA0A0A0A0, 0xB1B1B1B1], restart=True)
    message = answer(system, proto.Host().mem_read(hostside.buffer_address(2), 3))
    assert message.payload[:3] == [0xA0A0A0A0, 0xB1B1B1B1, 0] and message.count == 3
    assert answer(system, proto.Host().mem_read(0xFFFFFF, 2)).argument == proto.FIELD
    assert answer(system, proto.Host().mem_read(0, 257)).argument == proto.FIELD


def test_table_write_refused_while_a_load_runs(system):
    host = proto.Host()
    assert answer(system, host.table_write(9, 0, [4344])).argument == proto.OK
    assert answer(system, host.table_write(9, 13, [1, 2])).argument == proto.FIELD
    assert answer(system, host.table_write(11, 0, [1])).argument == proto.FIELD
    system.load = (0, 50000, None)
    assert answer(system, host.table_write(9, 0, [4344])).argument == proto.BUSY
    assert answer(system, host.table_load()).argument == proto.BUSY


def test_status_frames_batch_sixteen_records(system):
    host = system.host
    host.last_source = bytes.fromhex("020000000001")
    for index in range(17):
        host.queue_record(StatusRecord(slot=index, handset=0, harq=0), 100 + index)
    assert len(host.status_frames) == 1
    assert len(proto.status_records(host.status_frames[0])) == 16
    assert host.flush_due == 116 + 6000


def test_block_tag_keeps_blocks_apart(system):
    host = proto.Host()
    assert answer_write(system, host, 11, 0, [1] * 4, restart=True, tag=1) == (proto.OK, 4)
    assert answer_write(system, host, 11, 4, [2] * 4, tag=1) == (proto.OK, 8)
    assert answer_write(system, host, 11, 8, [3] * 4, tag=2) == (proto.GAP, 0)
    assert answer_write(system, host, 11, 0, [4] * 4, restart=True, tag=2) == (proto.OK, 4)
    assert answer_write(system, host, 11, 4, [5] * 4, tag=1) == (proto.GAP, 0)


def answer_write(system, host, buffer, offset, words, restart=False, tag=0):
    message = answer(system, host.block_write(buffer, offset, words, restart, tag), 1000)
    return message.argument, message.payload[0]

#------------------------------------------------------------------------------
# Port opening, receive clock stops and system reset
#------------------------------------------------------------------------------

RELEASE = -60000 * FIRST_SLOT


def replies_to(events):
    result = simulate(events + [Event(200000, "end")], FIRST_SLOT)
    return [proto.parse_frame(frame) for frame in result.replies], result


def test_reply_leaves_from_the_address_the_request_was_sent_to():
    host = proto.Host()
    change = host.reg_write([(0x0009, 0xCDEF0123), (0x000A, 0x02AB)])
    host.device = bytes.fromhex("02abcdef0123")
    read = host.reg_read([0x0009])
    replies, _ = replies_to([Event(-30000, "eth", change), Event(-20000, "eth", read)])
    assert [source for _, source, _ in replies] == [proto.DEVICE_MAC, host.device]


def test_frames_before_the_port_opens_are_ignored():
    host = proto.Host()
    early = Event(RELEASE + timing.PORT_OPEN_EARLY - 200, "eth", host.reg_read([0]))
    late = Event(RELEASE + timing.PORT_OPEN_LATE, "eth", host.reg_read([0x0010]))
    replies, _ = replies_to([early, late])
    assert [message.payload[:2] for _, _, message in replies] == [[0x10, 1]]
    with pytest.raises(ModelError):
        replies_to([Event(RELEASE + timing.PORT_OPEN_EARLY + 100, "eth", host.reg_read([0]))])


def test_receive_clock_stop_loses_the_frame_it_cuts():
    host = proto.Host()
    cut = host.reg_read([0] * 100)
    stop = -30000 + timing.wire_cycles(200)
    after = host.reg_read([0x0010])
    replies, _ = replies_to([Event(-30000, "eth", cut), Event(stop, "rx_stop", 360),
                             Event(stop + 360 + timing.RX_RECOVERY, "eth", after)])
    assert [message.sequence for _, _, message in replies] == [1]
    with pytest.raises(ModelError):
        replies_to([Event(-30000, "eth", cut), Event(stop, "rx_stop", 360), Event(stop + 400, "eth", after)])
    with pytest.raises(ModelError):
        replies_to([Event(-30000, "eth", cut), Event(stop, "rx_stop", 100)])


def test_system_reset_returns_registers_to_their_defaults():
    host = proto.Host()
    setup = host.reg_write([(0x0008, 1000), (0x000B, 3)])
    check = host.reg_read([0])
    reset = host.reg_write([(0x0002, 0x8)])
    read = host.reg_read([0x0008, 0x000B, 0x0010, 0x0019])
    events = [Event(-30000, "eth", setup), Event(-28000, "eth", check),
              Event(-26000, "eth", reset), Event(-26000 + 6000 + timing.PORT_REOPEN_LATE, "eth", read)]
    replies, result = replies_to(events)
    assert [message.sequence for _, _, message in replies] == [0, 1, 3]
    assert replies[-1][2].payload[:8] == [0x0008, 20937, 0x000B, 0, 0x0010, 1, 0x0019, 0]
    assert 0x0005 not in result.registers
    with pytest.raises(ModelError):
        replies_to(events[:3] + [Event(-26000 + 3000, "eth", read)])


def test_control_clock_stop_retrains_after_the_stop():
    words = proto.message_words(proto.ControlMessage(0, 1, 0, 3, [0] * 8), corrupt=True)
    trained = RELEASE + timing.LATENCY_NOMINAL.training
    events = [Event(trained + 1000, "ctl_stop", 2400), Event(trained + 3000 + timing.LATENCY_NOMINAL.training, "ctl", words),
              Event(trained + 4000 + timing.LATENCY_NOMINAL.training, "ctl", words)]
    _, result = replies_to(events)
    assert result.registers[0x001B] == 1 and result.registers[0x0004] & 0x2
