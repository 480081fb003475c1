#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py: netlist copy with one scan chain broken
# ----------------------------------------------------------------------------

import argparse
import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|inv|clkinv)_\d+$")


def read_instances(text):
    instances = {}
    loads = {}
    start = 0
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if match and not match.group(1) in ("input", "output", "wire", "module", "inout"):
            cell, name = match.group(1), match.group(2)
            pins = {pin: net for pin, net in PIN.findall(match.group(3))}
            instances[name] = (cell, pins, start, start + len(statement))
            for pin, net in pins.items():
                loads.setdefault(net, []).append((name, pin))
        start += len(statement) + 1
    return instances, loads


# Scan input loads of a net, through the buffers and inverter pairs that repair put in
def next_flops(net, instances, loads):
    found = []
    nets = [net]
    while nets:
        for name, pin in loads.get(nets.pop(), []):
            cell, pins = instances[name][:2]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(name)
            elif pin == "A" and BUFFER.match(cell):
                nets.append(pins.get("X", pins.get("Y")))
    return found


def trace_chain(chain, instances, loads):
    order = []
    net = f"scan_in[{chain}]"
    while True:
        found = next_flops(net, instances, loads)
        if not found:
            return order
        if len(found) > 1 or found[0] in order:
            sys.exit(f"break_chain.py: chain {chain} forks or loops after {len(order)} flops")
        order.append(found[0])
        net = instances[found[0]][1]["Q"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=600)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances, loads = read_instances(text)
    order = trace_chain(args.chain, instances, loads)
    if args.position + 1 >= len(order):
        sys.exit(f"break_chain.py: chain {args.chain} has only {len(order)} flops")

    # The scan inputs of two neighbours are swapped: the first then holds its own output and
    # the chain is one flop shorter.
    first, second = order[args.position], order[args.position + 1]
    first_net, second_net = instances[first][1]["SCD"], instances[second][1]["SCD"]
    edits = []
    for name, old, new in ((first, first_net, second_net), (second, second_net, first_net)):
        begin, end = instances[name][2:]
        statement, count = re.subn(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)", lambda match: f".SCD({new} )",
                                   text[begin:end])
        if count != 1:
            sys.exit(f"break_chain.py: scan input of {name} not found")
        edits.append((begin, end, statement))

    with open(args.out, "w") as out:
        position = 0
        for begin, end, statement in sorted(edits):
            out.write(text[position:begin])
            out.write(statement)
            position = end
        out.write(text[position:])

    print(f"chain {args.chain}: {len(order)} flops traced, scan inputs of flops {args.position} "
          f"({first}) and {args.position + 1} ({second}) swapped")


if __name__ == "__main__":
    main()
