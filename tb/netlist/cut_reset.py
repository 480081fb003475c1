#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_reset.py: netlist copy with one output flop's reset cut
# ----------------------------------------------------------------------------

import argparse
import re
import sys

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
RESET_PIN = re.compile(r"\.RESET_B\(\s*(\\\S+ |[^\s()]+)\s*\)")


def driver(text, net):
    """The statement whose output pin drives net, as (cell, name, start, end)."""
    pin = re.compile(r"\.(X|Q)\(\s*" + re.escape(net) + r"\s*\)")
    match = pin.search(text)
    if not match:
        sys.exit(f"cut_reset: no cell drives {net}")
    start = text.rfind(";", 0, match.start()) + 1
    end = text.find(";", match.end())
    words = text[start:end].split()
    return words[0], words[1], start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("port", help="output port bit, e.g. ing_ready[5]")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # through the output buffers to the flop
    net = arguments.port
    for _ in range(16):
        cell, name, start, end = driver(text, net)
        if not BUFFER.match(cell):
            break
        input_pin = re.search(r"\.A\(\s*(\\\S+ |[^\s()]+)\s*\)", text[start:end])
        net = input_pin.group(1)
    statement = text[start:end]
    if not RESET_PIN.search(statement):
        sys.exit(f"cut_reset: {name} ({cell}), which drives {arguments.port}, has no RESET_B pin")

    # reset pin tied to its inactive level
    statement = RESET_PIN.sub(".RESET_B(1'b1)", statement)
    with open(arguments.out, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"cut_reset: RESET_B of {name} ({cell}), which drives {arguments.port}, tied to 1")


if __name__ == "__main__":
    main()
