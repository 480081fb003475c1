#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_share.py: hold buffers' share of the routed cell area
# ----------------------------------------------------------------------------
"""usage: hold_share.py DEF LEF... [--limit PERCENT]

Cell area counts every standard cell of the DEF but fill, taps and decaps. Hold buffers are the
cells that hold repair names hold*, and every delay cell, which synthesis and the other repairs
never use. Exits 1 over the limit (default 2%), or where the DEF or a cell's size cannot be read.
"""

import re
import sys

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_")
DELAY    = re.compile(r"sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf)")
HOLD     = re.compile(r"hold\d+$")


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;",
                                               open(path).read(), re.S | re.M):
            sizes[macro] = float(width) * float(height)
    return sizes


def main():
    args = sys.argv[1:]
    limit = 2.0
    if "--limit" in args:
        index = args.index("--limit")
        limit = float(args[index + 1])
        del args[index:index + 2]
    if len(args) < 2:
        sys.exit(__doc__)
    sizes = cell_sizes(args[1:])
    text = open(args[0]).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        print("FAIL  hold_share  no COMPONENTS in %s" % args[0])
        return 1

    total = hold = 0.0
    count = 0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        if not master.startswith("sky130_fd_sc_hd__") or PHYSICAL.match(master):
            continue
        if master not in sizes:
            print("FAIL  hold_share  no size for %s of %s" % (master, name))
            return 1
        total += sizes[master]
        if HOLD.match(name) or DELAY.match(master):
            hold += sizes[master]
            count += 1
    if total == 0.0:
        print("FAIL  hold_share  no standard cells in %s" % args[0])
        return 1

    share = 100.0 * hold / total
    verdict = "PASS" if share <= limit else "FAIL"
    print("%s  hold_share  %.2f%% of cell area in %d hold buffers (%.0f of %.0f um2), limit %.1f%%"
          % (verdict, share, count, hold, total, limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
