#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_check.py: routed layout's figures against limits and pending rows
# ----------------------------------------------------------------------------
"""usage: route_check.py FIGURES [PENDING] [--slack-limit NS]

FIGURES holds the lines that flow/route_check.tcl writes, one figure a line. An item whose key
stands in PENDING (default signoff/pending) is reported OPEN with its figure and does not fail,
down to the figure that its row gives, if any.
A figure that is missing or cannot be read fails whatever PENDING says.
"""

import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split(None, 2)
        if len(words) >= 2:
            figures[words[0]] = (words[1], words[2].strip() if len(words) > 2 else "-")
    return figures


def read_pending(path):
    """Keys of the project's own open items (those without a colon), each with the figure down to
    which its row holds it open, where the row gives one as "setup down to FIGURE ns"."""
    keys = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            found = re.search(r"setup down to (-?[0-9.]+) ns", line)
            keys[words[0]] = float(found.group(1)) if found else None
    return keys


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------
class Items:
    def __init__(self, figures, pending):
        self.figures = figures
        self.pending = pending
        self.counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}

    def value(self, name):
        if name not in self.figures:
            return None, "-"
        text, where = self.figures[name]
        try:
            return float(text), where
        except ValueError:
            return None, where

    def report(self, verdict, key, text):
        self.counts[verdict] += 1
        print("%s  %-20s %s" % (verdict, key, text))

    def expect(self, key, name, passes, label, unit=""):
        value, where = self.value(name)
        if value is None:
            self.report("FAIL", key, "%s: figure %s cannot be read" % (label, name))
            return
        text = "%s %g%s (%s)" % (label, value, unit, where)
        if passes(value):
            self.report("PASS", key, text)
        elif key in self.pending and (self.pending[key] is None or value >= self.pending[key]):
            self.report("OPEN", key, text)
        else:
            self.report("FAIL", key, text)


def main():
    arguments = sys.argv[1:]
    slack_limit = 0.0
    if "--slack-limit" in arguments:
        at = arguments.index("--slack-limit")
        slack_limit = float(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) not in (1, 2):
        sys.exit(__doc__)
    pending = read_pending(arguments[1] if len(arguments) == 2 else "signoff/pending")
    try:
        figures = read_figures(arguments[0])
    except OSError as error:
        print("FAIL  route_check          figures cannot be read: %s" % error)
        sys.exit(1)
    items = Items(figures, pending)

    # layout
    items.expect("route_macros", "macros_illegal", lambda v: v == 0, "illegal macros")
    items.expect("route_supply", "supply_unconnected", lambda v: v == 0, "supply pins off their net")
    items.expect("route_supply", "supply_grid_failed", lambda v: v == 0, "supply nets failing the grid check")
    items.expect("route_unrouted", "nets_unrouted", lambda v: v == 0, "unrouted signal nets")
    items.expect("route_drc", "router_violations", lambda v: v == 0, "router violations")

    # constraints and slack of every mode at both corners
    for mode in MODES:
        for corner in CORNERS:
            place = "%s %s" % (mode, corner)
            suffix = "%s_%s" % (mode, corner)
            items.expect("route_unmatched", "unmatched_" + suffix, lambda v: v == 0,
                         "%s names matching nothing" % place)
            items.expect("route_unconstrained", "unconstrained_" + suffix, lambda v: v == 0,
                         "%s unconstrained endpoints" % place)
            for check in ("setup", "hold"):
                failing, _ = items.value("%s_failing_%s" % (check, suffix))
                label = "%s %s worst slack" % (place, check)
                if failing:
                    label += " (%d ends under 0)" % failing
                items.expect("route_" + check, "%s_%s" % (check, suffix), lambda v: v >= slack_limit,
                             label, " ns")

    counts = items.counts
    print("%d passed, %d open, %d failed" % (counts["PASS"], counts["OPEN"], counts["FAIL"]))
    sys.exit(1 if counts["FAIL"] else 0)


if __name__ == "__main__":
    main()
