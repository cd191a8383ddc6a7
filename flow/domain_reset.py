#!/usr/bin/env python3
#------------------------------------------------------------------------------
# domain_reset.py : flip-flops without reset take their clock domain's reset
#------------------------------------------------------------------------------
# usage: flow/domain_reset.py IN.json OUT.json PREFIX...
#
# nextpnr lets flip-flops share a PLC only on one clock and one LSR net. The
# control registers of a clock domain carry the domain's asynchronous reset
# and the datapath registers none, so the two kinds, mixed throughout every
# unit, cannot share PLCs. Every flip-flop without a reset, on a clock whose
# flip-flops mostly carry one asynchronous reset, is given that reset, with
# reset value 0. Outside reset the flip-flop behaves as before; in reset it
# is cleared. Only flip-flops whose output net is named under one of the
# given hierarchy prefixes are changed, so crossing cells and registers that
# must keep their value through a reset are left alone where they lie
# outside them. A domain is a clock net and its edge; the domain's reset is
# the reset net and polarity most of its asynchronous-reset flip-flops use.
import json
import re
import sys
from collections import Counter, defaultdict

PLAIN  = re.compile(r"^\$_DFF_([NP])_$")
ENABLE = re.compile(r"^\$_DFFE_([NP])([NP])_$")
ASYNC  = re.compile(r"^\$_DFFE?_([NP])([NP])([01])([NP]?)_$")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: domain_reset.py IN.json OUT.json PREFIX...")
    source, target, prefixes = sys.argv[1], sys.argv[2], tuple(sys.argv[3:])
    design = json.load(open(source))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("domain_reset: no single top module")
    cells = tops[0]["cells"]

    # The names of each net bit that lie deepest in the hierarchy: a register
    # is named in the module that holds it, and only as a port above it
    names = {}
    for name, net in tops[0]["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            depth = name.count(".")
            if bit not in names or depth > names[bit][0]:
                names[bit] = (depth, [name])
            elif depth == names[bit][0]:
                names[bit][1].append(name)

    # The reset of each domain
    resets = defaultdict(Counter)
    for cell in cells.values():
        match = ASYNC.match(cell["type"])
        if match:
            clock, reset = match.group(1), match.group(2)
            con = cell["connections"]
            resets[(tuple(con["C"]), clock)][(tuple(con["R"]), reset)] += 1
    domain_reset = {domain: counts.most_common(1)[0][0] for domain, counts in resets.items()}

    given = Counter()
    outside = kept = 0
    for cell in cells.values():
        plain, enable = PLAIN.match(cell["type"]), ENABLE.match(cell["type"])
        if not plain and not enable:
            continue
        con = cell["connections"]
        clock = (plain or enable).group(1)
        domain = (tuple(con["C"]), clock)
        if domain not in domain_reset:
            kept += 1
            continue
        owners = names.get(con["Q"][0], (0, [""]))[1]
        if not all(owner.startswith(prefixes) for owner in owners):
            outside += 1
            continue
        net, polarity = domain_reset[domain]
        if plain:
            cell["type"] = f"$_DFF_{clock}{polarity}0_"
            cell["connections"] = {"C": con["C"], "D": con["D"], "Q": con["Q"], "R": list(net)}
            cell["port_directions"] = {"C": "input", "D": "input", "Q": "output", "R": "input"}
        else:
            cell["type"] = f"$_DFFE_{clock}{polarity}0{enable.group(2)}_"
            cell["connections"] = {"C": con["C"], "D": con["D"], "E": con["E"], "Q": con["Q"], "R": list(net)}
            cell["port_directions"] = {"C": "input", "D": "input", "E": "input", "Q": "output", "R": "input"}
        given[domain] += 1

    json.dump(design, open(target, "w"))
    print(f"domain_reset: {sum(given.values())} flip-flops given their domain's reset in "
          f"{len(given)} of {len(domain_reset)} domains, {outside} outside {' '.join(prefixes)} "
          f"and {kept} without a domain reset kept")


if __name__ == "__main__":
    main()
