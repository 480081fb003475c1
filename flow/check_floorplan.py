#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""usage: check_floorplan.py CONFIG_MK STARTING_DEF PLACED_DEF CELL_LEF SRAM_LEF [PENDING]

STARTING_DEF is the layout after scan replacement, for the starting utilization. A check whose
name stands as a key in PENDING (default signoff/pending) is reported OPEN with its figure, and
does not fail.
"""

import re
import sys
from collections import defaultdict

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
PASS_THROUGH = {"A": ("X", "Y"), "CLK": ("GCLK",)}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z0-9_]+)\s*=\s*([^\\]*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(path, macros):
    """Sizes of every macro, and pin rectangles of the ones asked for."""
    sizes, pins = {}, defaultdict(dict)
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro in macros:
            pin = words[1]
        elif words[0] == "RECT" and macro in macros and pin and pin not in pins[macro]:
            pins[macro][pin] = tuple(float(value) for value in words[1:5])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return sizes, pins


def statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")] if body else []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, count * step))
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in statements(text, "PINS"):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
        }
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        design.setdefault("routed_layers", set()).update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * units), y + round(height * units))


def pin_centre(rect, size, orient):
    """Centre of a LEF pin rectangle, relative to the lower left of the placed macro."""
    width, height = size
    x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    turned = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    return turned[orient]


def side(point, box_width, box_height):
    x = point[0] / box_width - 0.5
    y = point[1] / box_height - 0.5
    if abs(x) > abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checks:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0

    def expect(self, condition, name, detail):
        if condition:
            verdict = "PASS"
            self.passed += 1
        elif name in self.pending:
            verdict = "OPEN"
            self.open += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print("%s  %-26s %s" % (verdict, name, detail))


def read_pending(path):
    """Keys of the project's own open items: those without a colon."""
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def bank_order(design):
    banks = [name for name, component in design["components"].items() if component["master"] == SRAM]
    return sorted(banks, key=lambda name: int(re.findall(r"(\d+)", name)[-1]))


def check_utilization(checks, settings, design, sizes):
    units = design["units"]
    halo = float(settings["FLOOR_HALO_UM"]) * units
    cells = banks = halos = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"] == SRAM:
            banks += width * height * units * units
            halos += ((width * units + 2 * halo) * (height * units + 2 * halo)) - width * height * units * units
        else:
            cells += width * height * units * units
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    core_x0 = min(row[0] for row in rows)
    core_y0 = heights[0]
    core_x1 = max(row[0] + row[2] for row in rows)
    core_y1 = heights[-1] + min(upper - lower for lower, upper in zip(heights, heights[1:]))
    free = (core_x1 - core_x0) * (core_y1 - core_y0) - banks - halos
    target = float(settings["FLOOR_UTILIZATION"])
    measured = cells / free
    checks.expect(abs(measured - target) <= 0.01, "utilization",
                  "%.1f%% of the core less banks and halos, target %.0f%%" % (100 * measured, 100 * target))
    die_x, die_y = (design["die"][2] - design["die"][0]), (design["die"][3] - design["die"][1])
    aspect = float(settings["FLOOR_ASPECT"])
    area = die_x * die_y / units / units
    checks.expect(abs(die_x / die_y - aspect) <= 0.01 and area <= float(settings["FLOOR_MAX_AREA_UM2"]),
                  "outline", "%.0f x %.0f um, %.3f mm2, %.3f:1" % (die_x / units, die_y / units, area / 1e6, die_x / die_y))


def check_keepouts(checks, settings, design, sizes):
    units = design["units"]
    halo = round(float(settings["FLOOR_HALO_UM"]) * units)
    boxes = [placed_box(design["components"][name], sizes, units) for name in bank_order(design)]
    inside = []
    for name, component in design["components"].items():
        if component["master"] == SRAM or component["at"] is None:
            continue
        box = placed_box(component, sizes, units)
        for bank in boxes:
            if box[0] < bank[2] + halo and box[2] > bank[0] - halo and box[1] < bank[3] + halo and box[3] > bank[1] - halo:
                inside.append(name)
                break
    checks.expect(not inside, "bank halos", "%d cells within %s um of a bank%s" % (
        len(inside), settings["FLOOR_HALO_UM"], ", first " + inside[0] if inside else ""))
    least = float(settings["FLOOR_ROW_MIN_UM"]) * units
    short = [row for row in design["rows"] if row[2] < least]
    checks.expect(not short, "row pieces", "%d rows under %s um" % (len(short), settings["FLOOR_ROW_MIN_UM"]))


def check_banks(checks, design, sizes, pins):
    units = design["units"]
    names = bank_order(design)
    checks.expect(len(names) == 12, "bank count", "%d banks" % len(names))
    size = sizes[SRAM]
    wrong = []
    for index, name in enumerate(names):
        component = design["components"][name]
        x, y = component["at"]
        box = placed_box(component, sizes, units)
        turned = (box[2] - box[0]) / units, (box[3] - box[1]) / units
        write = side(pin_centre(pins[SRAM]["din0[0]"], size, component["orient"]), *turned)
        control = side(pin_centre(pins[SRAM]["clk0"], size, component["orient"]), *turned)
        column = index % 6
        expected = ("east" if column % 2 == 0 else "west", "south" if index < 6 else "north")
        if (write, control) != expected or turned[1] < turned[0] or x % 5 or y % 5:
            wrong.append("%s %s (write %s, controls %s)" % (name, component["orient"], write, control))
    checks.expect(not wrong, "bank orientation", "write edges on shared channels, controls facing their writers, "
                  "on the manufacturing grid" + ("; " + "; ".join(wrong) if wrong else ""))
    rows = sorted({design["components"][name]["at"][1] for name in names})
    columns = sorted({design["components"][name]["at"][0] for name in names})
    checks.expect(len(rows) == 2 and len(columns) == 6, "bank rows", "%d rows of %d columns" % (len(rows), len(columns)))


def check_pins(checks, settings, design, sizes):
    units = design["units"]
    die = design["die"]
    edges = {"south": [], "north": [], "west": [], "east": []}

    def edge(pin):
        x, y = pin["at"]
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    groups = [
        ("ingest pins", r"ing_", "south", {"met2"}),
        ("accept pins", r"l1a_", "west", {"met3"}),
        ("register pins", r"reg_", "west", {"met3"}),
        ("lane pins", r"lane_", "east", {"met3"}),
        ("test pins", r"(test_mode|scan_en|scan_in|scan_out)", "north", {"met2"}),
    ]
    for label, pattern, wanted, layers in groups:
        names = [name for name in design["pins"] if re.match(pattern, name)]
        wrong = [name for name in names if edge(design["pins"][name]) != wanted or design["pins"][name]["layer"] not in layers]
        checks.expect(names and not wrong, label, "%d on the %s edge on %s%s" % (
            len(names), wanted, "/".join(sorted(layers)), ", off: " + " ".join(wrong[:4]) if wrong else ""))

    # ingest channels under their bank pair and write channel
    banks = bank_order(design)
    spans = []
    for pair in range(3):
        left = placed_box(design["components"][banks[2 * pair]], sizes, units)[0]
        right = placed_box(design["components"][banks[2 * pair + 1]], sizes, units)[2]
        spans.append((left, right))
    misplaced = []
    for name, pin in design["pins"].items():
        match = re.match(r"ing_(valid|ready)\[(\d+)\]|ing_data\[(\d+)\]", name)
        if not match:
            continue
        channel = int(match.group(2)) if match.group(2) else int(match.group(3)) // 32
        pair = (channel // 2 % 6) // 2
        if not spans[pair][0] <= pin["at"][0] <= spans[pair][1]:
            misplaced.append(name)
    checks.expect(not misplaced, "ingest groups", "every channel under its write channel's bank pair%s" % (
        ", off: " + " ".join(misplaced[:4]) if misplaced else ""))

    clock = design["pins"].get("core_clk")
    middle = (die[0] + die[2]) / 2
    checks.expect(clock is not None and edge(clock) == "south" and abs(clock["at"][0] - middle) < 0.01 * (die[2] - die[0]),
                  "core clock pin", "at %.1f um of %.1f on the south edge" % (clock["at"][0] / units, (die[2] - die[0]) / units))


def check_layers(checks, settings, design):
    lowest, highest = settings["ROUTE_LAYERS"].split("-")
    checks.expect((lowest, highest) == ("met1", "met4"), "signal layers", "flow setting %s" % settings["ROUTE_LAYERS"])
    allowed = {"met%d" % level for level in range(int(lowest[3:]), int(highest[3:]) + 1)} | {"li1"}
    used = design.get("routed_layers", set()) - allowed
    pins = {pin["layer"] for name, pin in design["pins"].items() if name not in ("VDD", "VSS")} - allowed
    checks.expect(not used and not pins, "signal wiring", "pins and wires on %s%s" % (
        "-".join((lowest, highest)), ", also on " + " ".join(sorted(used | pins)) if used or pins else ""))


def check_chains(checks, settings, design):
    """Trace each chain from scan_in to scan_out through its flops' scan inputs."""
    loads = defaultdict(list)
    drivers = {}
    pin_nets = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in OUTPUTS:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_net = {pin: net for net, terminals in design["nets"].items() for inst, pin in terminals if inst == "PIN"}
    components = design["components"]

    def through(inst, pin):
        """The output net of a buffer or inverter input, and whether it inverts."""
        master = components[inst]["master"]
        if pin != "A":
            return None, False
        if re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master):
            return pin_nets.get((inst, "X")), False
        if re.search(r"__(inv|clkinv)", master):
            return pin_nets.get((inst, "Y")), True
        return None, False

    def next_flop(net, inverted=False, seen=0):
        """The flop whose scan input hangs off this net, through buffers and inverter pairs."""
        for inst, pin in loads[net]:
            if pin == "SCD":
                return inst if not inverted else "inverted at " + inst
            following, inverts = through(inst, pin)
            if following and seen < 16:
                found = next_flop(following, inverted != inverts, seen + 1)
                if found:
                    return found
        return None

    def reaches_port(net, port, inverted=False, seen=0):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin == port:
                return not inverted
            if inst != "PIN":
                following, inverts = through(inst, pin)
                if following and seen < 16 and reaches_port(following, port, inverted != inverts, seen + 1):
                    return True
        return False

    def clock_of(flop):
        net = pin_nets.get((flop, "CLK"))
        for _ in range(64):
            terminals = design["nets"].get(net, [])
            ports = [pin for inst, pin in terminals if inst == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            inst, pin = drivers[net]
            source = "CLK" if pin == "GCLK" else "A"
            net = pin_nets.get((inst, source))
        return None

    chains = []
    for index in range(17):
        start = port_net.get("scan_in[%d]" % index)
        flops = []
        net = start
        flop = next_flop(net) if net else None
        while flop and not flop.startswith("inverted") and len(flops) < 100000:
            flops.append(flop)
            net = pin_nets.get((flop, "Q"))
            flop = next_flop(net)
        ends = bool(flops) and reaches_port(pin_nets.get((flops[-1], "Q")), "scan_out[%d]" % index)
        chains.append((flops, ends))

    scan_flops = [name for name, component in components.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", component["master"])]
    stitched = sum(len(flops) for flops, _ in chains)
    complete = [index for index, (flops, ends) in enumerate(chains) if flops and ends]
    checks.expect(len(complete) == 17 and int(settings["SCAN_CORE_CHAINS"]) == 16, "chain count",
                  "%d of 17 chains run from scan_in to scan_out" % len(complete))
    checks.expect(stitched == len(scan_flops) and not [n for n, c in components.items()
                                                       if re.match(r"sky130_fd_sc_hd__e?df", c["master"])],
                  "every flop scanned", "%d of %d scan flops on chains" % (stitched, len(scan_flops)))
    lengths = [len(flops) for flops, _ in chains[:16]]
    checks.expect(lengths and max(lengths) - min(lengths) <= 1, "chain balance",
                  "core chains of %d to %d flops" % (min(lengths or [0]), max(lengths or [0])))
    domains = []
    for index, (flops, _) in enumerate(chains):
        clocks = {clock_of(flop) for flop in flops}
        expected = "reg_clk" if index == 16 else "core_clk"
        if clocks != {expected}:
            domains.append("%d: %s" % (index, " ".join(sorted(str(clock) for clock in clocks))))
    checks.expect(not domains, "chain domains", "chains 0-15 on core_clk and 16 on reg_clk%s" % (
        "; " + "; ".join(domains[:3]) if domains else ""))
    last = [flops[-1] for flops, _ in chains if flops and "first_stage" in flops[-1]]
    checks.expect(not last, "chain ends", "no chain ends on a synchronizer's first stage%s" % (
        ", " + " ".join(last) if last else ""))


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    config, starting, placed, cell_lef, sram_lef = sys.argv[1:6]
    pending = sys.argv[6] if len(sys.argv) == 7 else "signoff/pending"
    settings = read_settings(config)
    sizes, _ = read_lef(cell_lef, set())
    sram_sizes, pins = read_lef(sram_lef, {SRAM})
    sizes.update(sram_sizes)

    checks = Checks(read_pending(pending))
    check_utilization(checks, settings, read_def(starting), sizes)
    design = read_def(placed)
    check_keepouts(checks, settings, design, sizes)
    check_banks(checks, design, sizes, pins)
    check_pins(checks, settings, design, sizes)
    check_layers(checks, settings, design)
    check_chains(checks, settings, design)
    print("%d passed, %d open, %d failed" % (checks.passed, checks.open, checks.failed))
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
