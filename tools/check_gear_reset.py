#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_gear_reset.py : control-link gearbox resets against their divider
#------------------------------------------------------------------------------
import json
import sys

LANES = 4


def flat_module(design):
    modules = design.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise ValueError("no modules in the netlist")
    tops = [module for module in modules.values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules, expected one flattened top level")
    return tops[0]


def port_net(cell, port):
    bits = cell.get("connections", {}).get(port)
    if not isinstance(bits, list) or len(bits) != 1:
        raise ValueError(f"port {port} of a {cell.get('type')} is not one bit")
    return bits[0]


def check(path):
    results = []

    def verdict(good, text):
        results.append((good, text))

    design = json.loads(open(path).read())
    cells = flat_module(design).get("cells", {})
    gearboxes = {name: cell for name, cell in cells.items() if cell.get("type") == "IDDRX2F"}
    dividers = {name: cell for name, cell in cells.items() if cell.get("type") == "CLKDIVF"}

    verdict(len(gearboxes) == LANES, f"{len(gearboxes)} IDDRX2F cells, expected {LANES}")
    edges = {port_net(cell, "ECLK") for cell in gearboxes.values()}
    verdict(len(edges) == 1, f"{len(edges)} edge clock nets on the IDDRX2F cells, expected one")

    # The control-link divider is the one on the gearboxes' edge clock.
    matching = {name: cell for name, cell in dividers.items() if port_net(cell, "CLKI") in edges}
    verdict(len(matching) == 1, f"{len(matching)} CLKDIVF cells on the gearboxes' edge clock, expected one")
    if len(matching) != 1 or not gearboxes:
        return results
    divider_name, divider = next(iter(matching.items()))
    divider_reset = port_net(divider, "RST")
    divided = port_net(divider, "CDIVX")
    verdict(isinstance(divider_reset, int), f"{divider_name}: RST is a net, not a constant")

    for name, cell in sorted(gearboxes.items()):
        verdict(port_net(cell, "SCLK") == divided, f"{name}: SCLK is the divided clock of {divider_name}")
        verdict(port_net(cell, "RST") == divider_reset, f"{name}: RST is the reset net of {divider_name}")
    return results


def main():
    if len(sys.argv) != 2:
        print("usage: check_gear_reset.py NETLIST.json", file=sys.stderr)
        return 2
    try:
        results = check(sys.argv[1])
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"check_gear_reset: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        print("0 passed, 1 failed")
        return 1
    for good, text in results:
        print(f"{'PASS' if good else 'FAIL'} {text}")
    failed = sum(1 for good, _ in results if not good)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
