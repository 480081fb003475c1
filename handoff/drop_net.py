# ----------------------------------------------------------------------------
# drop_net.py: copy of a SPEF without one net's wires
# ----------------------------------------------------------------------------
# Usage: drop_net.py SPEF NET OUT. Serves the timing read-back's failing case.

import sys

source, net, out = sys.argv[1:4]
index = None
dropped = False
skipping = False
with open(source) as file, open(out, "w") as copy:
    for line in file:
        words = line.split()
        if index is None and len(words) == 2 and words[0].startswith("*") and words[1] == net:
            index = words[0]
        if words[:1] == ["*D_NET"] and len(words) > 1 and words[1] in (index, net):
            skipping = dropped = True
        if not skipping:
            copy.write(line)
        elif words[:1] == ["*END"]:
            skipping = False

if not dropped:
    print("drop_net.py: no net %s in %s" % (net, source))
    sys.exit(1)
print("drop_net.py: %s dropped from %s" % (net, out))
