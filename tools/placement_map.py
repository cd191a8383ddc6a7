#!/usr/bin/env python3
#------------------------------------------------------------------------------
# placement_map.py : placed logic of a routed design coloured by unit
#------------------------------------------------------------------------------
# usage: tools/placement_map.py ROUTED_JSON OUT_SVG
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = (
    ("Host port",             r"host_port\.",                    "#1f77b4"),
    ("Scheduler",             r"datapath\.scheduler\.",          "#ff7f0e"),
    ("Lane 0",                r"datapath\.lanes\[0\]\.",         "#2ca02c"),
    ("Lane 1",                r"datapath\.lanes\[1\]\.",         "#98df8a"),
    ("Lane 2",                r"datapath\.lanes\[2\]\.",         "#17becf"),
    ("Lane 3",                r"datapath\.lanes\[3\]\.",         "#9edae5"),
    ("Placement, scrambling", r"datapath\.placement\.",          "#d62728"),
    ("Framer",                r"datapath\.framer\.",             "#9467bd"),
    ("Control-link receiver", r"ctl_receiver\.",                 "#8c564b"),
    ("Top level, I/O",        r"",                               "#7f7f7f"),
)
TILE = 8
BEL  = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for number, (_, prefix, _) in enumerate(UNITS):
        if re.match(prefix, name):
            return number
    return len(UNITS) - 1


def main():
    if len(sys.argv) != 3:
        print("usage: tools/placement_map.py ROUTED_JSON OUT_SVG", file=sys.stderr)
        return 2
    design = json.loads(Path(sys.argv[1]).read_text())
    top = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        print("placement_map: no single top module", file=sys.stderr)
        return 1

    # Majority unit of the logic and RAM cells of every tile
    tiles = defaultdict(Counter)
    placed = 0
    for name, cell in top[0]["cells"].items():
        if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
            continue
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
        placed += 1
    if not placed:
        print("placement_map: no placed cells in the netlist", file=sys.stderr)
        return 1

    width  = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    legend = 24 * len(UNITS) + 20
    lines  = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * TILE + 260}" '
              f'height="{max(height * TILE, legend)}" font-family="sans-serif" font-size="14">',
              f'<rect width="{width * TILE}" height="{height * TILE}" fill="#ffffff" stroke="#000000"/>']
    for (x, y), counts in sorted(tiles.items()):
        colour = UNITS[counts.most_common(1)[0][0]][2]
        lines.append(f'<rect x="{x * TILE}" y="{y * TILE}" width="{TILE - 1}" height="{TILE - 1}" fill="{colour}"/>')
    for number, (label, _, colour) in enumerate(UNITS):
        y = 20 + 24 * number
        lines.append(f'<rect x="{width * TILE + 16}" y="{y - 12}" width="14" height="14" fill="{colour}"/>')
        lines.append(f'<text x="{width * TILE + 38}" y="{y}">{label}</text>')
    lines.append("</svg>")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"placement_map: {placed} cells in {len(tiles)} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
