#------------------------------------------------------------------------------
# test_domain_reset.py : datapath flip-flops take their domain's reset,
#                        proved equal outside reset by yosys
#------------------------------------------------------------------------------
import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT   = pathlib.Path(__file__).resolve().parents[1]
BUILD  = ROOT / "build" / "domain_reset"
SCRIPT = ROOT / "flow" / "domain_reset.py"
CASE   = ROOT / "tests" / "cases" / "flow" / "domain_reset.v"
ENV    = dict(os.environ, TMPDIR="/tmp")


def yosys(script):
    return subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=ENV)


def transform(script, target):
    return subprocess.run([sys.executable, str(script), str(BUILD / "before.json"), str(target), "datapath."],
                          capture_output=True, text=True)


def equal_outside_reset(target):
    # Both netlists start from one state and see the same inputs, with both
    # asynchronous resets held inactive; every output must agree in every cycle.
    return yosys(f"read_json {BUILD / 'before.json'}; rename ulsch_top gold; read_json {target}; "
                 "rename ulsch_top gate; async2sync; miter -equiv -flatten -make_assert gold gate miter; "
                 "hierarchy -top miter; sat -verify -tempinduct -prove-asserts -set-init-zero "
                 "-set in_rst 0 -set in_rst_n 1 -maxsteps 12 miter")


@pytest.fixture(scope="module")
def before():
    BUILD.mkdir(parents=True, exist_ok=True)
    result = yosys(f"read_verilog {CASE}; synth_ecp5 -nowidelut -top ulsch_top -run begin:map_ffs; "
                   f"select ulsch_top; write_json -selected {BUILD / 'before.json'}")
    assert result.returncode == 0, result.stderr
    return BUILD / "before.json"


def cells(path):
    design = json.load(open(path))
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")][0]
    return top["cells"], top["netnames"]


def test_datapath_flip_flops_take_the_reset(before):
    result = transform(SCRIPT, BUILD / "after.json")
    assert result.returncode == 0, result.stderr
    assert "8 flip-flops given their domain's reset in 2 of 2 domains, 2 outside datapath. " \
        "and 4 without a domain reset kept" in result.stdout
    after, names = cells(BUILD / "after.json")
    rst, rst_n = names["rst"]["bits"], names["rst_n"]["bits"]
    kinds = sorted(c["type"] for c in after.values() if c["type"].startswith("$_DFF"))
    assert kinds.count("$_DFF_PP0_") == 3              # q[1:0] and c[0]
    assert kinds.count("$_DFF_P_") == 4                # t and f[1:0], kept
    assert kinds.count("$_DFF_PP1_") == 1              # c[1], set in reset
    assert kinds.count("$_DFFE_PP0P_") == 2            # q[3:2]
    assert kinds.count("$_DFF_NN0_") == 4              # p[1:0] and cn
    assert kinds.count("$_DFFE_NN0N_") == 2            # p[3:2]
    for cell in after.values():
        if cell["type"] in ("$_DFF_PP0_", "$_DFFE_PP0P_"):
            assert cell["connections"]["R"] == rst
        if cell["type"] in ("$_DFF_NN0_", "$_DFFE_NN0N_"):
            assert cell["connections"]["R"] == rst_n


def test_equal_outside_reset(before):
    result = transform(SCRIPT, BUILD / "after.json")
    assert result.returncode == 0, result.stderr
    proof = equal_outside_reset(BUILD / "after.json")
    assert proof.returncode == 0, proof.stdout + proof.stderr


def test_planted_wrong_reset_net_fails(before):
    planted = BUILD / "planted.py"
    text = SCRIPT.read_text()
    swapped = text.replace('"Q": con["Q"], "R": list(net)}\n', '"Q": con["Q"], "R": con["D"]}\n', 1)
    assert swapped != text
    planted.write_text(swapped)
    result = transform(planted, BUILD / "planted.json")
    assert result.returncode == 0, result.stderr
    assert equal_outside_reset(BUILD / "planted.json").returncode != 0


def test_missing_prefix_fails(before):
    result = subprocess.run([sys.executable, str(SCRIPT), str(BUILD / "before.json"), str(BUILD / "x.json")],
                            capture_output=True, text=True)
    assert result.returncode != 0


def test_missing_netlist_fails():
    result = subprocess.run([sys.executable, str(SCRIPT), str(BUILD / "absent.json"), str(BUILD / "x.json"),
                             "datapath."],
                            capture_output=True, text=True)
    assert result.returncode != 0
