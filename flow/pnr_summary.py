#!/usr/bin/env python3
#------------------------------------------------------------------------------
# pnr_summary.py : utilization per unit and Fmax per clock of a run
#------------------------------------------------------------------------------
# usage: flow/pnr_summary.py RUNDIR [NETLIST]
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Unit, hierarchy prefix, instances, LUT and RAM estimate per instance
UNITS = (
    ("Host port",             r"host_port\.",                        1, 4500, 12),
    ("Scheduler",             r"datapath\.scheduler\.",              1, 3500, 20),
    ("Lane",                  r"datapath\.lanes\[\d\]\.",            4, 6900, 18),
    ("Placement, scrambling", r"datapath\.placement\.",              1, 10000, 32),
    ("Framer",                r"datapath\.framer\.",                 1, None, 2),
    ("Control-link receiver", r"ctl_receiver\.",                     1, None, 6),
    ("Datapath glue",         r"datapath\.",                         1, None, None),
    ("Top level",             r"",                                   1, None, 0),
)
SHARED_ESTIMATE = (("Framer", "Control-link receiver"), 2500)

CLOCKS = {"clk_sys": "clk_sys", "clk_gtx": "clk_gtx", "clk_dp": "clk_dp", "clk_ctl": "clk_ctl",
          "rgmii_rxc$TRELLIS_IO_IN": "clk_rx", "ref_clk$TRELLIS_IO_IN": "ref_clk"}


def unit_of(name):
    for unit, prefix, *_ in UNITS:
        if re.match(prefix, name):
            return unit
    return "Top level"


def count_cells(netlist):
    design = json.loads(Path(netlist).read_text())
    top = [module for module in design["modules"].values()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise SystemExit(f"pnr_summary: no single top module in {netlist}")
    counts = defaultdict(Counter)
    for name, cell in top[0]["cells"].items():
        counts[unit_of(name)][cell["type"]] += 1
    return counts


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule   = "  ".join("=" * width for width in widths)
    lines  = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def log_utilization(log):
    device = []
    for line in log.splitlines():
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", line)
        if match:
            device.append((match.group(1), int(match.group(2)), int(match.group(3))))
    return device


def main():
    run     = Path(sys.argv[1])
    netlist = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("build/synth/ulsch_top.json")
    report  = json.loads((run / "report.json").read_text()) if (run / "report.json").exists() else None

    counts = count_cells(netlist)
    rows   = []
    for unit, _, instances, luts, rams in UNITS:
        cells     = counts.get(unit, Counter())
        lut_count = cells["LUT4"] + 2 * cells["CCU2C"]
        estimate  = "" if luts is None else f"{instances * luts:,}"
        ram_limit = "" if rams is None else str(instances * rams)
        rows.append((unit, instances, f"{lut_count:,}", estimate, f"{cells['TRELLIS_FF']:,}",
                     cells["DP16KD"], ram_limit, cells["TRELLIS_DPR16X4"]))
    shared = sum(int(row[2].replace(",", "")) for row in rows if row[0] in SHARED_ESTIMATE[0])
    total  = Counter()
    for cells in counts.values():
        total.update(cells)
    rows.append(("Total", "", f"{total['LUT4'] + 2 * total['CCU2C']:,}", "", f"{total['TRELLIS_FF']:,}",
                 total["DP16KD"], "", f"{total['TRELLIS_DPR16X4']:,}"))
    print("Utilization per unit, LUTs counted as LUT4 plus two per CCU2C")
    print()
    print(table(rows, ("Unit", "Count", "LUTs", "Estimate", "FFs", "DP16KD", "Estimate", "DPR16X4")))
    print()
    print(f"Framer and control-link receiver together: {shared:,} LUTs against {SHARED_ESTIMATE[1]:,}")
    print()

    if report:
        device = [(kind, value["used"], value["available"]) for kind, value in sorted(report["utilization"].items())]
    else:
        device = log_utilization((run / "pnr.log").read_text(errors="replace"))
    device = [(kind, used, available) for kind, used, available in device if used]
    failed = not device or any(used > available for _, used, available in device)
    print(table([(kind, f"{used:,}", f"{available:,}", f"{100 * used / available:.0f} %")
                 for kind, used, available in device], ("Cell", "Used", "Available", "Share")))
    print()

    if not report:
        print("No timing report: place and route did not finish.")
        return 1
    clocks = []
    for net, value in sorted(report["fmax"].items()):
        name = CLOCKS.get(net.replace("$glbnet$", ""), net)
        status = "pass" if value["achieved"] >= value["constraint"] else "fail"
        failed |= status == "fail"
        clocks.append((name, f"{value['constraint']:.1f}", f"{value['achieved']:.1f}", status))
    print(table(clocks, ("Clock", "Target MHz", "Fmax MHz", "Result")))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
