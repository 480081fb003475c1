#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_plan.py: word nets of the trailer change and their polarity
# ----------------------------------------------------------------------------
"""usage: metal_plan.py NETLIST LIBERTY ENGINES PLAN

Finds, in the routed netlist, the net that the three stage registers of each bit 16 to 27 of
each engine's issued word read, and its value while the engine issues trailer 1 (state 3'b101,
local_ok set), which must not depend on any other register or input. Writes a word line for each
bit (engine, bit, net, driver instance, value in trailer 1), and a register line (engine, bit,
register, its input net, position) for each stage register that does not load the bit through
that net in trailer 1.
"""

import random
import re
import sys

BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")
REGISTER = re.compile(r"__(s?df|s?edf|dl[a-z]*_|sdlclkp)")
MASK = (1 << 64) - 1
VECTORS = 16


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_functions(path):
    """Output pin functions of every cell, as expression strings."""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """A function of a dict of 64-bit vectors: ! before & before ^ before |."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&*|+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: ~inner(values) & MASK
        elif token == "(":
            node = either()
            take()
        else:
            name = token
            node = lambda values: values[name]
        while peek() == "'":
            take()
            inner_node = node
            node = lambda values: ~inner_node(values) & MASK
        return node

    def both():
        node = primary()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            left, right = node, primary()
            node = lambda values, left=left, right=right: left(values) & right(values)
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            left, right = node, both()
            node = lambda values, left=left, right=right: left(values) ^ right(values)
        return node

    def either():
        node = differ()
        while peek() in ("|", "+"):
            take()
            left, right = node, differ()
            node = lambda values, left=left, right=right: left(values) | right(values)
        return node

    return either()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def plain(net):
    return net.lstrip("\\").strip()


class Design:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                net = plain(net)
                if pin in outputs or (REGISTER.search(master) and pin in ("Q", "Q_N", "GCLK")):
                    self.driver[net] = (name, pin)
                elif pin in ("HI", "LO"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, prefix):
        """The flop whose name is the prefix and a suffix for its kind."""
        for name in self.cells:
            if name.startswith(prefix + "$") or name == prefix:
                return name
        raise KeyError("no register " + prefix)

    def fan_in(self, net, limit=3):
        """Nets that reach this one through at most limit cells, buffers not counted."""
        found = {}
        front = [(net, 0)]
        while front:
            net, depth = front.pop()
            if net in found and found[net] <= depth:
                continue
            found[net] = depth
            if net not in self.driver:
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if REGISTER.search(master) or pin in ("HI", "LO"):
                continue
            step = 0 if BUFFERS.search(master) else 1
            if depth + step > limit:
                continue
            for input_pin, input_net in pins.items():
                if input_pin != pin and plain(input_net) not in ("", "1'b0", "1'b1"):
                    front.append((plain(input_net), depth + step))
        return found

    def value(self, net, forced, memo):
        """The net's value over 64 random vectors, forced nets held."""
        if net in memo:
            return memo[net]
        if net in forced:
            result = forced[net]
        elif net in ("1'b0",):
            result = 0
        elif net in ("1'b1",):
            result = MASK
        elif net not in self.driver:
            result = random.getrandbits(64)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if pin == "HI":
                result = MASK
            elif pin == "LO":
                result = 0
            elif REGISTER.search(master):
                result = random.getrandbits(64)
            else:
                values = {input_pin: self.value(plain(input_net), forced, memo)
                          for input_pin, input_net in pins.items() if input_pin != pin}
                result = compile_function(self.functions[master][pin])(values)
        memo[net] = result
        return result


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, liberty, engines, plan_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    random.seed(1)
    design = Design(read_netlist(netlist), read_functions(liberty))
    lines = []
    for engine in range(engines):
        unit = "g_engine[%d].u_engine." % engine
        forced = {}
        for bit, level in ((0, MASK), (1, 0), (2, MASK)):
            flop = design.register(unit + "state[%d]" % bit)
            forced[plain(design.cells[flop][1]["Q"])] = level
        forced[plain(design.cells[design.register(unit + "local_ok")][1]["Q"])] = MASK
        for bit in range(16, 28):
            cones = []
            for position in (1, 2, 3):
                flop = design.register(unit + "stage_word[%d]" % (32 * (position - 1) + bit))
                cones.append(design.fan_in(plain(design.cells[flop][1]["D"])))
            common = [(max(cone[net] for cone in cones), sum(cone[net] for cone in cones), net)
                      for net in cones[0] if all(net in cone for cone in cones[1:])
                      and all(cone[net] > 0 for cone in cones)]
            if not common:
                sys.exit("metal_plan.py: no net common to the stage registers of %sbit %d" % (unit, bit))
            net = min(common)[2]
            values = set()
            for vector in range(VECTORS):
                values.add(design.value(net, forced, {}))
            if values == {0}:
                level = 0
            elif values == {MASK}:
                level = 1
            else:
                sys.exit("metal_plan.py: %s is not constant while %s issues trailer 1" % (net, unit))
            driver = design.driver[net][0]
            lines.append("word\t%d\t%d\t%s\t%s\t%d" % (engine, bit, escape(net), escape(driver), level))

            # Each stage register must load the bit through that net in trailer 1. Synthesis may
            # have folded the bit's known zero into a register's select logic instead; such a
            # register is patched at its own input.
            for position, (valid2, valid3) in ((1, (0, 0)), (2, (MASK, 0)), (3, (0, MASK))):
                flop = design.register(unit + "stage_word[%d]" % (32 * (position - 1) + bit))
                data = plain(design.cells[flop][1]["D"])
                held = dict(forced)
                held[plain(design.cells[design.register(unit + "stage_valid[2]")][1]["Q"])] = valid2
                held[plain(design.cells[design.register(unit + "stage_valid[3]")][1]["Q"])] = valid3
                follows = True
                for word in (0, MASK):
                    held[net] = word
                    for vector in range(VECTORS):
                        if design.value(data, held, {}) != word ^ (MASK if level else 0):
                            follows = False
                if not follows:
                    lines.append("register\t%d\t%d\t%s\t%s\t%d" % (engine, bit, escape(flop), escape(data), position))
    with open(plan_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    words = [line for line in lines if line.startswith("word")]
    inverted = sum(1 for line in words if line.endswith("\t1"))
    registers = len(lines) - len(words)
    print("metal_plan.py: %d word bits, %d of them inverted, %d stage registers patched at their input, plan in %s"
          % (len(words), inverted, registers, plan_path))


if __name__ == "__main__":
    main()
