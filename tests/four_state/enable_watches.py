#------------------------------------------------------------------------------
# enable_watches.py : watches for every bidirectional buffer enable
#------------------------------------------------------------------------------
# The netlist must keep the hierarchy, so that each module name carries the
# instance path after a dollar sign (\sdram_io$ulsch_top.sdram_io).

import re
import sys

BANNER = """//------------------------------------------------------------------------------
// enables.svh : enable watches, written by enable_watches.py
//------------------------------------------------------------------------------
"""


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else name + " "


def main():
    netlist, top, target = sys.argv[1:4]
    module_path = None
    watches = []
    for line in open(netlist):
        module = re.match(r"module\s+(\S+)\s*\(", line)
        if module:
            name = module.group(1)
            if name == top:
                module_path = []
            elif re.fullmatch(rf"\\\w+\${top}(\.\w+)+", name):
                module_path = name.split("$", 1)[1].split(".")[1:]
            else:
                module_path = None
            continue
        cell = re.match(r"\s*BB\s+(\S+)\s*\(", line)
        if cell:
            if module_path is None:
                print(f"{netlist}: BB cell {cell.group(1)} in a module without a plain instance path")
                return 1
            instance = cell.group(1)
            plain = ".".join(module_path + [instance.lstrip("\\")])
            path = ".".join(["dut"] + module_path + [reference(instance)])
            watches.append((plain, path))
    if not watches:
        print(f"{netlist}: no BB cell found")
        return 1

    with open(target, "w") as out:
        out.write(BANNER + "\n")
        out.write(f"localparam int ENABLES = {len(watches)};\n\n")
        for index, (plain, path) in enumerate(watches):
            out.write(f'x_watch #(.NAME ("enable of {plain}")) enable_watch_{index} '
                      f"(dut.clk_sys, sys_armed, !{path}.T);\n")
    print(f"{len(watches)} enable watches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
