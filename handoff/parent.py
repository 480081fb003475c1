# ----------------------------------------------------------------------------
# parent.py: parent netlist holding one block by its ports
# ----------------------------------------------------------------------------
# Usage: parent.py NETLIST OUT. The parent has the block's ports, each joined to the block's pin
# of the same name, so that a view of the block can be timed and routed as the chip would use it.

import re
import sys

netlist, out = sys.argv[1:3]

# ----------------------------------------------------------------------------
# Block ports
# ----------------------------------------------------------------------------
ports = []
module = None
with open(netlist) as file:
    for line in file:
        found = re.match(r"\s*module\s+(\S+)\s*\(", line)
        if found and module is None:
            module = found.group(1)
            continue
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
        if found:
            ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            continue
        if module and re.match(r"\s*(wire|assign|\S+\s+\S+\s*\()", line):
            break

if module is None or not ports:
    print("parent.py: no module header with ports in %s" % netlist)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Parent
# ----------------------------------------------------------------------------
names = [name for _, _, name in ports]
with open(out, "w") as file:
    file.write("module %s_parent (%s);\n" % (module, ",\n    ".join(names)))
    for direction, width, name in ports:
        file.write(" %s %s%s;\n" % (direction, width + " " if width else "", name))
    file.write("\n %s u_%s (%s);\n" % (module, module, ",\n    ".join(".%s(%s)" % (name, name) for name in names)))
    file.write("endmodule\n")
print("parent.py: %s_parent with %d ports, %s" % (module, len(ports), out))
