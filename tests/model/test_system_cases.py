#------------------------------------------------------------------------------
# test_system_cases.py : committed system cases against the model
#------------------------------------------------------------------------------

import pathlib
import sys

import pytest

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
sys.path.insert(0, str(CASES))

import gen_cases
from model import olink, timing
from model import protocol as proto
from model.system import Event, ModelError, simulate
from model.timing import Latency

FILES = ("case.txt", "tables.txt", "stimulus.txt", "frames.txt", "records.txt", "replies.txt", "status.txt")


def data_lines(path):
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


@pytest.mark.parametrize("name", gen_cases.SMALL_CASES)
def test_committed_case_matches_the_model(name, tmp_path):
    tables, first_slot, events, result, forced = gen_cases.build_case(name)
    gen_cases.write_case(tmp_path / name, name, first_slot, tables, events, result, timing.LATENCY_NOMINAL,
                         forced)
    for file in FILES:
        committed = CASES / name / file
        assert committed.is_file(), f"{committed} is missing"
        assert committed.read_text() == (tmp_path / name / file).read_text(), f"{name}/{file} is stale"


@pytest.mark.parametrize("name", gen_cases.SMALL_CASES)
def test_case_files_replay_through_the_model(name):
    folder = CASES / name
    settings, forced, events = gen_cases.read_case(folder)
    result = simulate(events, settings["first_slot"], Latency(**settings["latency"]), forced)
    assert [line.split() for line in data_lines(folder / "records.txt")] == [
        [f"{word:08x}" for word in words] for words in result.record_words()]
    frames = [line.split() for line in data_lines(folder / "frames.txt")]
    assert len(frames) == len(result.frames)
    for fields, frame in zip(frames, result.frames):
        assert [int(field) for field in fields[:5]] == [frame.slot, frame.symbol, frame.handset, frame.cycle,
                                                        frame.beats]
        header = olink.Header.from_beat(int(fields[5], 16))
        beats = [int(fields[6][index:index + 12], 16) for index in range(0, len(fields[6]), 12)]
        assert olink.unpack_payload(beats, header.bits) == frame.payload
    for file, frames in (("replies.txt", result.replies), ("status.txt", result.status_frames)):
        lines = data_lines(folder / file)
        assert lines == [frame.hex() for frame in frames]
        assert all(proto.fcs_ok(bytes.fromhex(line)) for line in lines)


def test_stimulus_reader_refuses_bad_lines(tmp_path):
    path = tmp_path / "stimulus.txt"
    path.write_text("# comment\n100 ref_loss -\n200 end -\n")
    assert gen_cases.read_stimulus(path) == [Event(100, "ref_loss"), Event(200, "end")]
    for bad in ("100 ref_loss\n", "100 ref_loss 12\n", "x eth 00\n", "100 eth 0g\n"):
        path.write_text(bad)
        with pytest.raises(ValueError):
            gen_cases.read_stimulus(path)


def test_unknown_event_and_missing_end_stop_the_model():
    with pytest.raises(ModelError):
        simulate([Event(0, "reboot"), Event(10, "end")], 2)
    with pytest.raises(ModelError):
        simulate([Event(0, "ref_back")], 2)
