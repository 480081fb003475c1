#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_nets.py: nets whose wiring the metal revision changed
# ----------------------------------------------------------------------------
"""usage: metal_nets.py START_DEF METAL_DEF CHANGED_NETS REPORT

Compares the routing of every net of the two DEFs, segment by segment. Nets named in
CHANGED_NETS are the change's own; any other net whose wiring differs made way for them. The
check fails if a clock net made way, or if a net of either DEF is missing from the other.
"""

import re
import sys


def read_nets(path):
    text = open(path).read()
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        sys.exit("metal_nets.py: FAIL  no NETS section in " + path)
    nets = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        clock = "+ USE CLOCK" in statement
        start = statement.find("+ ROUTED")
        wiring = " ".join(statement[start + 8:].split()) if start >= 0 else ""
        segments = frozenset(part.strip() for part in re.split(r"\bNEW\b", wiring) if part.strip())
        nets[name] = (clock, segments)
    return nets


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    start, metal = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    changed = set(open(sys.argv[3]).read().split())
    missing = sorted(set(start) ^ set(metal))
    moved = sorted(name for name in start if name in metal and name not in changed
                   and start[name][1] != metal[name][1])
    clocks = [name for name in moved if start[name][0]]
    with open(sys.argv[4], "w") as report:
        report.write("nets of the change          %d\n" % len(changed))
        report.write("other nets that made way    %d\n" % len(moved))
        report.write("clock nets that made way    %d\n" % len(clocks))
        report.write("nets in one DEF alone       %d\n" % len(missing))
        for name in moved:
            report.write("moved  %s\n" % name)
    print("metal_nets.py: %d nets of the change, %d other nets made way, %d of them clock nets"
          % (len(changed), len(moved), len(clocks)))
    if clocks or missing:
        print("FAIL  metal_nets  %d clock nets moved, %d nets in one DEF alone" % (len(clocks), len(missing)))
        sys.exit(1)
    print("PASS  metal_nets  no clock net moved, every net in both DEFs")


if __name__ == "__main__":
    main()
