#------------------------------------------------------------------------------
# test_reset_to_logic.py : reset groups into logic, proved equal by yosys
#------------------------------------------------------------------------------
import os
import pathlib
import subprocess
import sys

import pytest

ROOT   = pathlib.Path(__file__).resolve().parents[1]
BUILD  = ROOT / "build" / "reset_to_logic"
SCRIPT = ROOT / "flow" / "reset_to_logic.py"
CASE   = ROOT / "tests" / "cases" / "flow" / "reset_groups.v"
ENV    = dict(os.environ, TMPDIR="/tmp")


def yosys(script):
    return subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=ENV)


def transform(script, target, limit):
    return subprocess.run([sys.executable, str(script), str(BUILD / "before.json"), str(target), str(limit)],
                          capture_output=True, text=True)


def equal(target):
    return yosys(f"read_json {BUILD / 'before.json'}; rename ulsch_top gold; read_json {target}; "
                 "rename ulsch_top gate; equiv_make gold gate equal; hierarchy -top equal; "
                 "equiv_simple -seq 2; equiv_induct; equiv_status -assert")


@pytest.fixture(scope="module")
def before():
    BUILD.mkdir(parents=True, exist_ok=True)
    result = yosys(f"read_verilog {CASE}; synth_ecp5 -nowidelut -top ulsch_top -run begin:map_ffs; "
                   f"select ulsch_top; write_json -selected {BUILD / 'before.json'}")
    assert result.returncode == 0, result.stderr
    return BUILD / "before.json"


def test_every_kind_moved_and_equal(before):
    result = transform(SCRIPT, BUILD / "after.json", 16)
    assert result.returncode == 0, result.stderr
    assert "8 flip-flops in groups of at most 16 moved" in result.stdout
    proof = equal(BUILD / "after.json")
    assert proof.returncode == 0, proof.stderr


def test_limit_keeps_larger_groups(before):
    result = transform(SCRIPT, BUILD / "kept.json", 3)
    assert result.returncode == 0, result.stderr
    assert "0 flip-flops in groups of at most 3 moved" in result.stdout


def test_planted_wrong_gate_fails(before):
    planted = BUILD / "planted.py"
    text = SCRIPT.read_text()
    swapped = text.replace('("P", "0"): "$_ANDNOT_", ("N", "0"): "$_AND_"',
                           '("P", "0"): "$_AND_", ("N", "0"): "$_ANDNOT_"')
    assert swapped != text
    planted.write_text(swapped)
    result = transform(planted, BUILD / "planted.json", 16)
    assert result.returncode == 0, result.stderr
    assert equal(BUILD / "planted.json").returncode != 0


def test_missing_netlist_fails():
    result = subprocess.run([sys.executable, str(SCRIPT), str(BUILD / "absent.json"), str(BUILD / "x.json"), "4"],
                            capture_output=True, text=True)
    assert result.returncode != 0
