#------------------------------------------------------------------------------
# test_check_unit_paths.py : unit path check on planted modules
#------------------------------------------------------------------------------
import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT   = pathlib.Path(__file__).resolve().parents[1]
BUILD  = ROOT / "build" / "unit_paths_cases"
CASES  = ROOT / "tests" / "cases" / "unit_paths"
CHECK  = ROOT / "tools" / "check_unit_paths.py"
FLOW   = ROOT / "flow" / "unit_paths.sh"
PLANTED = ["comb_path", "registered_path", "async_ram", "sync_ram", "mixed_ram", "latch_path"]


def check(path, *options):
    return subprocess.run([sys.executable, str(CHECK), str(path), "--clock", "clk", "--reset", "rst", *options],
                          capture_output=True, text=True)


def pairs(result):
    return {tuple(line.split()[:3:2]) for line in result.stdout.splitlines() if " -> " in line}


@pytest.fixture(scope="module")
def netlists():
    sources = " ".join(str(CASES / f"{name}.sv") for name in PLANTED)
    result = subprocess.run([str(FLOW), *PLANTED], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp", UNIT_SOURCES=sources, UNIT_BUILD=str(BUILD)))
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("request", "grant") in pairs(result)
    return BUILD


#==============================================================================
# Planted modules
#==============================================================================

def test_combinational_grant_fails(netlists):
    result = check(netlists / "comb_path.json")
    assert result.returncode == 1
    assert pairs(result) == {("request", "grant")}
    assert "comb_path: 1 not allowed" in result.stdout


def test_registered_grant_passes(netlists):
    result = check(netlists / "registered_path.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert pairs(result) == set()


def test_asynchronous_read_is_a_path(netlists):
    result = check(netlists / "async_ram.json")
    assert result.returncode == 1
    assert pairs(result) == {("read_address", "read_data")}


def test_synchronous_read_is_no_path(netlists):
    result = check(netlists / "sync_ram.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert pairs(result) == set()


def test_read_ports_of_one_memory_are_told_apart(netlists):
    result = check(netlists / "mixed_ram.json")
    assert pairs(result) == {("fast_address", "fast_data")}


def test_latch_is_transparent(netlists):
    result = check(netlists / "latch_path.json")
    assert pairs(result) == {("data", "held"), ("open", "held")}


def test_trace_names_the_source_line(netlists):
    result = check(netlists / "comb_path.json", "--trace")
    assert "line  tests/cases/unit_paths/comb_path.sv:19" in result.stdout


#==============================================================================
# Allow list
#==============================================================================

def test_pair_allowed_on_the_command_line_passes(netlists):
    result = check(netlists / "comb_path.json", "--allow", "request:grant")
    assert result.returncode == 0, result.stdout + result.stderr


def test_pair_allowed_in_a_file_passes(netlists, tmp_path):
    allow = tmp_path / "allow.txt"
    allow.write_text("# Unit  Input  Output  Reason\ncomb_path  request  grant  planted for the test\n"
                     "async_ram  read_address  read_data  another unit\n")
    result = check(netlists / "comb_path.json", "--allow-file", str(allow))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "allowed, planted for the test" in result.stdout


def test_pair_without_a_reason_fails(netlists, tmp_path):
    allow = tmp_path / "allow.txt"
    allow.write_text("comb_path  request  grant\n")
    result = check(netlists / "comb_path.json", "--allow-file", str(allow))
    assert result.returncode == 1
    assert "reason" in result.stderr


def test_allowed_pair_of_unknown_ports_fails(netlists):
    result = check(netlists / "registered_path.json", "--allow", "requests:grant")
    assert result.returncode == 1


def test_missing_allow_list_fails(netlists):
    result = check(netlists / "registered_path.json", "--allow-file", str(BUILD / "no_such_list.txt"))
    assert result.returncode == 1


#==============================================================================
# Netlists that cannot be read
#==============================================================================

def test_missing_netlist_fails():
    result = check(BUILD / "no_such_netlist.json")
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_truncated_netlist_fails(netlists, tmp_path):
    truncated = tmp_path / "truncated.json"
    truncated.write_text((netlists / "comb_path.json").read_text()[:3000])
    result = check(truncated)
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_empty_netlist_fails(tmp_path):
    empty = tmp_path / "empty.json"
    empty.write_text('{"modules": {}}')
    result = check(empty)
    assert result.returncode == 1


def test_missing_module_fails(netlists):
    result = check(netlists / "comb_path.json", "--module", "lane")
    assert result.returncode == 1
    assert "module lane is not in" in result.stderr


def test_module_without_outputs_fails(tmp_path):
    design = {"modules": {"sink": {"attributes": {"top": "1"}, "ports": {
        "clk": {"direction": "input", "bits": [2]}, "rst": {"direction": "input", "bits": [3]}},
        "cells": {}, "netnames": {}}}}
    path = tmp_path / "sink.json"
    path.write_text(json.dumps(design))
    result = check(path)
    assert result.returncode == 1
    assert "no output ports" in result.stderr


def test_unknown_cell_type_fails(netlists, tmp_path):
    design = json.loads((netlists / "registered_path.json").read_text())
    cells = design["modules"]["registered_path"]["cells"]
    name = next(iter(cells))
    cells[name]["type"] = "$alu"
    path = tmp_path / "unknown.json"
    path.write_text(json.dumps(design))
    result = check(path)
    assert result.returncode == 1
    assert "of type $alu, whose paths are not known" in result.stderr


def test_missing_reset_port_fails(netlists):
    result = subprocess.run([sys.executable, str(CHECK), str(netlists / "registered_path.json"), "--reset", "reset"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "reset is not an input" in result.stderr
