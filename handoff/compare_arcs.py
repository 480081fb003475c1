# ----------------------------------------------------------------------------
# compare_arcs.py: Liberty view's port arcs against the routed timing
# ----------------------------------------------------------------------------
# Usage: compare_arcs.py ROUTED VIEW TOLERANCE_PS. Each file holds one line an arc: port, clock,
# check, transition, load in fF and slack in ns. Every arc of the routed figures must be in the
# view's figures within the tolerance, and a missing, unreadable or empty figure fails.

import re
import sys

routed_path, view_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
LINE = re.compile(r"^(\S+)\s+(\S+)\s+(setup|hold|late|early)\s+(rise|fall)\s+([\d.]+)\s+(\S+)$")


def read(path):
    arcs = {}
    unread = []
    with open(path) as file:
        for line in file:
            if not line.strip():
                continue
            found = LINE.match(line.strip())
            if not found:
                unread.append(line.strip())
                continue
            port, clock, check, transition, load, slack = found.groups()
            arcs[(port, clock, check, transition, float(load))] = slack
    return arcs, unread


routed, routed_unread = read(routed_path)
view, view_unread = read(view_path)
failed = 0
worst = (0.0, "none")
for line in routed_unread + view_unread:
    print("FAIL  unread line: %s" % line)
    failed += 1
if not routed:
    print("FAIL  no arcs in %s" % routed_path)
    failed += 1

for key in sorted(routed):
    port, clock, check, transition, load = key
    label = "%-16s %-8s %-5s %-4s %5.1f fF" % key
    if key not in view:
        print("FAIL  %s  missing from the view's figures" % label)
        failed += 1
        continue
    try:
        difference = (float(view[key]) - float(routed[key])) * 1000.0
    except ValueError:
        print("FAIL  %s  no path: routed %s, view %s" % (label, routed[key], view[key]))
        failed += 1
        continue
    good = abs(difference) <= tolerance
    if abs(difference) >= abs(worst[0]):
        worst = (difference, label)
    print("%s  %s  routed %9s  view %9s  %+7.1f ps" % ("PASS" if good else "FAIL", label, routed[key],
                                                       view[key], difference))
    failed += 0 if good else 1

for key in sorted(set(view) - set(routed)):
    print("FAIL  %-16s %-8s %-5s %-4s %5.1f fF  missing from the routed figures" % key)
    failed += 1

print("arcs %d, largest difference %+.1f ps (%s), tolerance %.1f ps, failed %d"
      % (len(routed), worst[0], worst[1], tolerance, failed))
sys.exit(1 if failed else 0)
