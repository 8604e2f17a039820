#!/usr/bin/env python3
import argparse
import os
import re
import sys


def last_netlist(level_dir, stages):
    # a later stage counts only if it was written after the one before it,
    # so that a netlist left over from an older run is never taken
    chosen = os.path.join(level_dir, "synth", "synth.v")
    if not os.path.isfile(chosen):
        sys.exit(f"equiv: no synthesized netlist {chosen}")
    for stage in stages:
        path = os.path.join(level_dir, stage + ".v")
        if os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(chosen):
            chosen = path
    return chosen


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    body_start = header.start(1) + len(kept)
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {top}")
    return text[:body_start] + body + text[body_end:]


def break_gate(text, cell, replacement):
    gate = re.search(r"^(\s*)" + re.escape(cell) + r"(\s+)(\S+)", text, re.M)
    if gate is None:
        sys.exit(f"equiv: no {cell} to break")
    print(f"equiv: {gate.group(3)} changed from {cell} to {replacement}")
    return text[:gate.start()] + gate.group(1) + replacement + gate.group(2) + gate.group(3) + text[gate.end():]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(work, name, args, constants, control_rule):
    liberty = [os.path.realpath(lib) for lib in args.libs]
    for lib in liberty:
        if not os.path.isfile(lib):
            sys.exit(f"equiv: no library {lib}")
    held = ", ".join(f"{port}: {value}" for port, value in
                     (item.split("=") for item in constants))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        "coarse_cells: true",
        # the netlist must match every value of an unknown of the RTL
        "golden_x: free",
        f"clock: {quoted(args.clocks)}",
        f"constants: {{{held}}}",
        f"control_rule: {control_rule}",
    ]
    if args.hints:
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: out/{name}.json",
        f"log_file: out/{name}.log",
    ]
    with open(os.path.join(work, name + ".yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level-dir", required=True)
    parser.add_argument("--stages", nargs="*", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-ports", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--pulse-constants", nargs="*", default=[])
    parser.add_argument("--hints", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--break-gate", nargs=2, metavar=("CELL", "REPLACEMENT"))
    args = parser.parse_args()

    netlist = args.netlist or last_netlist(args.level_dir, args.stages)
    if not os.path.isfile(netlist):
        sys.exit(f"equiv: no netlist {netlist}")
    with open(netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.drop_ports)
    if args.break_gate:
        text = break_gate(text, *args.break_gate)
    with open(os.path.join(args.work, "in", "net.v"), "w") as copy:
        copy.write(text)
    with open(os.path.join(args.work, "out", "netlist.txt"), "w") as record:
        record.write(netlist + "\n")
    print(f"equiv: {args.top} netlist {netlist}")

    write_job(args.work, "function", args, args.constants, "off")

    # the rule against pulses runs as a second proof, with its own inputs held
    if args.pulse_constants:
        write_job(args.work, "pulses", args, args.constants + args.pulse_constants, "on")


if __name__ == "__main__":
    main()
