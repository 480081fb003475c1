# ----------------------------------------------------------------------------
# pin_map.py: pins of a routed DEF by edge and interface
# ----------------------------------------------------------------------------
# Usage: pin_map.py DEF OUT. Positions are pin centres in um along the edge, from the south-west
# corner; the ingest pins are also listed by channel.

import re
import sys
from collections import defaultdict

definition, out = sys.argv[1:3]

# ----------------------------------------------------------------------------
# Pins of the DEF
# ----------------------------------------------------------------------------
units = 1000.0
die = None
pins = []
name = layer = None
inside = False
with open(definition) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if found:
            die = [float(value) / units for value in found.groups()]
        if line.startswith("PINS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END PINS"):
            break
        found = re.match(r"\s*- (\S+) \+ NET", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*\+ LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", line)
        if found and name:
            pins.append((name, layer, float(found.group(1)) / units, float(found.group(2)) / units))

if die is None or not pins:
    print("pin_map.py: no die area or pins in %s" % definition)
    sys.exit(1)
width, height = die[2] - die[0], die[3] - die[1]


def edge(x, y):
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(distances, key=distances.get)


def interface(pin):
    if pin.startswith("ing_"):
        return "ingest"
    if pin.startswith("l1a_"):
        return "L1 accept"
    if pin.startswith("reg_"):
        return "register port"
    if pin.startswith("lane_"):
        return "lanes"
    if pin in ("core_clk", "core_rst_n"):
        return pin
    if pin in ("VDD", "VSS"):
        return "supply " + pin
    return "test"


def channel(pin):
    found = re.match(r"ing_(data|valid|ready)\[(\d+)\]", pin)
    if not found:
        return None
    bit = int(found.group(2))
    return bit // 32 if found.group(1) == "data" else bit


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
groups = defaultdict(list)
channels = defaultdict(list)
for pin, layer, x, y in pins:
    side = edge(x, y)
    along = x if side in ("south", "north") else y
    groups[(interface(pin), side, layer)].append(along)
    if channel(pin) is not None:
        channels[channel(pin)].append(along)

with open(out, "w") as file:
    file.write("die %.2f x %.2f um, %d pin shapes\n\n" % (width, height, len(pins)))
    file.write("%-16s %-6s %-6s %6s %10s %10s\n" % ("interface", "edge", "layer", "pins", "from_um", "to_um"))
    order = {"south": 0, "west": 1, "east": 2, "north": 3}
    for (group, side, layer), places in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]))):
        file.write("%-16s %-6s %-6s %6d %10.2f %10.2f\n" % (group, side, layer, len(places), min(places), max(places)))
    file.write("\n%-8s %6s %10s %10s\n" % ("channel", "pins", "from_um", "to_um"))
    for number in sorted(channels):
        places = channels[number]
        file.write("%-8d %6d %10.2f %10.2f\n" % (number, len(places), min(places), max(places)))
print("pin_map.py: %d pin shapes of %s in %s" % (len(pins), definition, out))
