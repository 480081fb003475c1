#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv.py: eqcheck proof of the flow's last netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

# Exit codes of eqcheck
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "eqcheck could not run",
}

# Cells without logic, which the layout adds, and of them the antenna diodes
PHYSICAL = re.compile(r"^\s*sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_\d+\s", flags=re.M)
DIODES = re.compile(r"^\s*sky130_fd_sc_hd__diode_\d+\s", flags=re.M)

# Stages of the flow, last first; the final stage writes its own netlist
STAGES = [
    ("6_final",     "routed",            "6_final.v"),
    ("6_final",     "routed",            "6_final.odb"),
    ("5_3_route",   "detail routed",     "5_3_route.odb"),
    ("5_2_groute",  "globally routed",   "5_2_groute.odb"),
    ("5_1_cts",     "clock tree",        "5_1_cts.odb"),
    ("4_place",     "placed",            "4_place.odb"),
    ("3_power",     "power grid",        "3_power.odb"),
    ("2_scan",      "scan replaced",     "2_scan.odb"),
    ("1_floorplan", "floorplan",         "1_floorplan.odb"),
]


def say(text):
    print(f"equiv: {text}", flush=True)


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))


# ----------------------------------------------------------------------------
# Netlist of the last stage
# ----------------------------------------------------------------------------
def choose_netlist(args):
    stages = [(name, kind, os.path.join(args.flow_dir, file)) for name, kind, file in STAGES]
    stages.append(("synth", "synthesized", args.synth_netlist))

    if args.stage != "auto":
        stages = [stage for stage in stages if stage[0] == args.stage]
        if not stages:
            sys.exit(f"equiv: FAIL  no stage {args.stage}")

    for name, kind, path in stages:
        if os.path.isfile(path):
            return name, kind, path
    sys.exit("equiv: FAIL  no netlist: neither the flow nor synthesis has written one "
             f"({args.flow_dir}, {args.synth_netlist})")


# A stage that left only its database gets its netlist written by the layout tool.
def netlist_of_database(args, database, folder):
    verilog = os.path.join(folder, os.path.basename(database)[:-4] + ".v")
    environment = dict(os.environ, EQUIV_DATABASE=database, EQUIV_VERILOG=verilog)
    with open(os.path.join(folder, "stage_netlist.log"), "w") as log:
        status = subprocess.call(shlex.split(args.stage_writer), env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(verilog):
        sys.exit(f"equiv: FAIL  no netlist written from {database}, see {folder}/stage_netlist.log")
    return verilog


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
# The removed output ports become plain wires, so that whatever drove them stays in place and
# is no longer compared.
def remove_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        header, count = re.subn(rf",\s*{re.escape(port)}\b(?!\[)", "", header, count=1)
        if count == 0:
            sys.exit(f"equiv: FAIL  the netlist has no port {port}")
        declaration = rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;"
        if re.search(rf"^\s*wire(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", body, flags=re.M):
            body = re.sub(declaration + r"\n", "", body, count=1, flags=re.M)
        else:
            body = re.sub(declaration, rf"\1wire\2 {port};", body, count=1, flags=re.M)
    return header + body


# Spare flops, which the layout adds and stitches into the scan chains alone, leave the netlist;
# their outputs, which with scan held off only the next flop's unselected scan input reads, are
# tied low in their place
SPARE_FLOP = re.compile(r"^(\s*)sky130_fd_sc_hd__s?df\w*\s+spare_\d+_\w+\s*\((.*?)\);\n", flags=re.M | re.S)


# A spare antenna diode sits alone on a net of its own, which nothing drives: eqcheck takes that
# net for an open bit and gives no answer where both netlists hold the diode. Having no logic and
# loading no other net, such diodes are left out of both netlists.
SPARE_DIODE = re.compile(r"^\s*sky130_fd_sc_hd__diode_\d+\s+spare_\d+_diode_\d+\s*\(\.DIODE\((spare_\d+_diode_\d+_DIODE)\)\);\n",
                         flags=re.M)


def drop_spare_diodes(text, name):
    kept = []
    def drop(match):
        # the diode's net must be its own: named after it, and on no other pin
        if len(re.findall(r"\b%s\b" % re.escape(match.group(1)), text)) > 2:
            kept.append(match.group(1))
            return match.group(0)
        return ""
    text, count = SPARE_DIODE.subn(drop, text)
    if count:
        say(f"{count - len(kept)} spare diodes on nets of their own left out of the {name}"
            + (f", {len(kept)} on a changed net kept" if kept else ""))
    return text


def drop_spare_flops(text):
    def tie(match):
        output = dict(PIN.findall(match.group(2))).get("Q")
        return f"{match.group(1)}assign {output} = 1'b0;\n" if output else ""
    text, count = SPARE_FLOP.subn(tie, text)
    if count == 0:
        sys.exit("equiv: FAIL  the netlist has no spare flop to drop")
    say(f"{count} spare flops left out of the netlist, their outputs tied low")
    return text


# The first AND or NAND that reads the named net, directly or through buffers that layout added,
# becomes the OR or NOR of the same size and drive, which has the same pins.
SWAPS = {"and": "or", "nand": "nor"}
CELL = re.compile(r"^(\s*)sky130_fd_sc_hd__(\w+?)_(\d+)(\s+)(\S+)(\s*\((.*?)\);)",
                  flags=re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^\s)]+)\s*\)")


def swap_gate(text, net):
    cells = [(match, dict(PIN.findall(match.group(7)))) for match in CELL.finditer(text)]
    buffer_input = {}
    for match, pins in cells:
        if re.fullmatch(r"(clk)?buf", match.group(2)) and "X" in pins:
            buffer_input[pins["X"]] = pins["A"]

    def reads_net(name):
        for _ in range(16):
            if re.fullmatch(rf"\\{re.escape(net)}(\[\d+\])?", name):
                return True
            if name not in buffer_input:
                return False
            name = buffer_input[name]
        return False

    for match, pins in cells:
        family = re.fullmatch(r"(n?and)([234])", match.group(2))
        if not family:
            continue
        read = [name for pin, name in pins.items() if pin in "ABCD" and reads_net(name)]
        if not read:
            continue
        old = match.group(2)
        new = SWAPS[family.group(1)] + family.group(2)
        changed = (f"{match.group(1)}sky130_fd_sc_hd__{new}_{match.group(3)}{match.group(4)}"
                   f"{match.group(5)}{match.group(6)}")
        say(f"changed gate {match.group(5)}: {old}_{match.group(3)} to {new}_{match.group(3)}, "
            f"reading {net} at {read[0]}")
        return text[:match.start()] + changed + text[match.end():]
    sys.exit(f"equiv: FAIL  no AND or NAND cell reads {net}")


# ----------------------------------------------------------------------------
# Reference and job
# ----------------------------------------------------------------------------
def write_reference(args, inputs, folder):
    command = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions",
               "--threads", str(args.threads), "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in args.lib:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for parameter in args.parameter:
        command += ["-G", parameter]
    command += ["-f", args.files]
    with open(os.path.join(folder, "reference.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f"equiv: FAIL  no reference written from the RTL, see {folder}/reference.log")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# Registers are matched by behaviour, not one to one (mode replace), since synthesis may merge
# equal ones. With two clocks the control rule is off, so glitches and crossings are not judged
# here; the sign-off's crossing check covers them.
# Against a golden netlist, both sides have the same registers and banks as library cells, so
# they are compared register by register (mode strict), with scan as it is.
def write_job(args, folder):
    holds = ", ".join(f"{name}: {value}" for name, value in
                      (hold.split("=") for hold in args.hold))
    if args.golden:
        inputs = ["  - 'in/ref.v'", "  - 'in/net.v'"]
    else:
        inputs = ["  - ['in/ref.v', 'in/ref.v.boxes']", "  - ['in/net.v', 'in/ref.v.boxes']"]
    lines = [
        "input_paths:",
        *inputs,
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        f"mode: {'strict' if args.golden else 'replace'}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{holds}}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files")
    parser.add_argument("--golden", help="a netlist to prove against, in place of the RTL")
    parser.add_argument("--netlist", help="the netlist to prove, in place of the flow's last")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--flow-dir")
    parser.add_argument("--synth-netlist")
    parser.add_argument("--stage", default="auto")
    parser.add_argument("--stage-writer")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap-gate-on", default=None)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--differences", help="file for the compare points that eqcheck found different")
    parser.add_argument("--drop-spare-flops", action="store_true", help="leave the spare flops out of the netlist")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()
    if args.netlist is None and None in (args.flow_dir, args.synth_netlist, args.stage_writer):
        parser.error("the flow's netlist needs --flow-dir, --synth-netlist and --stage-writer")
    if args.golden is None and args.files is None:
        parser.error("the RTL reference needs --files")

    # eqcheck refuses paths through links and inputs in its own folder
    folder = os.path.realpath(args.out)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    args.lib = [os.path.realpath(library) for library in args.lib]

    # netlist
    begin = time.time()
    if args.netlist:
        netlist = args.netlist
        if not os.path.isfile(netlist):
            sys.exit(f"equiv: FAIL  no netlist {netlist}")
        say(f"netlist {netlist}, written {stamp(netlist)}")
    else:
        stage, kind, netlist = choose_netlist(args)
        chosen = "the last that the flow wrote" if args.stage == "auto" else "as asked"
        say(f"netlist of stage {stage} ({kind}), {chosen}: {netlist}, written {stamp(netlist)}")
    if netlist.endswith(".odb"):
        netlist = netlist_of_database(args, os.path.realpath(netlist), folder)
    with open(netlist) as source:
        text = source.read()
    text = drop_spare_diodes(remove_ports(text, args.remove_port), "netlist")
    if args.drop_spare_flops:
        text = drop_spare_flops(text)
    if args.swap_gate_on:
        text = swap_gate(text, args.swap_gate_on)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    # reference, job
    golden_text = ""
    if args.golden:
        if not os.path.isfile(args.golden):
            sys.exit(f"equiv: FAIL  no golden netlist {args.golden}")
        with open(args.golden) as source:
            golden_text = drop_spare_diodes(remove_ports(source.read(), args.remove_port), "reference")
        with open(os.path.join(inputs, "ref.v"), "w") as copy:
            copy.write(golden_text)
        say(f"reference: the netlist {args.golden}, written {stamp(args.golden)}")
    else:
        write_reference(args, inputs, folder)
        say(f"reference from {args.files}")
    write_job(args, folder)
    say(f"outputs {' '.join(args.remove_port) or 'none'} removed from both, "
        f"{' '.join(args.hold) or 'nothing'} held; job {folder}/job.yaml")

    # eqcheck
    start = time.time()
    with open(os.path.join(folder, "eqcheck.out"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                 stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    verdict = VERDICTS.get(status, "unknown exit")

    points = ""
    why = ""
    counted = {}
    report = os.path.join(folder, "report.json")
    if os.path.isfile(report):
        with open(report) as file:
            result = json.load(file)
        counted = result.get("counted", {})
        why = result.get("why", "")
        points = (f", {counted.get('outputs_compared', '?')} outputs, "
                  f"{counted.get('box_pins_compared', '?')} bank pins, "
                  f"registers {'/'.join(str(count) for count in counted.get('stores', []))}")
    say(f"eqcheck exit {status} ({verdict}) after {seconds:.0f} s{points}")
    with open(os.path.join(folder, "eqcheck.out")) as log:
        for line in log:
            if "Verdict:" in line:
                print("  " + line.split("Verdict:", 1)[1].strip())
    if why:
        print("  " + why)

    # The points found different, one a line; eqcheck reports the first few alone
    if args.differences:
        comparison = result.get("comparison", {}) if os.path.isfile(report) else {}
        found = [difference.get("golden", "") for difference in comparison.get("differences", [])]
        with open(args.differences, "w") as file:
            for point in found:
                file.write(point + "\n")
            if comparison.get("differences_truncated"):
                file.write("# truncated: eqcheck reports the first %d differences alone\n" % len(found))
        say(f"{len(found)} differences written to {args.differences}")

    # Only a proof passes; a changed gate must give a difference, not a refusal or no answer.
    wanted = 0 if args.expect == "equivalent" else 1
    if status != wanted:
        say(f"FAIL  expected {VERDICTS[wanted]}, got {verdict}; see {folder}/eqcheck.log")
        sys.exit(1)

    # A proof holds only if what eqcheck left out of the netlist is the layout's fill, tap and
    # decap cells (dropped) and antenna diodes (loads only), never a cell with logic. Against a
    # golden netlist, the diodes that both hold are compared as they stand, so only the diodes
    # that the netlist adds may be left out.
    if status == 0:
        dropped = counted.get("instances_dropped", [0, 0])
        loads = counted.get("sinks_let_off", 0)
        physical = len(PHYSICAL.findall(text))
        golden_physical = 0
        if args.golden:
            golden_diodes = len(DIODES.findall(golden_text))
            golden_physical = len(PHYSICAL.findall(golden_text)) - golden_diodes
            physical -= min(golden_diodes, len(DIODES.findall(text)))
        if dropped[0] != golden_physical or dropped[1] + loads != physical:
            say(f"FAIL  eqcheck left out {dropped[0]} reference and {dropped[1] + loads} netlist "
                f"instances, where the reference has {golden_physical} and the netlist {physical} "
                f"fill, tap, decap and diode cells to leave out")
            sys.exit(1)
    say(f"PASS  {verdict}, as expected, {time.time() - begin:.0f} s in all")


if __name__ == "__main__":
    main()
