#------------------------------------------------------------------------------
# test_check_crossings.py : crossing-delay check on clean and faulty logs
#------------------------------------------------------------------------------
import pathlib
import subprocess
import sys

import pytest

ROOT  = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "crossings"
CHECK = ROOT / "tools" / "check_crossings.py"


def check(name):
    return subprocess.run([sys.executable, str(CHECK), str(CASES / name)], capture_output=True, text=True)


def test_clean_log_passes():
    result = check("routed_pass.log")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_sys    clk_dp          7.90      8.33  pass" in result.stdout
    assert "asynchronous endpoint, not bounded" in result.stdout
    assert "hold: no violation reported  pass" in result.stdout


def test_hold_violation_fails():
    result = check("hold_violation.log")
    assert result.returncode == 1
    assert "hold: 3 violations  FAIL" in result.stdout


def test_crossing_over_bound_fails():
    result = check("routed_over.log")
    assert result.returncode == 1
    assert "8.50      8.33  FAIL" in result.stdout


@pytest.mark.parametrize("name", ["placed_only.log", "no_delays.log", "unknown_clock.log", "missing.log"])
def test_incomplete_log_fails(name):
    result = check(name)
    assert result.returncode == 1
    assert result.stderr.startswith("check_crossings:")
