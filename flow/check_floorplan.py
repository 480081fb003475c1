#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""usage: check_floorplan.py [options] CONFIG_MK STARTING_DEF PLACED_DEF CELL_LEF SRAM_LEF [PENDING]
       check_floorplan.py --spares-only [options] CONFIG_MK LAYOUT_DEF CELL_LEF SRAM_LEF [PENDING]

options: --selects-table FILE  --units UNITS_TSV (default build/synth/units.tsv)

STARTING_DEF is the layout after scan replacement, for the starting utilization. With
--spares-only only the spare cell checks run, as on a routed layout.

The spare rule (Implementation Specification, section 13): every placed cell has a cluster within
SPARE_REACH_UM; every unit has SPARE_SELECTS mux2 and a buf_8 within that reach of its cells; and
every part of a unit's registers, in all instances of the unit at once and with no spare counted
twice, has SPARE_PART_BITS AND-OR cells (mux2, a21o), twice that many logic cells (mux2, a21o,
nand2, a21oi, o21ai) and a buf_8 within that reach of its register in each instance. Distances
run from cell centre to cell centre.

Pending rows. A row of PENDING (default signoff/pending) begins with its key. Keys that hold a
colon belong to the sign-off and are skipped. A check of one word judged on one figure of the
layout, utilization or outline, is reported OPEN with its figure while a row with its name as key
stands; no row opens a check of several words but the two spare checks judged item by item,
spare selects (units, key spare_selects) and spare parts shared (parts, key spare_parts_shared).
These are opened only for the items that their row names, each down to the least count that the
row gives. Such a row lists its items, separated by commas, ahead of a colon and the cause:

    spare_selects       u_reg_port >= 30 mux2, u_reg_port >= 0 buf_8: cause
    spare_parts_shared  u_trigger_table at g_entry[0].g_channel[22].start[3] >= 14 logic: cause

An item is a unit, or for a part the unit and the register that places the part there (UNIT at
REGISTER), as the check prints them. The kind is mux2 or buf_8 for a unit, and AND-OR, logic or
buf_8 for a part. The check is OPEN only while every short item and kind is named with a count at
or below the one measured. Any other short item fails it, and so does a row that names no item
or holds an entry of another form.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
PASS_THROUGH = {"A": ("X", "Y"), "CLK": ("GCLK",)}

# Spare cells
SPARE_NAME = re.compile(r"spare_(\d{3,})_([a-z0-9]+)_(\d+)$")
STANDARD = re.compile(r"sky130_\w+_sc_hd__")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
SEQUENTIAL = re.compile(r"__(s?e?df|dlx|dlr|s?dlclkp)")
UNIT_MODULES = {"ingest_channel", "bank_writer", "channel_index", "trigger_table", "l1a_port",
                "read_crossbar", "reg_port", "reg_file", "gather_engine", "bank"}
NOT_DATA = re.compile(r"(\w+_clk|\w+_rst_n|scan_\w+|test_mode)(\[\d+\])?$")
CLOCK_PINS = {"CLK", "CLK_N"}
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"^([A-Z0-9_]+)\s*=\s*([^\\]*?)\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef(path, macros):
    """Sizes and signal pin directions of every macro, and pin rectangles of the ones asked for."""
    sizes, pins, directions = {}, defaultdict(dict), defaultdict(dict)
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            directions[macro].pop(pin, None)
            pin = None
        elif words[0] == "RECT" and macro in macros and pin and pin not in pins[macro]:
            pins[macro][pin] = tuple(float(value) for value in words[1:5])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return sizes, pins, directions


def statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")] if body else []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    for section in ("COMPONENTS", "PINS", "NETS", "DESIGN"):
        if not re.search(r"^END %s" % section, text, re.M):
            raise ValueError("%s has no END %s" % (path, section))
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
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["vias"] = {}
    for statement in statements(text, "VIAS"):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers:
            design["vias"][statement.split()[1]] = layers.groups()

    # Terminals stand ahead of the first property, so that wire points are not taken for them.
    # Wiring is kept only for the nets of spare cells, and the other wired nets are counted.
    design["wires"] = {}
    design["wired_nets"] = 0
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = re.split(r"\s\+\s", statement, 1)[0]
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][name] = terminals
        design.setdefault("routed_layers", set()).update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        wiring = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) .*", statement, re.S)
        if any(inst.startswith("spare_") for inst, _ in terminals):
            design["wires"][name] = wiring.group(0) if wiring else ""
        elif wiring:
            design["wired_nets"] += 1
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
ITEM_CHECKS = ("spare selects", "spare parts shared")
PENDING_ITEM = re.compile(r"(\S.*?) >= (\d+) (\S+)$")


def pending_items(rows):
    """The least counts that pending rows allow, by item and kind."""
    allowed = {}
    for row in rows:
        head = row.split(":", 1)[0] if ":" in row else ""
        entries = [entry.strip() for entry in head.split(",") if entry.strip()]
        if not entries:
            raise ValueError("a row names no item ahead of its colon")
        for entry in entries:
            match = PENDING_ITEM.match(entry)
            if not match:
                raise ValueError("'%s' is not ITEM >= COUNT KIND" % entry)
            key = (match.group(1), match.group(3))
            allowed[key] = max(allowed.get(key, 0), int(match.group(2)))
    return allowed


class Checks:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0

    def verdict(self, verdict, name, detail):
        self.passed += verdict == "PASS"
        self.open += verdict == "OPEN"
        self.failed += verdict == "FAIL"
        print("%s  %-26s %s" % (verdict, name, detail))

    def expect(self, condition, name, detail):
        if name in ITEM_CHECKS:
            raise ValueError("%s is judged item by item" % name)
        if condition:
            verdict = "PASS"
        elif name in self.pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
        self.verdict(verdict, name, detail)

    def expect_items(self, name, shorts, detail):
        """A check judged item by item, shorts holding (item, kind, count) of every short item."""
        key = name.replace(" ", "_")
        note = ""
        if not shorts:
            verdict = "PASS"
        elif key not in self.pending:
            verdict = "FAIL"
        else:
            try:
                allowed = pending_items(self.pending[key])
            except ValueError as error:
                allowed = {}
                note = "; pending row unreadable: %s" % error
            closed = [short for short in shorts if short[2] < allowed.get(short[:2], math.inf)]
            verdict = "FAIL" if closed or note else "OPEN"
            if closed and not note:
                note = "; not opened by the pending row: %s" % ", ".join(
                    "%s has %d %s" % (item, count, kind) for item, kind, count in closed[:3])
            elif not note:
                note = "; opened by the pending row"
        self.verdict(verdict, name, detail + note)

    def broken(self, name, detail):
        """A check that could not run fails, pending or not."""
        self.failed += 1
        print("FAIL  %-26s %s" % (name, detail))

    def guard(self, name, check, *arguments):
        try:
            return check(self, *arguments)
        except Exception as error:
            self.broken(name, "could not run: %s %s" % (type(error).__name__, error))
            return None


def read_pending(path):
    """Rows of the project's own open items, by key: keys without a colon."""
    rows = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows[words[0]].append(words[1] if len(words) > 1 else "")
    return rows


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


def trace_chains(design):
    """Each chain from scan_in to scan_out through its flops' scan inputs, and a tracer of the
    clock port of a flop."""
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
        master = components[inst]["master"] if inst in components else ""
        if pin != "A":
            return None, False
        if re.search(r"__(inv|clkinv|bufinv)_", master):
            return pin_nets.get((inst, "Y")), True
        if re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master):
            return pin_nets.get((inst, "X")), False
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
    return chains, clock_of


def check_chains(checks, settings, design):
    chains, clock_of = trace_chains(design)
    components = design["components"]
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
    return chains, clock_of


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARE_CHECKS = ("spare clusters", "spare names", "spare reach", "spare selects", "spare parts shared",
                "spare ties",
                "spare stubs", "spare flop chains", "spare flop pins", "spare flop clearance")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_units(path):
    """Units by instance path. A line that is not a path and a module stops the read."""
    units = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError("%s line %d unreadable" % (path, number))
        if words[1] in UNIT_MODULES:
            units[words[0]] = words[1]
    if not units:
        raise ValueError("%s holds no unit" % path)
    return units


def unit_of(name, units):
    """The outermost unit whose path begins a cell's name."""
    parts = name.split(".")
    for end in range(1, len(parts)):
        path = ".".join(parts[:end])
        if path in units:
            return path
    return None


def centre(component, sizes, units):
    box = placed_box(component, sizes, units)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def read_spares(settings, design, sizes):
    """Spare cells by cluster, checked against the mix that every cluster holds."""
    words = settings["SPARE_MIX"].split()
    if not words or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise ValueError("SPARE_MIX '%s' is not pairs of master and count" % settings["SPARE_MIX"])
    mix = Counter()
    kinds = Counter()
    for master, count in zip(words[0::2], words[1::2]):
        mix["sky130_fd_sc_hd__" + master] += int(count)
        kinds[re.sub(r"_\d+$", "", master)] += int(count)

    units = design["units"]
    clusters = defaultdict(dict)
    misnamed = []
    named = 0
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        named += 1
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        kind, index = match.group(2), int(match.group(3))
        if re.sub(r"_\d+$", "", component["master"]) != "sky130_fd_sc_hd__" + kind or index >= kinds[kind]:
            misnamed.append(name)
        clusters[int(match.group(1))][name] = component

    complete = set()
    for number, cells in clusters.items():
        masters = Counter(component["master"] for component in cells.values())
        placed = all(component["at"] for component in cells.values())
        proper = not [name for name in cells if name in misnamed]
        if masters == mix and placed and proper:
            complete.add(number)

    cells = []
    for number, members in clusters.items():
        for name, component in members.items():
            if component["at"] is None:
                continue
            x, y = centre(component, sizes, units)
            cells.append({"name": name, "cluster": number, "master": component["master"], "x": x, "y": y,
                          "flop": bool(SEQUENTIAL.search(component["master"]))})
    return {"mix": mix, "clusters": clusters, "complete": complete, "named": named, "misnamed": misnamed,
            "cells": cells}


def connections(design, directions):
    """Net of every cell pin, and the drivers, loads and ports of every net."""
    pin_nets = {}
    drivers, loads, ports = defaultdict(list), defaultdict(list), defaultdict(list)
    components = design["components"]
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                ports[net].append(pin)
                continue
            pin_nets[(inst, pin)] = net
            master = components[inst]["master"] if inst in components else None
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net].append((inst, pin))
            elif direction == "INPUT":
                loads[net].append((inst, pin))
    return {"pin_nets": pin_nets, "drivers": drivers, "loads": loads, "ports": ports}


class Grid:
    """Points in square buckets, for the nearest point to a place."""

    def __init__(self, points, size, extent):
        self.size = size
        self.rings = int(extent / size) + 2
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        best = (math.inf, None)
        for ring in range(self.rings + 1):
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row - ring) for step in range(-ring, ring + 1)]
                keys += [(column + step, row + ring) for step in range(-ring, ring + 1)]
                keys += [(column - ring, row + step) for step in range(1 - ring, ring)]
                keys += [(column + ring, row + step) for step in range(1 - ring, ring)]
            for key in keys:
                for point in self.buckets.get(key, ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if distance < best[0]:
                        best = (distance, point)
            # every point further out lies at least ring buckets away
            if best[0] <= ring * self.size:
                break
        return best


def served_cells(design, sizes):
    """Placed standard cells that a cluster must reach: all but taps, fill, decap and spares."""
    units = design["units"]
    cells = {}
    for name, component in design["components"].items():
        master = component["master"]
        if not STANDARD.match(master) or PHYSICAL.search(master) or name.startswith("spare_"):
            continue
        if component["at"] is None:
            raise ValueError("%s is not placed" % name)
        cells[name] = centre(component, sizes, units)
    return cells


def check_spare_clusters(checks, settings, design, spares):
    clusters = spares["clusters"]
    numbers = sorted(clusters)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    wrong = [number for number in numbers if number not in spares["complete"]]
    total = sum(len(cells) for cells in clusters.values())
    standard = sum(1 for component in design["components"].values()
                   if STANDARD.match(component["master"]) and not PHYSICAL.search(component["master"]))
    if not numbers:
        checks.expect(False, "spare clusters", "no spare cells among %d cells less taps and fill" % standard)
        return
    problems = ["missing %s" % " ".join("%03d" % number for number in missing[:6])] if missing else []
    problems += ["not of the mix %s" % " ".join("%03d" % number for number in wrong[:6])] if wrong else []
    checks.expect(not missing and not wrong, "spare clusters",
                  "%d clusters 000-%03d of %d cells, %d spares, %.2f%% of %d cells less taps and fill%s" % (
                      len(numbers), numbers[-1], sum(spares["mix"].values()), total, 100.0 * total / standard,
                      standard, "; " + "; ".join(problems) if problems else ""))


def check_spare_names(checks, spares):
    misnamed = sorted(spares["misnamed"], key=natural)
    unmatched = [name for number, cells in sorted(spares["clusters"].items()) if number not in spares["complete"]
                 for name in sorted(cells, key=natural) if name not in misnamed]
    named = spares["named"]
    problems = ["misnamed " + " ".join(misnamed[:4])] if misnamed else []
    problems += ["%d in clusters not of the mix, first %s" % (len(unmatched), unmatched[0])] if unmatched else []
    checks.expect(named and not problems, "spare names",
                  "%d spare_* instances named by cluster, kind and index, each in a whole cluster%s" % (
                      named, "; " + "; ".join(problems) if problems else ""))


def check_spare_reach(checks, settings, design, sizes, spares):
    units = design["units"]
    reach = float(settings["SPARE_REACH_UM"]) * units
    targets = [(cell["x"], cell["y"], cell) for cell in spares["cells"] if not cell["flop"]]
    cells = served_cells(design, sizes)
    if not targets or not cells:
        raise ValueError("%d spare cells and %d placed cells to measure" % (len(targets), len(cells)))
    die = design["die"]
    grid = Grid(targets, reach / 4, max(die[2] - die[0], die[3] - die[1]))
    nearest = {name: grid.nearest(x, y) for name, (x, y) in cells.items()}
    far = sorted((name for name, (distance, _) in nearest.items() if distance > reach), key=natural)
    worst = max(nearest, key=lambda name: nearest[name][0])
    checks.expect(not far, "spare reach", "%d cells, the furthest %.1f um from a cluster (%s)%s" % (
        len(cells), nearest[worst][0] / units, worst,
        "; %d over %s um, first %s" % (len(far), settings["SPARE_REACH_UM"], far[0]) if far else ""))
    return {name: (nearest[name][0], nearest[name][1][2]["cluster"], cells[name]) for name in cells}


def check_spare_selects(checks, settings, design, spares, nearest, units_path, table_path):
    units = design["units"]
    reach = float(settings["SPARE_REACH_UM"]) * units
    wanted = int(settings["SPARE_SELECTS"])
    unit_modules = read_units(units_path)
    if nearest is None:
        raise ValueError("no distances from the reach check")

    members = defaultdict(list)
    for name, (distance, cluster, place) in nearest.items():
        unit = unit_of(name, unit_modules)
        if unit:
            members[unit].append((place[0], place[1], distance, cluster))
    # selects and their select line drivers
    muxes = [(cell["x"], cell["y"]) for cell in spares["cells"] if re.search(r"__mux2_\d+$", cell["master"])]
    buffers = [(cell["x"], cell["y"]) for cell in spares["cells"] if cell["master"] == "sky130_fd_sc_hd__buf_8"]

    # A spare is within reach of a unit where one of the unit's cells is. The unit's cells stand
    # in buckets as wide as the reach, so only the nine around the spare can hold one.
    rows = []
    for unit in sorted(unit_modules, key=natural):
        cells = members.get(unit, [])
        buckets = defaultdict(list)
        for x, y, _, _ in cells:
            buckets[(int(x // reach), int(y // reach))].append((x, y))
        low_x = min((cell[0] for cell in cells), default=0)
        high_x = max((cell[0] for cell in cells), default=0)
        low_y = min((cell[1] for cell in cells), default=0)
        high_y = max((cell[1] for cell in cells), default=0)

        def within(x, y):
            if x < low_x - reach or x > high_x + reach or y < low_y - reach or y > high_y + reach:
                return False
            column, row = int(x // reach), int(y // reach)
            for key in [(column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)]:
                for cell_x, cell_y in buckets.get(key, ()):
                    if (cell_x - x) ** 2 + (cell_y - y) ** 2 <= reach * reach:
                        return True
            return False

        near_muxes = [index for index, (x, y) in enumerate(muxes) if cells and within(x, y)]
        near_buffers = [index for index, (x, y) in enumerate(buffers) if cells and within(x, y)]
        closest = min(((distance, cluster) for _, _, distance, cluster in cells), default=(math.inf, None))
        rows.append((unit, unit_modules[unit], len(cells), len(near_muxes), len(near_buffers), closest))

    if table_path:
        with open(table_path, "w") as table:
            table.write("# generated by flow/check_floorplan.py: spares within reach of each unit\n")
            table.write("%-28s %-16s %7s %6s %6s  %s\n" % (
                "unit", "module", "cells", "mux2", "buf_8", "nearest cluster"))
            for unit, module, count, selects, strong, (distance, cluster) in rows:
                table.write("%-28s %-16s %7d %6d %6d  %s\n" % (
                    unit, module, count, selects, strong,
                    "%03d at %.1f um" % (cluster, distance / units) if cluster is not None else "none"))

    short = [row for row in rows if row[2] == 0 or row[3] < wanted or row[4] < 1]
    items = [(row[0], "mux2", row[3]) for row in short if row[3] < wanted or row[2] == 0]
    items += [(row[0], "buf_8", row[4]) for row in short if row[4] < 1]
    fewest = min(rows, key=lambda row: (row[3], natural(row[0])))
    checks.expect_items("spare selects", items,
                  "%d units, each with %d or more mux2 and a buf_8 within %s um, the fewest %d at %s (%s)%s" % (
                      len(rows), wanted, settings["SPARE_REACH_UM"], fewest[3], fewest[0], fewest[1],
                      "; short (mux2/buf_8): " + " ".join("%s %d/%d" % (row[0], row[3], row[4]) for row in short[:4])
                      if short else ""))


def assign(reachable, want):
    """Each unit's share of spares, a spare to one unit, each unit wanting `want`: augmenting paths
    from a unit still short, through spares that another unit holds, to a free spare."""
    # a path can pass every spare of a module once
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * sum(len(spares) for spares in reachable.values()) + 100))
    holder = {}
    share = {unit: 0 for unit in reachable}
    for unit in sorted(reachable, key=natural):
        while share[unit] < want:
            seen = set()

            def augment(current):
                for spare in reachable[current]:
                    if spare in seen:
                        continue
                    seen.add(spare)
                    if spare not in holder or augment(holder[spare]):
                        holder[spare] = current
                        return True
                return False

            if not augment(unit):
                break
            share[unit] += 1
    return share


def dictionary_key(name):
    """Tcl's dictionary order: case folded, runs of digits as numbers, then the plain name."""
    return ([(0, int(part), "") if part.isdigit() else (1, 0, part.lower()) for part in re.split(r"(\d+)", name) if part],
            name)


def register_parts(places, limit):
    """The registers (name -> (x, y)) halved at the median across the longer side until every
    part lies within limit of its centre; as the spare stage does."""
    names = list(places)
    x = sum(places[name][0] for name in names) / len(names)
    y = sum(places[name][1] for name in names) / len(names)
    if len(names) < 2 or max(math.hypot(places[name][0] - x, places[name][1] - y) for name in names) <= limit:
        return [names]
    xs = [places[name][0] for name in names]
    ys = [places[name][1] for name in names]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    order = sorted(sorted(names, key=dictionary_key), key=lambda name: places[name][axis])
    cut = len(order) // 2
    return (register_parts({name: places[name] for name in order[:cut]}, limit)
            + register_parts({name: places[name] for name in order[cut:]}, limit))


def check_spare_parts(checks, settings, design, sizes, spares, units_path):
    """Every part of a unit's registers, in all instances of the unit at once, has SPARE_PART_BITS
    bits of either polarity within reach: that many AND-OR cells (mux2, a21o), twice that many
    logic cells (mux2, a21o, nand2, a21oi, o21ai) and a buf_8, no spare counted twice."""
    units = design["units"]
    reach = float(settings["SPARE_REACH_UM"]) * units
    limit = float(settings["SPARE_PART_UM"]) * units
    bits = int(settings["SPARE_PART_BITS"])
    unit_modules = read_units(units_path)
    registers = defaultdict(dict)
    for name, component in design["components"].items():
        if name.startswith("spare_") or not SEQUENTIAL.search(component["master"]) or component["at"] is None:
            continue
        plain = unescape(name)
        unit = unit_of(plain, unit_modules)
        if unit is None:
            continue
        local = re.sub(r"\$_[A-Z0-9_]+$", "", plain[len(unit) + 1:])
        box = placed_box(component, sizes, units)
        registers[unit][local] = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    modules = defaultdict(list)
    for unit in sorted(unit_modules, key=dictionary_key):
        modules[unit_modules[unit]].append(unit)

    pools = {"AND-OR": re.compile(r"__(mux2|a21o)_\d+$"), "logic": re.compile(r"__(mux2|a21o|nand2|a21oi|o21ai)_\d+$"),
             "buf_8": re.compile(r"__buf_8$")}
    cells = {kind: [(cell["x"], cell["y"]) for cell in spares["cells"] if pattern.search(cell["master"])]
             for kind, pattern in pools.items()}
    wants = {"AND-OR": bits, "logic": 2 * bits, "buf_8": 1}
    groups = 0
    short = []
    items = []
    fewest = None
    for module, members in sorted(modules.items()):
        first = members[0]
        if not registers.get(first):
            continue
        common = {name: place for name, place in registers[first].items()
                  if all(name in registers.get(unit, {}) for unit in members[1:])}
        if not common:
            continue
        for part in register_parts(common, limit):
            groups += 1
            places = {}
            for unit in members:
                at = [(name, registers[unit][name]) for name in part]
                x = sum(place[0] for _, place in at) / len(at)
                y = sum(place[1] for _, place in at) / len(at)
                name, place = min(at, key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
                places[unit] = (place, name)
            for kind, want in wants.items():
                reachable = {unit: [index for index, (x, y) in enumerate(cells[kind])
                                    if math.hypot(x - place[0], y - place[1]) <= reach]
                             for unit, (place, _) in places.items()}
                shares = assign(reachable, want)
                for unit, got in shares.items():
                    margin = got - want
                    if fewest is None or margin < fewest[0]:
                        fewest = (margin, unit, places[unit][1], kind, got, want)
                    if got < want:
                        short.append("%s at %s: %d/%d %s" % (unit, places[unit][1], got, want, kind))
                        items.append(("%s at %s" % (unit, places[unit][1]), kind, got))
    if not groups:
        raise ValueError("no parts of registers found")
    checks.expect_items("spare parts shared", items,
                  "%d parts of the registers of %d units, each in all instances at once with %d bits of either "
                  "polarity and a buf_8 within %s um, the least margin %d (%s at %s, %s %d of %d)%s" % (
                      groups, len(unit_modules), bits, settings["SPARE_REACH_UM"], fewest[0], fewest[1], fewest[2],
                      fewest[3], fewest[4], fewest[5],
                      "; %d short, first %s" % (len(short), "; ".join(short[:3])) if short else ""))


def check_spare_ties(checks, design, directions, spares, links):
    pin_nets = links["pin_nets"]
    wrong = []
    tied = 0
    for number, cells in sorted(spares["clusters"].items()):
        tie = "spare_%03d_conb_0" % number
        tie_net = pin_nets.get((tie, "LO"))
        if tie_net is None:
            wrong.append("%s LO open" % tie)
        else:
            others = [inst + "/" + pin for inst, pin in links["drivers"][tie_net] if (inst, pin) != (tie, "LO")]
            others += ["port " + port for port in links["ports"][tie_net]]
            if others:
                wrong.append("%s also driven by %s" % (tie_net, others[0]))
        for name, component in sorted(cells.items()):
            master = component["master"]
            if name == tie or re.search(r"__diode_", master):
                continue
            if master not in directions:
                wrong.append("%s of unknown master %s" % (name, master))
                continue
            flop = SEQUENTIAL.search(master)
            for pin, direction in sorted(directions[master].items()):
                if direction != "INPUT" or (flop and pin in ("CLK", "SCE", "SCD")):
                    continue
                tied += 1
                net = pin_nets.get((name, pin))
                if tie_net is None or net != tie_net:
                    wrong.append("%s/%s on %s" % (name, pin, net or "no net"))
    checks.expect(tied and not wrong, "spare ties",
                  "%d inputs on their own cluster's tie cell, alone in driving it%s" % (
                      tied, "; %d not, first %s" % (len(wrong), ", ".join(wrong[:3])) if wrong else ""))


def wire_layers(wiring, vias):
    """Layers that a net's wiring has segments on, and the layer pairs of its vias."""
    words = wiring.replace("(", " ( ").replace(")", " ) ").split()
    segments, cuts = set(), set()
    layer = last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            if index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            break
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer, last = words[index + 1], None
            index += 2
        elif word in ("(", "VIRTUAL"):
            start = index + (2 if word == "VIRTUAL" else 1)
            end = words.index(")", start)
            values = words[start:end]
            point = tuple(last[axis] if value == "*" and last else value for axis, value in enumerate(values[:2]))
            if word == "(" and last is not None and point != last:
                segments.add(layer)
            last = point
            index = end + 1
        elif word == "RECT":
            segments.add(layer)
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            pair = vias.get(word) or VIA_LAYERS.get(word[:4])
            if not pair or layer not in pair:
                raise ValueError("wiring word %s not understood" % word)
            cuts.add(pair)
            layer = pair[1] if layer == pair[0] else pair[0]
            index += 1
    return segments, cuts


def check_spare_stubs(checks, design, directions, spares, links):
    # The stubs may come with the detailed route, so a layout without any wiring needs none
    pin_nets = links["pin_nets"]
    wired = design["wired_nets"] > 0 or any(design["wires"].values())
    wrong = []
    stubs = 0
    for number, cells in sorted(spares["clusters"].items()):
        for name, component in sorted(cells.items()):
            master = component["master"]
            if name == "spare_%03d_conb_0" % number or SEQUENTIAL.search(master):
                continue
            if master not in directions:
                wrong.append("%s of unknown master %s" % (name, master))
                continue
            diode = re.search(r"__diode_", master)
            for pin, direction in sorted(directions[master].items()):
                if direction != "OUTPUT" and not diode:
                    continue
                stubs += 1
                net = pin_nets.get((name, pin))
                if net != "%s_%s" % (name, pin):
                    wrong.append("%s/%s on %s" % (name, pin, net or "no net"))
                    continue
                if design["nets"][net] != [(name, pin)]:
                    wrong.append("%s shared" % net)
                    continue
                if not wired:
                    continue
                try:
                    segments, cuts = wire_layers(design["wires"].get(net, ""), design["vias"])
                except ValueError as error:
                    wrong.append("%s %s" % (net, error))
                    continue
                if ("li1", "met1") not in cuts or "met1" not in segments:
                    wrong.append("%s without %s" % (net, "an mcon" if ("li1", "met1") not in cuts else "met1"))
    checks.expect(stubs and not wrong, "spare stubs", "%d output and diode pins each alone on a net %s%s" % (
        stubs, "with an mcon and met1" if wired else "of its own, in a layout without wiring",
        "; %d not, first %s" % (len(wrong), ", ".join(wrong[:3])) if wrong else ""))


def source_port(design, links, net):
    """The port that drives a net through buffers and inverter pairs, or None."""
    components = design["components"]
    inverted = False
    for _ in range(64):
        if links["ports"][net]:
            return links["ports"][net][0] if not inverted else None
        drivers = links["drivers"][net]
        if len(drivers) != 1 or drivers[0][0] not in components:
            return None
        inst, pin = drivers[0]
        master = components[inst]["master"]
        if not re.search(r"__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_\d+$", master):
            return None
        inverted ^= pin == "Y"
        net = links["pin_nets"].get((inst, "A"))
        if net is None:
            return None
    return None


def port_registers(design, directions, links):
    """Registers whose inputs other than the clock reach a data input port through combinational
    cells, and those whose outputs reach a data output port. Clocks, resets, scan and test mode
    are not data."""
    components = design["components"]
    data = {name: pin["direction"] for name, pin in design["pins"].items()
            if pin["use"] == "SIGNAL" and not NOT_DATA.match(name)}
    pin_nets, drivers, loads, ports = links["pin_nets"], links["drivers"], links["loads"], links["ports"]

    def combinational(inst):
        master = components[inst]["master"] if inst in components else ""
        return STANDARD.match(master) and not SEQUENTIAL.search(master) and not PHYSICAL.search(master)

    def pins_of(inst, wanted):
        return [pin for pin, direction in directions.get(components[inst]["master"], {}).items() if direction == wanted]

    upstream, downstream = {}, {}

    def from_input(net):
        if net in upstream:
            return upstream[net]
        upstream[net] = False
        reached = any(data.get(port) == "INPUT" for port in ports[net])
        for inst, _ in drivers[net]:
            if reached or not combinational(inst):
                continue
            for pin in pins_of(inst, "INPUT"):
                if (inst, pin) in pin_nets and from_input(pin_nets[(inst, pin)]):
                    reached = True
                    break
        upstream[net] = reached
        return reached

    def to_output(net):
        if net in downstream:
            return downstream[net]
        downstream[net] = False
        reached = any(data.get(port) == "OUTPUT" for port in ports[net])
        for inst, _ in loads[net]:
            if reached or not combinational(inst):
                continue
            for pin in pins_of(inst, "OUTPUT"):
                if (inst, pin) in pin_nets and to_output(pin_nets[(inst, pin)]):
                    reached = True
                    break
        downstream[net] = reached
        return reached

    found = []
    for name, component in components.items():
        if not SEQUENTIAL.search(component["master"]) or name.startswith("spare_"):
            continue
        inputs = [pin_nets.get((name, pin)) for pin in pins_of(name, "INPUT") if pin not in CLOCK_PINS]
        outputs = [pin_nets.get((name, pin)) for pin in pins_of(name, "OUTPUT")]
        if any(net and from_input(net) for net in inputs) or any(net and to_output(net) for net in outputs):
            found.append(name)
    return found


def spare_flops(spares):
    flops = [cell for cell in spares["cells"] if cell["flop"]]
    if not flops:
        raise ValueError("no spare flop placed")
    return flops


def check_spare_flop_chains(checks, settings, spares, chains):
    core = int(settings["SCAN_CORE_CHAINS"])
    flops = spare_flops(spares)
    lengths = [len(members) for members, _ in chains[:core]]
    stitched = {flop for members, ends in chains[:core] if ends for flop in members}
    off = [cell["name"] for cell in flops if cell["name"] not in stitched]
    checks.expect(lengths and not off, "spare flop chains",
                  "%d of %d spare flops on core chains 0-%d of %d to %d flops%s" % (
                      len(flops) - len(off), len(flops), core - 1, min(lengths or [0]), max(lengths or [0]),
                      ", off: " + " ".join(off[:4]) if off else ""))


def check_spare_flop_pins(checks, design, spares, links):
    # The core clock's pin net before the clock tree, afterwards a leaf that clocks spares alone
    pin_nets = links["pin_nets"]
    core_clock = next((net for net, ports in links["ports"].items() if "core_clk" in ports), None)
    leaves = set()
    wrong = []
    for cell in spare_flops(spares):
        name = cell["name"]
        clock = pin_nets.get((name, "CLK"))
        if clock is None:
            wrong.append("%s/CLK open" % name)
        elif clock != core_clock:
            strangers = [inst for inst, _ in links["loads"][clock] if not inst.startswith("spare_")]
            leaf = re.match(r"clock_spare_\d+_clock$", clock) and not strangers
            if not leaf or source_port(design, links, clock) != "core_clk":
                wrong.append("%s/CLK on %s" % (name, clock))
            leaves.add(clock)
        enable = pin_nets.get((name, "SCE"))
        if enable is None or source_port(design, links, enable) != "scan_en":
            wrong.append("%s/SCE on %s" % (name, enable or "no net"))
    checks.expect(not wrong, "spare flop pins", "CLK on core_clk %s, SCE on scan_en%s" % (
        "through %d leaves of their own" % len(leaves) if leaves else "directly",
        "; %d not, first %s" % (len(wrong), ", ".join(wrong[:3])) if wrong else ""))


def check_spare_flop_clearance(checks, settings, design, sizes, directions, spares, links):
    units = design["units"]
    clear = float(settings["SPARE_FLOP_CLEAR_UM"]) * units
    flops = spare_flops(spares)

    # nearest register at a data port, centre to centre
    registers = port_registers(design, directions, links)
    if not registers:
        raise ValueError("no register at a data port found")
    die = design["die"]
    grid = Grid([centre(design["components"][name], sizes, units) + (name,) for name in registers], clear,
                max(die[2] - die[0], die[3] - die[1]))
    closest = [(grid.nearest(cell["x"], cell["y"]), cell["name"]) for cell in flops]
    near = sorted(name for (distance, _), name in closest if distance < clear)
    (distance, register), name = min(closest, key=lambda item: item[0][0])
    checks.expect(not near, "spare flop clearance", "%d registers at data ports, the nearest %.1f um from %s (%s)%s" % (
        len(registers), distance / units, name, register[2],
        "; %d spare flops within %s um, first %s" % (len(near), settings["SPARE_FLOP_CLEAR_UM"], near[0])
        if near else ""))


def check_spares(checks, settings, design, sizes, directions, chains, options):
    try:
        spares = read_spares(settings, design, sizes)
    except (KeyError, ValueError) as error:
        for name in SPARE_CHECKS:
            checks.broken(name, "could not run: %s %s" % (type(error).__name__, error))
        return
    links = connections(design, directions)
    checks.guard("spare clusters", check_spare_clusters, settings, design, spares)
    checks.guard("spare names", check_spare_names, spares)
    # Reach and selects are rules of the cluster layout, which the placed layout settles: later
    # stages add clock and repair cells that a change does not use, and rename what they restructure
    if options.spares_only:
        print("note: spare reach and selects are judged on the placed layout, not on this one")
    else:
        nearest = checks.guard("spare reach", check_spare_reach, settings, design, sizes, spares)
        checks.guard("spare selects", check_spare_selects, settings, design, spares, nearest, options.units,
                     options.selects_table)
        checks.guard("spare parts shared", check_spare_parts, settings, design, sizes, spares, options.units)
    # Spares that a metal change uses, named by its record, leave their tie and stub
    wired = spares
    if options.used:
        used = set()
        for line in open(options.used).read().splitlines()[1:]:
            if line.split():
                used.add(line.split()[0])
        named = {name for cells in spares["clusters"].values() for name in cells}
        if not used or used - named:
            checks.broken("spare use", "the record %s names %d spares, %d of them not in the layout"
                          % (options.used, len(used), len(used - named)))
        else:
            print("note: %d spares used by the change, named in %s, are left out of the ties and stubs"
                  % (len(used), options.used))
        wired = dict(spares)
        wired["clusters"] = {number: {name: cell for name, cell in cells.items() if name not in used}
                             for number, cells in spares["clusters"].items()}
    checks.guard("spare ties", check_spare_ties, design, directions, wired, links)
    checks.guard("spare stubs", check_spare_stubs, design, directions, wired, links)
    checks.guard("spare flop chains", check_spare_flop_chains, settings, spares, chains)
    checks.guard("spare flop pins", check_spare_flop_pins, design, spares, links)
    checks.guard("spare flop clearance", check_spare_flop_clearance, settings, design, sizes, directions, spares, links)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--spares-only", action="store_true")
    parser.add_argument("--selects-table")
    parser.add_argument("--used", help="record of the spares that a metal change uses")
    parser.add_argument("--units", default="build/synth/units.tsv")
    parser.add_argument("files", nargs="+")
    options = parser.parse_intermixed_args()
    named = 4 if options.spares_only else 5
    if len(options.files) not in (named, named + 1):
        sys.exit(__doc__)
    config, *layouts = options.files[:named - 2]
    cell_lef, sram_lef = options.files[named - 2:named]
    pending = options.files[named] if len(options.files) > named else "signoff/pending"

    checks = Checks(read_pending(pending))
    missing = [path for path in options.files[:named] if not os.path.isfile(path)]
    if missing:
        checks.broken("inputs", "missing " + " ".join(missing))
        sys.exit(1)
    try:
        settings = read_settings(config)
        sizes, _, directions = read_lef(cell_lef, set())
        sram_sizes, pins, sram_directions = read_lef(sram_lef, {SRAM})
        sizes.update(sram_sizes)
        directions.update(sram_directions)
        designs = [read_def(layout) for layout in layouts]
    except (ValueError, IndexError, KeyError, AttributeError) as error:
        checks.broken("inputs", "unreadable: %s %s" % (type(error).__name__, error))
        sys.exit(1)
    sys.setrecursionlimit(20000)

    design = designs[-1]
    if options.spares_only:
        chains = checks.guard("scan chains", lambda checks: trace_chains(design)[0]) or []
    else:
        checks.guard("utilization", check_utilization, settings, designs[0], sizes)
        checks.guard("bank halos", check_keepouts, settings, design, sizes)
        checks.guard("bank count", check_banks, design, sizes, pins)
        checks.guard("pins", check_pins, settings, design, sizes)
        checks.guard("signal layers", check_layers, settings, design)
        chains = (checks.guard("chain count", check_chains, settings, design) or ([], None))[0]
    check_spares(checks, settings, design, sizes, directions, chains, options)
    print("%d passed, %d open, %d failed" % (checks.passed, checks.open, checks.failed))
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
