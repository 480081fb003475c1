#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# invert_gate_clock.py: netlist copy with one clock gate's clock inverted
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CLOCK_PIN = re.compile(r"\.CLK\(\s*(\\\S+ |[^\s()]+)\s*\)")
INVERTER = "sky130_fd_sc_hd__clkinv_1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gate", help="instance name of the clock gate")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # the gate's statement, found by its name
    name = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+\s+\\?" + re.escape(arguments.gate) + r"\s*\(")
    match = name.search(text)
    if not match:
        sys.exit(f"invert_gate_clock: no clock gate named {arguments.gate}")
    start = text.rfind(";", 0, match.start()) + 1
    end = text.find(";", match.end())
    statement = text[start:end]
    pin = CLOCK_PIN.search(statement)
    if not pin:
        sys.exit(f"invert_gate_clock: {arguments.gate} has no CLK connection")

    # an inverter between the gate's clock net and its clock pin
    clock = pin.group(1).strip()
    inverted = "inverted_gate_clock"
    statement = statement[:pin.start()] + f".CLK({inverted})" + statement[pin.end():]
    inserted = (f"\n  wire {inverted};\n"
                f"  {INVERTER} inverted_gate_clock_cell (.A({clock} ), .Y({inverted}));")
    with open(arguments.out, "w") as out:
        out.write(text[:start] + inserted + statement + text[end:])
    print(f"invert_gate_clock: CLK of {arguments.gate} now takes {clock} through {INVERTER}")


if __name__ == "__main__":
    main()
