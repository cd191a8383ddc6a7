#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_crossings.py : crossing bounds and hold result of a routed log
#------------------------------------------------------------------------------
# usage: tools/check_crossings.py PNR_LOG
import re
import sys
from pathlib import Path

FMAX  = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD  = re.compile(r"^Info: (\d+) Hold/min time violations")
DELAY = re.compile(r"^Info: Max delay (?:(posedge|negedge) )?(\S+)\s+-> (?:(posedge|negedge) )?(\S+)\s*:\s+([\d.]+) ns")


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def last_block(lines, pattern):
    # nextpnr prints the figures after placement and again after routing
    blocks, current, previous = [], [], -2
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            if number != previous + 1 and current:
                blocks.append(current)
                current = []
            current.append(match)
            previous = number
    if current:
        blocks.append(current)
    return blocks[-1] if blocks else []


def main():
    if len(sys.argv) != 2:
        print("usage: tools/check_crossings.py PNR_LOG", file=sys.stderr)
        return 2
    log = Path(sys.argv[1])
    if not log.is_file():
        print(f"check_crossings: {log} is missing", file=sys.stderr)
        return 1
    lines = log.read_text(errors="replace").splitlines()

    periods = {clock_name(match.group(1)): 1000.0 / float(match.group(4)) for match in last_block(lines, FMAX)}
    delays  = last_block(lines, DELAY)
    if not periods:
        print("check_crossings: no clock frequency lines in the log", file=sys.stderr)
        return 1
    if not delays:
        print("check_crossings: no cross-domain delay lines in the log", file=sys.stderr)
        return 1
    if not any("Routing" in line or "router" in line.lower() for line in lines):
        print("check_crossings: the log holds no routing, so delays are estimates", file=sys.stderr)
        return 1

    # Gray-coded pointers and synchronizer inputs must settle within one period
    # of the faster clock of the pair, so that bound is applied to every
    # crossing. Asynchronous endpoints (reset assertion, output enables) have
    # no bound and are listed.
    failed = False
    print(f"{'From':<10} {'To':<10} {'Delay ns':>9} {'Bound ns':>9}  Result")
    for match in delays:
        source, sink, delay = clock_name(match.group(2)), clock_name(match.group(4)), float(match.group(5))
        if "<async>" in (source, sink):
            print(f"{source:<10} {sink:<10} {delay:9.2f} {'-':>9}  asynchronous endpoint, not bounded")
            continue
        if source not in periods or sink not in periods:
            print(f"check_crossings: no period for {source} or {sink}", file=sys.stderr)
            return 1
        bound  = min(periods[source], periods[sink])
        result = "pass" if delay <= bound else "FAIL"
        failed |= result == "FAIL"
        print(f"{source:<10} {sink:<10} {delay:9.2f} {bound:9.2f}  {result}")

    # nextpnr prints the hold line only when a hold check fails
    holds = [int(match.group(1)) for match in map(HOLD.match, lines) if match]
    if holds:
        print(f"hold: {holds[-1]} violations  FAIL")
        failed = True
    else:
        print("hold: no violation reported  pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
