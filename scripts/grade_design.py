#!/usr/bin/env python3
"""Writes a speed grade's design file from the 130 MHz grade's.

The design files of the 140 MHz grade (designs/LEVEL_140.json) are
generated: each is its level's 130 MHz design file with core_clk's
period_ns and target_ns at 7.142 ns and the flow's functional
constraints at the grade's own (constraints/LEVEL_func_140.sdc), and
nothing else changed (specification, section "Speed grades").

    grade_design.py designs/ifp_top.json designs/ifp_top_140.json
    grade_design.py --check designs/ifp_top.json designs/ifp_top_140.json

With --check it writes nothing and fails when the committed file differs
from what it would write.
"""
import json
import sys

PERIOD_NS = 7.142


def graded(source):
    design = json.load(open(source))
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} names core_clk {len(clocks)} times, not once")
    for key in ("period_ns", "target_ns"):
        if key not in clocks[0]:
            sys.exit(f"grade_design: {source} gives core_clk no {key}")
        clocks[0][key] = PERIOD_NS
    flow = design.get("flow", {})
    if "sdc" in flow:
        sdc = [name.replace("_func.sdc", "_func_140.sdc") for name in flow["sdc"]]
        if sdc == flow["sdc"]:
            sys.exit(f"grade_design: {source} names no functional constraints in flow.sdc")
        flow["sdc"] = sdc
    return json.dumps(design, indent=2) + "\n"


def main(argv):
    check = argv[:1] == ["--check"]
    if check:
        argv = argv[1:]
    if len(argv) != 2:
        sys.exit(__doc__)
    source, target = argv
    text = graded(source)
    if check:
        try:
            committed = open(target).read()
        except OSError as error:
            sys.exit(f"grade_design: {error}")
        if committed != text:
            sys.exit(f"grade_design: {target} is not {source} at {PERIOD_NS} ns; run scripts/grade_design.py again")
        print(f"grade_design: {target} is {source} with core_clk at {PERIOD_NS} ns")
        return
    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
