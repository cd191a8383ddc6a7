#!/usr/bin/env python3
#------------------------------------------------------------------------------
# reset_to_logic.py : small synchronous-reset groups moved into LUT logic
#------------------------------------------------------------------------------
# usage: flow/reset_to_logic.py IN.json OUT.json LIMIT
#
# nextpnr lets flip-flops share a PLC only on one clock and one LSR net, so a
# synchronous reset shared by only a few flip-flops keeps a PLC to itself.
# The reset of every group of at most LIMIT flip-flops on one clock and reset
# net is turned into a gate on D (and on the enable, where the reset overrides
# it), so those flip-flops need no LSR.
import json
import re
import sys
from collections import Counter

SYNC = re.compile(r"^\$_(SDFF|SDFFE|SDFFCE)_([NP])([NP])([01])([NP]?)_$")


def main():
    source, target, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    design = json.load(open(source))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("reset_to_logic: no single top module")
    cells = tops[0]["cells"]

    groups = Counter()
    for cell in cells.values():
        if SYNC.match(cell["type"]):
            groups[(tuple(cell["connections"]["C"]), tuple(cell["connections"]["R"]))] += 1

    serial = 0

    def net():
        nonlocal serial
        serial += 1
        return f"reset_logic_{serial}"

    moved = 0
    additions = {}
    netnames = tops[0]["netnames"]
    bits = max([b for n in netnames.values() for b in n["bits"] if isinstance(b, int)] +
               [b for c in cells.values() for v in c["connections"].values()
                for b in v if isinstance(b, int)]) + 1

    def new_bit():
        nonlocal bits
        bits += 1
        netnames[f"$reset_logic_net_{bits - 1}"] = {"hide_name": 1, "bits": [bits - 1], "attributes": {}}
        return bits - 1

    for name, cell in list(cells.items()):
        match = SYNC.match(cell["type"])
        if not match:
            continue
        kind, clock, reset, value, enable = match.groups()
        con = cell["connections"]
        if groups[(tuple(con["C"]), tuple(con["R"]))] > limit:
            continue
        moved += 1

        # D gated by the active reset: cleared for a reset value of 0, set for 1
        gate = {("P", "0"): "$_ANDNOT_", ("N", "0"): "$_AND_",
                ("P", "1"): "$_OR_", ("N", "1"): "$_ORNOT_"}[(reset, value)]
        gated = [new_bit()]
        additions[net()] = {"type": gate, "parameters": {}, "attributes": {},
                            "port_directions": {"A": "input", "B": "input", "Y": "output"},
                            "connections": {"A": con["D"], "B": con["R"], "Y": gated}}

        if kind == "SDFF":
            cell["type"] = f"$_DFF_{clock}_"
            cell["connections"] = {"C": con["C"], "D": gated, "Q": con["Q"]}
            cell["port_directions"] = {"C": "input", "D": "input", "Q": "output"}
            continue

        # A reset that overrides the enable also opens it
        enabled = con["E"]
        if kind == "SDFFE":
            gate, ports = {("P", "P"): ("$_OR_", ("E", "R")), ("P", "N"): ("$_ORNOT_", ("E", "R")),
                           ("N", "P"): ("$_ORNOT_", ("R", "E")), ("N", "N"): ("$_NAND_", ("E", "R"))}[(enable, reset)]
            enabled = [new_bit()]
            additions[net()] = {"type": gate, "parameters": {}, "attributes": {},
                                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                                "connections": {"A": con[ports[0]], "B": con[ports[1]], "Y": enabled}}
            enable = "P"
        cell["type"] = f"$_DFFE_{clock}{enable}_"
        cell["connections"] = {"C": con["C"], "D": gated, "E": enabled, "Q": con["Q"]}
        cell["port_directions"] = {"C": "input", "D": "input", "E": "input", "Q": "output"}

    cells.update(additions)
    json.dump(design, open(target, "w"))
    print(f"reset_to_logic: {moved} flip-flops in groups of at most {limit} moved to LUT logic, "
          f"{sum(1 for v in groups.values() if v <= limit)} of {len(groups)} groups")


if __name__ == "__main__":
    main()
