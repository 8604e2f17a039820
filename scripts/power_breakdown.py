"""usage: power_breakdown.py RUN [SYNTH]

RUN is a sign-off run folder of a level, and SYNTH that level's synthesized
netlist, against which the resized cells are counted. The units and buses
are those of the level's module, which the run's report names, so that every
top of the same module takes the same.
The tables go to standard output as reStructuredText.
"""

import collections
import csv
import json
import os
import re
import sys

# shares of a flop's cycles in which its D pin changes, below which the flop holds
HOLD_SHARES = (0.01, 0.1)
FLOP = "sg13g2_sdfrbpq_1"
STATES = ("(!D * RESET_B * !SCE * !Q)", "(D * RESET_B * !SCE * Q)")
GATE = "sg13g2_slgcp_1"

UNITS = {
    "ifp_partition": [
        ("corner turn SRAM A (512x64)", r"u_corner_turn\.u_bank_a\.u_macro$"),
        ("corner turn SRAM B (512x64)", r"u_corner_turn\.u_bank_b\.u_macro$"),
        ("corner turn", r"u_corner_turn\."),
        ("lane bank 0 SRAM (256x32)", r"g_lane\[0\]\.u_lane\.u_bank0\.u_macro$"),
        ("lane bank 1 SRAM (256x32)", r"g_lane\[0\]\.u_lane\.u_bank1\.u_macro$"),
        ("lane bank ports", r"g_lane\[0\]\.u_lane\.u_bank[01]\."),
        ("butterfly", r"g_lane\[0\]\.u_lane\.u_fft\.u_butterfly\."),
        ("fft engine less butterfly", r"g_lane\[0\]\.u_lane\.u_fft\."),
        ("cordic", r"g_lane\[0\]\.u_lane\.u_cordic\."),
        ("reader", r"g_lane\[0\]\.u_lane\.u_reader\."),
        ("load", r"g_lane\[0\]\.u_lane\.u_load\."),
        ("scale", r"g_lane\[0\]\.u_lane\.u_scale\."),
        ("output", r"g_lane\[0\]\.u_lane\.u_output\."),
        ("lane control", r"g_lane\[0\]\.u_lane\."),
        ("window table SRAM (256x16)", r"u_window\.u_table\.u_macro$"),
        ("window table", r"u_window\."),
        ("spectrum port", r"u_spectrum_port\."),
        ("beat input register", r"beat_(data|step|valid)_q"),
        ("partition control", r"(busy|open_bursts|u_reset_sync\.)"),
    ],
    "ifp_top": [
        ("sensor pipe and bus", r"u_sensor_pipe\."),
        ("return path", r"u_gather\.(response_(data|id|resp|valid)|beat_(data|step|valid)|m_axi_rready|u_steer_gate)\b"),
        ("registration table SRAM (256x16)", r"u_gather\.u_reg_table\.u_macro$"),
        ("ID table", r"u_gather\.u_id_table\."),
        ("group queues", r"u_gather\.g_queue\["),
        ("gather", r"u_gather\."),
        ("merge buffer SRAM (2P 512x32)", r"u_merge\.u_buffer\.u_macro$"),
        ("merge", r"u_merge\."),
        ("register port", r"u_regport\."),
        ("reset synchronizers", r"u_\w+_reset_sync\."),
    ],
}

CLOCK_GATES = "clock gates"
CLOCK_TREES = "clock trees"
SCAN = "scan chain buffers"
CONSTANT = "reset, scan enable and tie fan-out"
PORTS = "port feedthroughs"
SPARE = "spare cells"
PHYSICAL = "fill, decap and antenna cells"
PARTITIONS = "partitions"
OTHER_ROWS = [CLOCK_GATES, CLOCK_TREES, SCAN, CONSTANT, PORTS, SPARE, PHYSICAL]

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "core_clk"}
CONSTANT_PINS = {"RESET_B", "SCE", "test_mode", "scan_en"}
REPAIR = r"(hold|rebuffer|split|fanout|input|output|load_slew|max_cap|max_length)\d+$"


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3,
                                      float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3)
    return power


def read_liberty(path, cells):
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)'
                       r'|direction\s*:\s*"?(\w+)"?'
                       r'|\binternal_power\s*\(\s*\)'
                       r'|when\s*:\s*"([^"]*)"'
                       r'|(rise_power|fall_power)\s*\([^)]*\)\s*\{([^{}]*)\}')
    cell = pin = when = None
    for match in token.finditer(open(path).read()):
        if match.group(1) == "cell":
            cell = cells.setdefault(match.group(2), {"directions": {}, "energy": collections.defaultdict(list)})
            pin = None
        elif match.group(1):
            pin = re.sub(r"\[.*", "", match.group(2))
        elif match.group(3) and pin:
            cell["directions"][pin] = match.group(3)
        elif match.group(0).startswith("internal_power"):
            when = ""
        elif match.group(4) is not None:
            when = match.group(4)
        elif match.group(5) and pin:
            body = match.group(6)
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
            values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1)
            values = [float(value) for value in re.findall(r"-?[\d.]+(?:e[-+]?\d+)?", values)]
            axis = [float(value) for value in index.group(1).split(",")] if index else None
            cell["energy"][pin].append((when or "", match.group(5), axis, values))


def at(axis, values, slew):
    if axis is None or len(values) == 1:
        return values[0]
    low = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= slew) - 1))
    fraction = (slew - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells, drivers, loads = {}, {}, collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "endmodule"):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            nets = [net.strip().lstrip("\\").strip() for net in expression.strip("{}").split(",")]
            pins[pin] = [net for net in nets if net and "'" not in net]
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if directions.get(master, {}).get(pin) == "output":
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return cells, drivers, loads


class Level:

    def __init__(self, run):
        self.report = json.load(open(os.path.join(run, "report.json")))
        self.name = self.report["top"]
        self.figures = self.report["figures"]
        self.power = read_power(os.path.join(run, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        self.liberty = {}
        script = open(os.path.join(run, "power", "power.tcl")).read()
        for path in re.findall(r'"([^"]+\.lib)"', re.search(r"set ::so::libs \[list (.*)\]", script).group(1)):
            read_liberty(path, self.liberty)
        self.directions = {name: cell["directions"] for name, cell in self.liberty.items()}
        self.cells, self.drivers, self.loads = read_netlist(
            os.path.join(run, "layout", "final.v"), self.directions)
        self.blocks = [name for name, (master, _pins) in self.cells.items() if master.startswith("ifp_")]
        self.slew = self.figures["clock_slew_ps"] / 1e3
        self.trace_clocks()
        self.assign_units()

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name, direction):
        master, pins = self.cells[name]
        kinds = self.directions.get(master, {})
        return [(pin, net) for pin, nets in pins.items() for net in nets
                if (kinds.get(pin) == "output") == (direction == "output")]

    def output(self, name):
        return self.pins(name, "output")[0][1]

    def is_flop(self, name):
        return re.match(r"sg13g2_s?df", self.master(name)) is not None

    def is_macro(self, name):
        return not self.master(name).startswith("sg13g2_") and name not in self.blocks

    def rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (0.0, 0.0))

    def trace_clocks(self):
        self.clock_ports = [key[7:-3] for key in self.figures if re.match(r"period_\w+_ns$", key)]
        self.gates = sorted(name for name in self.cells if self.master(name) == GATE)
        self.tree = {}
        self.clock_of = {}
        self.clock_nets = set()
        roots = [(port, port) for port in self.clock_ports] + [(self.output(gate), gate) for gate in self.gates]
        for net, root in roots:
            frontier = [net]
            while frontier:
                net = frontier.pop()
                self.clock_nets.add(net)
                for name, pin in self.loads.get(net, []):
                    if re.match(r"sg13g2_(buf|inv)_", self.master(name)) and pin == "A":
                        self.tree[name] = root
                        frontier.append(self.output(name))
                    else:
                        self.clock_of[name] = root
        self.sinks = collections.Counter()
        for name in self.tree:
            self.sinks[name] = sum(1 for load, _pin in self.loads[self.output(name)] if load not in self.tree)
        self.leaf_share = {}
        for root in self.clock_ports + self.gates:
            leaves = [name for name, tree_root in self.tree.items() if tree_root == root and self.sinks[name]]
            if leaves:
                self.leaf_share[root] = (sum(sum(self.power[name][1:]) for name in leaves)
                                         / sum(self.sinks[name] for name in leaves))

    def clock_edges(self, cell, when):
        groups = self.liberty[cell]["energy"]["CLK"]
        return [at(axis, values, self.slew) for group_when, _edge, axis, values in groups if group_when == when]

    def held_energy(self, cell):
        return sum(sum(self.clock_edges(cell, when)) for when in STATES) / len(STATES)

    def unit_by_name(self, name):
        for label, pattern in UNITS[self.name]:
            if re.match(pattern, name):
                return label
        return None

    def logic_unit(self, name):
        """The unit that takes the logic next to a cell: an SRAM's goes with its wrapper."""
        if self.is_macro(name):
            return self.unit_by_name(name.rsplit(".", 1)[0] + ".")
        return self.unit_by_name(name)

    def assign_units(self):
        unit = {}
        for name, (master, _pins) in self.cells.items():
            if name in self.tree:
                unit[name] = CLOCK_TREES
            elif master == GATE:
                unit[name] = CLOCK_GATES
            elif name.startswith("spare_g"):
                unit[name] = SPARE
            elif name in self.blocks:
                unit[name] = PARTITIONS
            elif re.match(r"sg13g2_(fill|decap|antenna)", master):
                unit[name] = PHYSICAL
            elif self.unit_by_name(name):
                unit[name] = self.unit_by_name(name)
        owned = sorted(name for name, label in unit.items() if label not in (CLOCK_TREES, SPARE, PARTITIONS, PHYSICAL))
        seeds = set(owned)

        def drivers(name, wanted):
            return [self.drivers[net] for pin, net in self.pins(name, "input")
                    if wanted(pin) and net in self.drivers and net not in self.clock_nets]

        def loads(name):
            return [load for _pin, net in self.pins(name, "output") for load, _load_pin in self.loads.get(net, [])]

        def near(name):
            return self.logic_unit(name) if name in seeds else unit[name]

        def spread(start, step, label):
            frontier = start
            while frontier:
                following = []
                for name in frontier:
                    for other in step(name):
                        if other not in unit:
                            unit[other] = label(name)
                            following.append(other)
                frontier = following

        def data(pin):
            return pin not in CLOCK_PINS | CONSTANT_PINS | {"SCD"}

        def scan(pin):
            return pin == "SCD"

        def constant(pin):
            return pin in CONSTANT_PINS

        def any_pin(pin):
            return True

        # a cell goes with the nearest owned cell that its data reaches, else with the nearest that feeds it
        spread(owned, lambda name: drivers(name, data), near)
        for label, wanted in ((SCAN, scan), (CONSTANT, constant)):
            start = []
            for name in owned:
                for other in drivers(name, wanted):
                    if other not in unit:
                        unit[other] = label
                        start.append(other)
            spread(start, lambda name: drivers(name, any_pin), lambda name: unit[name])
        spread(owned, loads, near)
        for name in self.cells:
            unit.setdefault(name, PORTS)
        for name, (master, *_figures) in self.power.items():
            if name not in unit:
                unit[name] = PHYSICAL
        self.unit = unit
        self.labels = [label for label, _pattern in UNITS[self.name]] + OTHER_ROWS


def fmt(value, digits=3):
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


def table(title, header, rows):
    text = [[fmt(cell) for cell in row] for row in rows]
    widths = [max(len(line[column]) for line in text + [header]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in text]
    print("\n".join(lines + [rule, ""]))


def kinds(level):
    figures = level.figures
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    rows = [(key[:-3].replace("_", " "), figures[key], f"{100 * figures[key] / figures['power_mw']:.1f}")
            for key in keys]
    table(f"{level.name}, power by kind", ["figure", "mW", "% of total"], rows)

    own = sum(sum(figures_[1:]) for figures_ in level.power.values())
    rows = [("workload (ns)", figures["workload_ns"], 1), ("workload energy (nJ)", figures["workload_energy_nj"], 0)]
    if "bench_frames_per_s" in figures:
        rows.append(("rows per second (bench)", figures["bench_frames_per_s"], 0))
    rows.append(("this level's instances (mW)", own, 3))
    if level.blocks:
        parts = figures["power_mw"] - own
        rows.append((f"{len(level.blocks)} partitions, total less this level (mW)", parts, 3))
        rows.append(("one partition (mW)", parts / len(level.blocks), 3))
        rows.append(("macro power less the partitions (mW)", figures["macro_power_mw"] - parts, 3))
    table(f"{level.name}, workload", ["figure", "value"], [(name, fmt(value, digits)) for name, value, digits in rows])


def units(level):
    columns = ("cells", "flops", "internal", "switching", "total")
    totals = collections.defaultdict(collections.Counter)
    for name, (_master, internal, switching, leakage) in level.power.items():
        row = totals[level.unit[name]]
        row["cells"] += 1
        row["flops"] += 1 if name in level.cells and level.is_flop(name) else 0
        row["internal"] += internal
        row["switching"] += switching
        row["total"] += internal + switching + leakage
    own = sum(row["total"] for label, row in totals.items() if label != PARTITIONS)
    rows = [(label, *(totals[label][column] for column in columns), f"{100 * totals[label]['total'] / own:.1f}")
            for label in level.labels if label in totals]
    rows.append(("total", *(sum(row[column] for row in rows) for column in range(1, 6)), "100.0"))
    table(f"{level.name}, power by unit", ["unit", "cells", "flops", "internal mW", "switching mW", "total mW",
                                           "% of level's cells"], rows)


def memories(level):
    rows = []
    for name in sorted(name for name in level.cells if level.is_macro(name)):
        master = level.master(name)
        for port in "AB":
            if f"{name}.{port}_MEN" not in level.activity:
                continue
            enable, read, write = (level.rate(name, f"{port}_{pin}") for pin in ("MEN", "REN", "WEN"))
            energy = {}
            for when, edge, axis, values in level.liberty[master]["energy"][f"{port}_CLK"]:
                if edge == "rise_power":
                    state = frozenset(term.strip("() ") for term in when.split("&"))
                    energy[state] = at(axis, values, level.slew)

            def state(wen, ren):
                return frozenset((f"{port}_MEN", ("" if wen else "!") + f"{port}_WEN",
                                  ("" if ren else "!") + f"{port}_REN"))

            rows.append((f"{name} {port}", f"{enable[1]:.3f}, {enable[0] / 1e6:.2f}",
                         f"{read[1]:.3f}, {read[0] / 1e6:.2f}", f"{write[1]:.3f}, {write[0] / 1e6:.2f}",
                         f"{energy[state(0, 1)]:.1f}, {energy[state(1, 0)]:.1f}", level.power[name][1]))
    table(f"{level.name}, SRAM ports (duty, M toggles/s)",
          ["SRAM port", "MEN", "REN", "WEN", "pJ read, write", "internal mW"], rows)


def registers(level):
    rows = {}
    holding = []
    for name in level.cells:
        if not level.is_flop(name) or name.startswith("spare_g"):
            continue
        root = level.clock_of.get(name)
        cycles = level.rate(name, "CLK")[0] / 2
        share = level.rate(name, "D")[0] / cycles if cycles else 0.0
        row = rows.setdefault(level.unit[name], collections.Counter(gates=frozenset()))
        row["flops"] += 1
        row["internal"] += level.power[name][1]
        if root in level.gates:
            row["gated"] += 1
            row["gates"] |= {root}
            continue

        # a data bit changes in about half of its loads, so a gate would open at twice the D share
        cost = level.held_energy(level.master(name)) * cycles * 1e-9 + level.leaf_share.get(root, 0.0)
        saving = cost * (1 - min(1.0, 2 * share))
        row["saving"] += saving
        if share < HOLD_SHARES[1]:
            row["low"] += 1
        if share < HOLD_SHARES[0]:
            row["holding"] += 1
            row["holding internal"] += level.power[name][1]
            row["holding saving"] += saving
            holding.append(name)

    columns = ("flops", "every cycle", "gated", "holding", "low", "holding internal", "saving", "holding saving",
               "internal")
    out = []
    for label in level.labels:
        if label not in rows:
            continue
        row = rows[label]
        row["every cycle"] = row["flops"] - row["gated"]
        duties = sorted(level.rate(gate, "GATE")[1] for gate in row["gates"])
        duty = "-" if not duties else (f"{duties[0]:.3f}" if len(duties) == 1 else
                                       f"{duties[0]:.3f} to {duties[-1]:.3f}")
        out.append((label, *(row[column] for column in columns[:3]), duty, row["holding"], row["low"],
                    *(float(row[column]) for column in columns[5:])))
    out.append(("total", *(sum(line[index] for line in out) for index in (1, 2, 3)), "",
                *(sum(line[index] for line in out) for index in range(5, 11))))
    table(f"{level.name}, flops by clock", ["unit", "flops", "every cycle", "gated", "gate enable duty",
                                            "every cycle, D under 1%", "D under 10%", "D under 1%, internal mW",
                                            "gating estimate mW", "of it, D under 1%", "internal mW"], out)
    return holding


def tree_label(level, root):
    if root in level.clock_ports:
        return root
    return re.sub(r"\[\d+\]", "[*]", root.rsplit(".", 1)[0])


def clock_trees(level):
    groups = collections.defaultdict(list)
    roots = collections.defaultdict(set)
    for name, root in level.tree.items():
        if name.startswith("clock_trunk_"):
            kind = "trunk"
        else:
            kind = "leaf" if level.sinks[name] else "upper"
        groups[(tree_label(level, root), kind)].append(name)
        roots[tree_label(level, root)].add(root)
    order = [tree_label(level, root) for root in level.clock_ports + level.gates]
    rows = []
    for label in sorted(roots, key=order.index):
        for kind in ("trunk", "upper", "leaf"):
            names = groups.get((label, kind))
            if not names:
                continue
            masters = collections.Counter(level.master(name)[7:] for name in names)
            sinks = sum(level.sinks[name] for name in names)
            rows.append((label if len(roots[label]) == 1 else f"{label} ({len(roots[label])} gates)", kind,
                         len(names), ", ".join(f"{n} {m}" for m, n in sorted(masters.items())),
                         f"{sinks:,} ({sinks / len(names):.1f} a buffer)" if kind == "leaf" else "-",
                         sum(level.power[name][1] for name in names), sum(level.power[name][2] for name in names)))
    rows.append(("all trees", "", sum(row[2] for row in rows), "",
                 f"{sum(level.sinks.values()):,}", sum(row[5] for row in rows), sum(row[6] for row in rows)))
    table(f"{level.name}, clock tree buffers", ["tree", "level", "buffers", "cells", "sinks",
                                                "internal mW", "switching mW"], rows)


def clock_energy(level, holding):
    held = [name for name in holding if level.master(name) == FLOP and level.clock_of.get(name) == "core_clk"]
    signoff = liberty = 0.0
    low, high = level.clock_edges(FLOP, STATES[0]), level.clock_edges(FLOP, STATES[1])
    for name in held:
        cycles = level.rate(name, "CLK")[0] / 2 * 1e-9
        duty = level.rate(name, "Q")[1]
        signoff += level.power[name][1]
        liberty += ((1 - duty) * sum(low) + duty * sum(high)) * cycles

    count = max(1, len(held))
    state = [sum(pair) / 2 for pair in zip(low, high)]
    rows = [(f"{FLOP} CLK with D = Q, rising and falling edge (pJ)", f"{state[0]:.4f}, {state[1]:.4f}"),
            (f"{len(held)} {FLOP} on core_clk with D under 1%, sign-off (uW a flop)", f"{signoff / count * 1e3:.2f}"),
            ("the same, Liberty with D = Q (uW a flop)", f"{liberty / count * 1e3:.2f}")]
    for root in level.clock_ports:
        if root in level.leaf_share:
            rows.append((f"{root} leaf buffers and nets, per sink (uW)", f"{level.leaf_share[root] * 1e3:.2f}"))
    rows.append((f"{GATE} CLK, each cycle (pJ)", f"{sum(level.clock_edges(GATE, '')):.4f}"))
    table(f"{level.name}, clock pin energy at a clock slew of {level.slew * 1e3:.0f} ps", ["figure", "value"], rows)


BUSES = {
    "ifp_partition": [("beat_data port", r"beat_data\[\d+\]$", None, "core_clk"),
                      ("beat input register", r"beat_data_q\[\d+\]\$", "Q", None)],
    "ifp_top": [("m_axi_rdata port", r"m_axi_rdata\[\d+\]$", None, "core_clk"),
                ("R register (response_data)", r"u_gather\.response_data\[\d+\]\$", "Q", None),
                ("steering register (beat_data)", r"u_gather\.beat_data\[\d+\]\$", "Q", None),
                ("steering register (beat_step)", r"u_gather\.beat_step\[\d+\]\$", "Q", None),
                ("sensor_in port", r"sensor_in\[\d+\]$", None, "sensor_clk"),
                ("first stage", r"u_sensor_pipe\.first_stage\[\d+\]\$", "Q", None),
                ("second stage (sensor_out)", r"u_sensor_pipe\.sensor_out\[\d+\]\$", "Q", None)],
}


def buses(level):
    rows = []
    for label, pattern, pin, clock in BUSES[level.name]:
        if pin is None:
            names = [name for name in level.activity if re.match(pattern, name)]
            rates = [level.activity[name][0] for name in names]
            cycles = level.activity[clock][0] / 2
            flops = "-", "-", "-"
        else:
            names = [name for name in level.cells if re.match(pattern, name)]
            rates = [level.rate(name, pin)[0] for name in names]
            cycles = max(level.rate(name, "CLK")[0] for name in names) / 2
            flops = (sum(level.power[name][1] for name in names), sum(level.power[name][2] for name in names),
                     f"{sum(level.rate(name, 'CLK')[0] for name in names) / len(names) / 2e6:.1f}")
        mean = sum(rates) / len(rates)
        rows.append((label, len(names), mean / 1e6, f"{mean / cycles:.3f}", flops[2], flops[0], flops[1]))
    table(f"{level.name}, wide buses", ["bus", "bits", "M toggles/s a bit", "toggles a cycle",
                                        "clock (M cycles/s)", "flops internal mW", "Q nets switching mW"], rows)


def repair(level, synth):
    before = {}
    if synth:
        for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\(", open(synth).read(), re.M):
            before[name.lstrip("\\")] = master
    groups = collections.OrderedDict()
    for name, (master, _pins) in level.cells.items():
        match = re.match(REPAIR, name)
        if match:
            groups.setdefault(f"added, {match.group(1)}*", []).append(name)
        elif name in before and not level.is_flop(name) and level.unit[name] != CLOCK_TREES:
            old, new = drive(before[name]), drive(master)
            if old and new and new != old:
                groups.setdefault("sized up" if new > old else "sized down", []).append(name)
    rows = []
    for label, names in groups.items():
        masters = collections.Counter(level.master(name)[7:] for name in names)
        constant = sum(1 for name in names if level.unit[name] == CONSTANT)
        where = collections.Counter()
        for name in names:
            where[level.unit[name]] += sum(level.power[name][1:])
        rows.append((label, len(names), constant, ", ".join(f"{n} {m}" for m, n in masters.most_common(3)),
                     ", ".join(unit for unit, _power in where.most_common(2)), sum(where.values())))
    if before:
        removed = [name for name in before if name not in level.cells and not re.match(r"sg13g2_s?df", before[name])]
        masters = collections.Counter(before[name][7:] for name in removed)
        rows.append(("synthesis cells removed", len(removed), "-",
                     ", ".join(f"{n} {m}" for m, n in masters.most_common(3)), "-", "-"))
    kept = [row for row in rows if row[5] != "-"]
    rows.append(("total added or resized", sum(row[1] for row in kept), sum(row[2] for row in kept), "", "",
                 sum(row[5] for row in kept)))
    table(f"{level.name}, cells that repair added or resized", ["kind", "cells", "on constant nets",
                                                                "main cells", "most power in", "total mW"], rows)


def drive(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else None


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    level = Level(sys.argv[1])
    kinds(level)
    units(level)
    memories(level)
    holding = registers(level)
    clock_trees(level)
    clock_energy(level, holding)
    buses(level)
    repair(level, sys.argv[2] if len(sys.argv) == 3 else None)


if __name__ == "__main__":
    main()
