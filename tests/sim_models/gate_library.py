#------------------------------------------------------------------------------
# gate_library.py : cell library for a gate-level run, models checked
#------------------------------------------------------------------------------
# usage: gate_library.py LIBRARY NETLIST OUTPUT MODEL...
# The yosys cell library declares some cells as empty black boxes, and a
# simulator drives their outputs with zeros without a word. Every cell that
# the netlist instantiates must therefore have a body in the library or in
# one of the project's models. A black box that a model replaces is left out
# of the copy written to OUTPUT, so that each cell is defined once. The run
# defines NO_INCLUDES, so files included under that guard are not read.

import re
import sys
from pathlib import Path

MODULE = re.compile(r"(\(\*\s*blackbox\s*\*\)\s*)?\bmodule\s+(\w+)(.*?)\bendmodule\b[^\n]*\n?", re.S)
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)
GUARDED = re.compile(r"`ifndef\s+NO_INCLUDES\b.*?`endif", re.S)
CELL = re.compile(r"^  ([A-Za-z_][\w$]*) (?:#\(|\\?\S+\s+\()", re.M)


def modules(text):
    """Name, black-box flag and source span of every module in the text."""
    found = []
    for match in MODULE.finditer(text):
        body = re.sub(r"//[^\n]*", "", match.group(3))
        header_end = body.find(");")
        statements = body[header_end + 2:].strip() if header_end >= 0 else ""
        empty = not re.sub(r"\bparameter\b[^;]*;", "", statements).strip()
        found.append((match.group(2), bool(match.group(1)) or empty, match.span()))
    return found


def main():
    if len(sys.argv) < 4:
        print("usage: gate_library.py LIBRARY NETLIST OUTPUT MODEL...")
        return 2
    library, netlist, output = (Path(name) for name in sys.argv[1:4])
    model_files = [Path(name) for name in sys.argv[4:]]

    # Library and the files it includes
    text = library.read_text()
    defined = {}
    for name, blackbox, _ in modules(text):
        defined[name] = "black box" if blackbox else "library"
    for include in INCLUDE.findall(GUARDED.sub("", text)):
        path = library.parent / include
        if not path.is_file():
            print(f"FAIL {library}: included file {path} is missing")
            return 1
        for name, blackbox, _ in modules(path.read_text()):
            defined.setdefault(name, "black box" if blackbox else "library")

    # Project models
    modelled = set()
    for path in model_files:
        for name, blackbox, _ in modules(path.read_text()):
            if blackbox:
                print(f"FAIL {path}: module {name} has no body")
                return 1
            if defined.get(name) == "library":
                print(f"FAIL {path}: {name} is also modelled in {library}, so it would be defined twice")
                return 1
            modelled.add(name)

    # Cells of the netlist
    netlist_text = netlist.read_text()
    own = {name for name, _, _ in modules(netlist_text)}
    cells = sorted(set(CELL.findall(netlist_text)) - own)
    if not cells:
        print(f"FAIL {netlist}: no cell instance found")
        return 1
    missing = [cell for cell in cells if cell not in modelled and defined.get(cell) != "library"]
    for cell in missing:
        state = defined.get(cell, "undefined")
        print(f"FAIL cell {cell} of {netlist} has no simulation model ({state} in {library})")
    if missing:
        return 1

    # Copy without the replaced black boxes
    pieces = []
    position = 0
    for name, blackbox, (start, end) in modules(text):
        if name in modelled and blackbox:
            pieces.append(text[position:start])
            position = end
    pieces.append(text[position:])
    output.write_text("".join(pieces))
    replaced = sorted(cell for cell in cells if cell in modelled)
    print(f"{len(cells)} cell types, project models for {' '.join(replaced)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
