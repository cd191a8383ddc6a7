#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_unit_paths.py : combinational input-to-output paths of one unit
#------------------------------------------------------------------------------
# usage: tools/check_unit_paths.py NETLIST.json [--module NAME] [--clock PORT]
#          [--reset PORT] [--allow INPUT:OUTPUT] [--allow-file FILE] [--trace]
import argparse
import json
import re
import sys
from collections import deque

GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_MUX4_", "$_MUX8_", "$_MUX16_",
         "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_TBUF_"}

FLOPS = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[NP01]+_$"
                   r"|^\$(ff|dff|dffe|adff|adffe|sdff|sdffe|sdffce|dffsr|dffsre|aldff|aldffe)$")

# A latch is open for part of the cycle, so it is taken as transparent from
# every input to Q. On the ECP5 it becomes a LUT that feeds itself.
LATCHES = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_[NP01]+_$|^\$(dlatch|adlatch|dlatchsr|sr)$")

SINKS = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo",
         "$meminit", "$meminit_v2"}

MEMORIES      = {"$mem", "$mem_v2"}
READ_PORTS    = {"$memrd", "$memrd_v2"}
WRITE_PORTS   = {"$memwr", "$memwr_v2"}


class NetlistError(Exception):
    pass


#==============================================================================
# Netlist reading
#==============================================================================

def parameter(cell, name):
    value = cell.get("parameters", {}).get(name)
    if value is None:
        raise NetlistError(f"{cell['type']} cell {cell['name']} has no {name} parameter")
    if isinstance(value, int):
        return format(value, "b")
    return str(value).strip()


def integer(cell, name):
    text = parameter(cell, name)
    if not re.fullmatch(r"[01]+", text):
        raise NetlistError(f"{cell['type']} cell {cell['name']}: {name} is {text!r}")
    return int(text, 2)


def port_flags(cell, name, ports):
    # Parameters are written MSB first, and one bit per port. A bit that is
    # not 0 or 1 is read as 0, which makes the port asynchronous.
    text = parameter(cell, name).rjust(ports, "0")
    if len(text) != ports:
        raise NetlistError(f"{cell['type']} cell {cell['name']}: {name} has {len(text)} bits for {ports} ports")
    return [text[len(text) - 1 - port] == "1" for port in range(ports)]


def bits(cell, port, width):
    connection = cell["connections"].get(port, [])
    if len(connection) != width:
        raise NetlistError(f"{cell['type']} cell {cell['name']}: {port} has {len(connection)} bits, "
                           f"{width} expected")
    return connection


def slices(connection, width):
    return [connection[index * width:(index + 1) * width] for index in range(len(connection) // width)]


def memory_arcs(cell):
    """Arcs of a $mem or $mem_v2 cell, each a pair of (source bits, sink bits)."""
    width  = integer(cell, "WIDTH")
    abits  = integer(cell, "ABITS")
    reads  = integer(cell, "RD_PORTS")
    writes = integer(cell, "WR_PORTS")
    read_clocked  = port_flags(cell, "RD_CLK_ENABLE", reads) if reads else []
    write_clocked = port_flags(cell, "WR_CLK_ENABLE", writes) if writes else []

    read_data    = slices(bits(cell, "RD_DATA", reads * width), width) if width else [[]] * reads
    read_address = slices(bits(cell, "RD_ADDR", reads * abits), abits) if abits else [[]] * reads
    read_enable  = bits(cell, "RD_EN", reads) if "RD_EN" in cell["connections"] else []
    write_sources = []
    for port in range(writes):
        if not write_clocked[port]:
            write_sources += bits(cell, "WR_ADDR", writes * abits)[port * abits:(port + 1) * abits]
            write_sources += bits(cell, "WR_DATA", writes * width)[port * width:(port + 1) * width]
            write_sources += bits(cell, "WR_EN", writes * width)[port * width:(port + 1) * width]

    # A clocked read port holds its data in a register, transparent or not,
    # so it breaks the path. Its asynchronous reset is treated as a flop's.
    arcs = []
    for port in range(reads):
        if read_clocked[port]:
            continue
        sources = list(read_address[port]) + write_sources
        if read_enable:
            sources.append(read_enable[port])
        arcs.append((sources, read_data[port]))
    return arcs


def cell_arcs(cell, memories):
    kind = cell["type"]
    directions = cell.get("port_directions", {})
    if kind in GATES:
        outputs = ["Y"]
    elif FLOPS.match(kind) or kind in SINKS:
        return []
    elif LATCHES.match(kind):
        outputs = ["Q"]
    elif kind in MEMORIES:
        return memory_arcs(cell)
    elif kind in READ_PORTS:
        if integer(cell, "CLK_ENABLE"):
            return []
        memory = memories.setdefault(parameter(cell, "MEMID"), {"reads": [], "writes": []})
        sources = list(cell["connections"].get("ADDR", [])) + list(cell["connections"].get("EN", []))
        memory["reads"].append((sources, cell["connections"].get("DATA", [])))
        return []
    elif kind in WRITE_PORTS:
        if not integer(cell, "CLK_ENABLE"):
            memory = memories.setdefault(parameter(cell, "MEMID"), {"reads": [], "writes": []})
            for port in ("ADDR", "DATA", "EN"):
                memory["writes"] += cell["connections"].get(port, [])
        return []
    else:
        raise NetlistError(f"cell {cell['name']} is of type {kind}, whose paths are not known "
                           "(the netlist must be flattened to generic gates)")

    for port, direction in directions.items():
        if (direction == "output") != (port in outputs):
            raise NetlistError(f"{kind} cell {cell['name']}: port {port} is an {direction}")
    sources = [bit for port, connection in cell["connections"].items() if port not in outputs
               for bit in connection]
    sinks   = [bit for port in outputs for bit in cell["connections"].get(port, [])]
    return [(sources, sinks)]


def read_module(path, name):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise NetlistError(f"{path} holds no modules")
    if name is None:
        tops = [key for key, module in modules.items()
                if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
        if len(tops) != 1:
            raise NetlistError(f"{path} has {len(tops)} top modules, name one with --module")
        name = tops[0]
    if name not in modules:
        raise NetlistError(f"module {name} is not in {path}")
    return name, modules[name]


#==============================================================================
# Path search
#==============================================================================

class Unit:
    def __init__(self, name, module):
        self.name    = name
        self.inputs  = {}
        self.outputs = {}
        for port, entry in module.get("ports", {}).items():
            if entry["direction"] in ("input", "inout"):
                self.inputs[port] = entry["bits"]
            if entry["direction"] in ("output", "inout"):
                self.outputs[port] = entry["bits"]
        if not self.outputs:
            raise NetlistError(f"module {name} has no output ports")

        # net -> list of (cell, sink nets)
        self.fanout = {}
        self.cells  = module.get("cells", {})
        memories = {}
        for cell_name, cell in self.cells.items():
            cell = dict(cell, name=cell_name)
            for sources, sinks in cell_arcs(cell, memories):
                self.add(cell_name, sources, sinks)
        for memid, memory in memories.items():
            for sources, sinks in memory["reads"]:
                self.add(memid, sources + memory["writes"], sinks)

        # port names first, so a port bit is shown under its own name
        self.names = {}
        ports = module.get("ports", {})
        netnames = module.get("netnames", {})
        for net_name, entry in sorted(netnames.items(), key=lambda item: item[0] not in ports):
            if entry.get("hide_name"):
                continue
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, net_name if len(entry["bits"]) == 1 else f"{net_name}[{index}]")

    def add(self, cell_name, sources, sinks):
        sinks = [bit for bit in sinks if isinstance(bit, int)]
        if not sinks:
            return
        for bit in sources:
            if isinstance(bit, int):
                self.fanout.setdefault(bit, []).append((cell_name, sinks))

    def reach(self, sources):
        """Sets of source port names reaching each net."""
        reached = {}
        queue = deque()
        for port in sources:
            for bit in self.inputs[port]:
                if isinstance(bit, int):
                    reached.setdefault(bit, set()).add(port)
                    queue.append(bit)
        while queue:
            net = queue.popleft()
            ports = reached[net]
            for _, sinks in self.fanout.get(net, []):
                for sink in sinks:
                    known = reached.setdefault(sink, set())
                    if not ports <= known:
                        known |= ports
                        queue.append(sink)
        return reached

    def pairs(self, sources):
        reached = self.reach(sources)
        found = set()
        for output, output_bits in self.outputs.items():
            for bit in output_bits:
                for port in reached.get(bit, ()):
                    found.add((port, output))
        return found

    def trace(self, source, sink):
        """Named nets and source lines of one bit path from source to sink."""
        targets = {bit for bit in self.outputs[sink] if isinstance(bit, int)}
        parent = {}
        queue = deque()
        for bit in self.inputs[source]:
            if isinstance(bit, int) and bit not in parent:
                parent[bit] = None
                queue.append(bit)
        end = None
        while queue:
            net = queue.popleft()
            if net in targets:
                end = net
                break
            for cell_name, sinks in self.fanout.get(net, []):
                for bit in sinks:
                    if bit not in parent:
                        parent[bit] = (net, cell_name)
                        queue.append(bit)
        steps = []
        while end is not None:
            link = parent[end]
            cell = self.cells.get(link[1], {}) if link else {}
            steps.append((end, cell.get("attributes", {}).get("src", "")))
            end = link[0] if link else None
        steps.reverse()

        names, lines = [], []
        for net, source_text in steps:
            if net in self.names and (not names or names[-1] != self.names[net]):
                names.append(self.names[net])
            for place in source_text.split("|"):
                line = re.sub(r"\.\d+(-\d+\.\d+)?$", "", place)
                if line and line not in lines:
                    lines.append(line)
        return names, lines


#==============================================================================
# Allow list
#==============================================================================

def read_allowed(path, unit):
    allowed = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read the allow list {path}: {error}")
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            raise NetlistError(f"{path}:{line_number}: a line needs a unit, an input, an output and a reason")
        if fields[0] == unit:
            allowed[(fields[1], fields[2])] = fields[3]
    return allowed


def main():
    parser = argparse.ArgumentParser(description="combinational input-to-output paths of one unit")
    parser.add_argument("netlist")
    parser.add_argument("--module")
    parser.add_argument("--clock", action="append", default=[], help="clock input, not a path source")
    parser.add_argument("--reset", action="append", default=[], help="reset input, not a path source")
    parser.add_argument("--allow", action="append", default=[], metavar="INPUT:OUTPUT")
    parser.add_argument("--allow-file")
    parser.add_argument("--trace", action="store_true", help="print one bit path of each pair")
    options = parser.parse_args()

    try:
        name, module = read_module(options.netlist, options.module)
        unit = Unit(name, module)
        allowed = read_allowed(options.allow_file, name) if options.allow_file else {}
        for entry in options.allow:
            if entry.count(":") != 1:
                raise NetlistError(f"--allow {entry} is not INPUT:OUTPUT")
            allowed[tuple(entry.split(":"))] = "given on the command line"
        excluded = options.clock + options.reset
        for port in excluded:
            if port not in unit.inputs:
                raise NetlistError(f"{port} is not an input of {name}")
        for source, sink in allowed:
            if source not in unit.inputs or sink not in unit.outputs:
                raise NetlistError(f"allowed pair {source} -> {sink} is not an input and an output of {name}")
        found = unit.pairs([port for port in unit.inputs if port not in excluded])
    except (NetlistError, KeyError, TypeError, AttributeError, ValueError, IndexError) as error:
        text = error.args[0] if isinstance(error, NetlistError) else f"malformed netlist ({error!r})"
        print(f"check_unit_paths: {options.netlist}: {text}", file=sys.stderr)
        return 1

    sources = len([port for port in unit.inputs if port not in excluded])
    print(f"{name}: {sources} inputs, {len(unit.outputs)} outputs, {len(unit.cells)} cells, "
          f"{len(found)} combinational pairs")
    failed = 0
    width_in  = max([len(source) for source, _ in found] + [5])
    width_out = max([len(sink) for _, sink in found] + [6])
    for source, sink in sorted(found):
        if (source, sink) in allowed:
            result = f"allowed, {allowed[(source, sink)]}"
        else:
            result = "FAIL"
            failed += 1
        print(f"  {source:<{width_in}} -> {sink:<{width_out}}  {result}")
        if options.trace:
            names, lines = unit.trace(source, sink)
            print(f"      via   {' > '.join(names)}")
            for line in lines:
                print(f"      line  {line}")
    for source, sink in sorted(set(allowed) - found):
        print(f"  {source:<{width_in}} -> {sink:<{width_out}}  allowed but no longer found")
    print(f"{name}: {failed} not allowed" if failed else f"{name}: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
