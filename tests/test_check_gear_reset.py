#------------------------------------------------------------------------------
# test_check_gear_reset.py : gearbox reset check on small netlists
#------------------------------------------------------------------------------
import json
import pathlib
import subprocess
import sys

ROOT  = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "tools" / "check_gear_reset.py"

EDGE, DIVIDED, SEQUENCED, FABRIC, OTHER_EDGE = 2, 3, 4, 5, 6


def netlist(gear_reset=SEQUENCED, lanes=4, divider_reset=SEQUENCED, top="1"):
    cells = {
        "clock_reset.ctl_divider": {"type": "CLKDIVF", "connections": {
            "CLKI": [EDGE], "RST": [divider_reset], "ALIGNWD": ["0"], "CDIVX": [DIVIDED]}},
        "clock_reset.out_divider": {"type": "CLKDIVF", "connections": {
            "CLKI": [OTHER_EDGE], "RST": [7], "ALIGNWD": ["0"], "CDIVX": [8]}},
    }
    for lane in range(lanes):
        cells[f"ctl_receiver.lane{lane}.gearbox"] = {"type": "IDDRX2F", "connections": {
            "D": [10 + lane], "SCLK": [DIVIDED], "ECLK": [EDGE], "RST": [gear_reset], "ALIGNWD": ["0"],
            "Q0": [20], "Q1": [21], "Q2": [22], "Q3": [23]}}
    return {"modules": {"ulsch_top": {"attributes": {"top": top}, "cells": cells}}}


def check(tmp_path, design):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)


def test_gearboxes_on_the_divider_reset_pass(tmp_path):
    result = check(tmp_path, netlist())
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "12 passed, 0 failed"


def test_gearboxes_on_the_fabric_reset_fail(tmp_path):
    result = check(tmp_path, netlist(gear_reset=FABRIC))
    assert result.returncode == 1
    assert result.stdout.count("FAIL") == 4


def test_constant_divider_reset_fails(tmp_path):
    result = check(tmp_path, netlist(gear_reset="0", divider_reset="0"))
    assert result.returncode == 1
    assert "FAIL clock_reset.ctl_divider: RST is a net" in result.stdout


def test_missing_lane_fails(tmp_path):
    result = check(tmp_path, netlist(lanes=3))
    assert result.returncode == 1


def test_netlist_without_a_top_fails(tmp_path):
    result = check(tmp_path, netlist(top="0"))
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "absent.json")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.strip().endswith("0 passed, 1 failed")


def test_truncated_netlist_fails(tmp_path):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist())[:300])
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    assert result.returncode == 1
