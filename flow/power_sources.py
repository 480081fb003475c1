# ----------------------------------------------------------------------------
# power_sources.py: supply feed points of the sign-off's drop analysis
# ----------------------------------------------------------------------------
# The chip's grid meets the block at the west and east ends of the met5 straps, where the
# floorplan puts the block's supply pins, so each pin's centre is a feed point of its net.

import re
import sys


def supply_pins(path):
    """Centres of the supply pins on met5 as {net: [(x, y)]}, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    found = {}
    for entry in pins.split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET (\S+).*\+ USE (POWER|GROUND)", entry, re.S)
        if not head:
            continue
        net = head.group(2)
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                                r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry):
            layer, x0, y0, x1, y1, x, y = port.groups()
            if layer != "met5":
                continue
            centre_x = (int(x) + (int(x0) + int(x1)) / 2) / units
            centre_y = (int(y) + (int(y0) + int(y1)) / 2) / units
            found.setdefault(net, []).append((centre_x, centre_y))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py DEF OUT")
    pins = supply_pins(sys.argv[1])
    if sorted(pins) != ["VDD", "VSS"] or any(len(points) < 2 for points in pins.values()):
        sys.exit("power_sources.py: no met5 pins of VDD and VSS in %s" % sys.argv[1])
    lines = ["# " + "-" * 76,
             "# roir.power.toml: supply feed points of the drop analysis",
             "# " + "-" * 76,
             "# Written by flow/power_sources.py from the floorplan's DEF: one point at each",
             "# supply pin, at the west and east ends of the met5 straps.",
             "",
             "[power]"]
    for net in sorted(pins):
        points = sorted(pins[net], key=lambda point: (point[1], point[0]))
        lines.append("sources.%s = [" % net)
        lines += ['    ["met5", %.3f, %.3f],' % point for point in points]
        lines.append("]")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print("power_sources.py: %s" % ", ".join("%s %d points" % (net, len(pins[net])) for net in sorted(pins)))


if __name__ == "__main__":
    main()
