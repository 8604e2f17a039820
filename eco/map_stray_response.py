"""usage: map_stray_response.py BASE.def OUT.changes

Maps the logic of revision 0x02 (stray read responses, Veronica-IFP
interface, section "AXI4 read manager") onto the spare cells of the base's
routed top, and writes the change list that the metal-only ECO applies.
Each new gate takes the nearest free spare of its kind to the place where
its inputs and loads are. Base nets are named as the base's database names
them; a net that would pass the kit's fanout limit of 8 fails the mapping.
"""

import math
import re
import sys

FANOUT_LIMIT = 8
OUTPUTS = {"nand2": "Y", "nor2": "Y", "and2": "X", "a21oi": "Y", "xor2": "X", "mux4": "X", "mux2": "X",
           "inv": "Y", "buf": "X", "sdfrbpq": "Q"}


class Base:
    def __init__(self, path):
        text = open(path).read()
        components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
        self.cells = {}
        for found in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
            self.cells[found.group(1)] = (found.group(2), int(found.group(3)) / 1000, int(found.group(4)) / 1000)
        nets = text[text.index("\nNETS "):text.index("END NETS")]
        self.pins = {}
        self.net_of = {}
        for found in re.finditer(r"\n\s*- (\S+)((?:\s*\( [^)]*\))*)", nets):
            pins = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
            self.pins[found.group(1)] = pins
            for pin in pins:
                self.net_of[pin] = found.group(1)
        self.added = {}

    def place(self, net):
        points = [self.cells[inst][1:] for inst, _ in self.pins[net] if inst in self.cells]
        return centroid(points)

    def driver(self, net):
        for inst, pin in self.pins[net]:
            if inst != "PIN" and pin in ("Q", "X", "Y", "L_HI", "L_LO"):
                return inst
        return None

    def fanout(self, net):
        return len(self.pins[net]) - 1 + self.added.get(net, 0)


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Mapping:
    def __init__(self, base):
        self.base = base
        self.free = {}
        for name, (master, x, y) in base.cells.items():
            if name.startswith("spare_") and "_tie" not in name:
                self.free.setdefault(master, []).append((name, x, y))
        self.new_nets = {}
        self.lines = []
        self.moves = []

    def source(self, text):
        kind, _, name = text.partition(":")
        if kind == "net":
            if name not in self.base.pins:
                sys.exit(f"map: no net {name} in the base")
            return name, self.base.place(name)
        if kind == "pin":
            if tuple(name.rsplit("/", 1)) not in self.base.net_of:
                sys.exit(f"map: no net on {name} in the base")
            net = self.base.net_of[tuple(name.rsplit("/", 1))]
            return net, self.base.place(net)
        if kind == "new":
            return "+" + name, self.new_nets[name]
        if kind == "later":
            return "+" + name, None
        sys.exit(f"map: unreadable source {text}")

    def add_load(self, net):
        if net.startswith("+"):
            return
        self.base.added[net] = self.base.added.get(net, 0) + 1
        if self.base.fanout(net) > FANOUT_LIMIT:
            sys.exit(f"map: {net} would drive {self.base.fanout(net)} pins")

    def gate(self, output, master, function, inputs, anchor=None, ties=()):
        resolved = {pin: self.source(text) for pin, text in inputs.items()}
        if anchor is None:
            anchor = centroid(place for _, place in resolved.values() if place is not None)
        choices = self.free.get(master, [])
        if not choices:
            sys.exit(f"map: no free {master} left for {output}")
        best = min(choices, key=lambda spare: math.hypot(spare[1] - anchor[0], spare[2] - anchor[1]))
        choices.remove(best)
        name, x, y = best
        self.new_nets[output] = (x, y)
        connections = []
        for pin, (net, _) in resolved.items():
            self.add_load(net)
            connections.append(f"{pin}={net}")
        out_pin = OUTPUTS[re.sub(r"^sg13g2_|_\d+$", "", master)]
        connections.append(f"{out_pin}=+{output}")
        connections.extend(ties)
        distance = math.hypot(x - anchor[0], y - anchor[1])
        self.lines.append((name, f"{function} ({distance:.0f} um from its anchor)", connections))
        return output

    def move(self, pin, output, function):
        self.moves.append((function, f"{pin}=+{output}" if not output.startswith("net:") else f"{pin}={output[4:]}"))

    def write(self, path, header):
        with open(path, "w") as out:
            out.write(header)
            for name, function, connections in self.lines:
                out.write(f"{name} | {function} | {' '.join(connections)}\n")
            for function, connection in self.moves:
                out.write(f"move | {function} | {connection}\n")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base = Base(sys.argv[1])
    mapping = Mapping(base)
    gather = "u_gather."
    busy = [f"net:{escaped(f'u_gather.u_id_table.id_busy[{k}]')}" for k in range(64)]
    rid = [f"net:{escaped(f'u_gather.response_id[{k}]')}" for k in range(6)]
    land_id = [f"net:{escaped(f'u_gather.land_id[{k}]')}" for k in range(6)]
    free_id = [f"net:{escaped(f'u_gather.free_id[{k}]')}" for k in range(6)]

    # Select bits: a buffer for each eight first-level multiplexers, and one
    # for the upper levels and both comparisons. Each takes the net of the
    # register's buffer tree nearest to where it goes, with room for a load;
    # where no net has room, a scan data load of the register's own net
    # moves behind the new buffer.
    def tree(net):
        nets = [net]
        for name in nets:
            for inst, pin in base.pins[name]:
                master = base.cells.get(inst, ("",))[0]
                if pin == "A" and master.startswith("sg13g2_buf") and (inst, "X") in base.net_of:
                    nets.append(base.net_of[(inst, "X")])
        return nets

    def tap(bit, anchor, buffer):
        root = rid[bit][4:]
        room = [name for name in tree(root) if base.fanout(name) + 1 <= FANOUT_LIMIT]
        if room:
            return "net:" + min(room, key=lambda name: math.dist(base.cells[base.driver(name)][1:], anchor))
        for inst, pin in base.pins[root]:
            if pin == "SCD":
                base.added[root] = base.added.get(root, 0) - 1
                mapping.move(f"{inst}/SCD", buffer, f"scan data behind the buffer {buffer}")
                return rid[bit]
        sys.exit(f"map: response_id[{bit}] has no net with room for a load")

    id_table = centroid(base.place(name[4:]) for name in busy)
    select = {}
    compare = {}
    for bit in (0, 1):
        for half in (0, 1):
            rows = centroid(base.place(name[4:]) for name in busy[32 * half:32 * half + 32])
            name = f"eco_response_id{bit}_{half}"
            select[bit, half] = mapping.gate(name, "sg13g2_buf_2", f"response_id[{bit}] to eight first-level selections",
                                             {"A": tap(bit, rows, name)}, rows)
        name = f"eco_response_id{bit}_compare"
        compare[bit] = "new:" + mapping.gate(name, "sg13g2_buf_2", f"response_id[{bit}] to both comparisons",
                                             {"A": tap(bit, id_table, name)}, id_table)
    for bit in (2, 3, 4, 5):
        name = f"eco_response_id{bit}"
        select[bit] = mapping.gate(name, "sg13g2_buf_2", f"response_id[{bit}] to the selections and comparisons",
                                   {"A": tap(bit, id_table, name)}, id_table)
        compare[bit] = f"new:{select[bit]}"

    # busy bit of the response's ID, 64 to 1
    first = []
    for index in range(16):
        half = index // 8
        first.append(mapping.gate(f"eco_busy_l1_{index}", "sg13g2_mux4_1",
                                  f"busy of IDs {4 * index} to {4 * index + 3}",
                                  {"A0": busy[4 * index], "A1": busy[4 * index + 1], "A2": busy[4 * index + 2],
                                   "A3": busy[4 * index + 3], "S0": f"new:{select[0, half]}",
                                   "S1": f"new:{select[1, half]}"}))
    second = []
    for index in range(4):
        second.append(mapping.gate(f"eco_busy_l2_{index}", "sg13g2_mux4_1",
                                   f"busy of IDs {16 * index} to {16 * index + 15}",
                                   {f"A{k}": f"new:{first[4 * index + k]}" for k in range(4)}
                                   | {"S0": f"new:{select[2]}", "S1": f"new:{select[3]}"}))
    lookup_busy = mapping.gate("eco_lookup_busy", "sg13g2_mux4_1", "busy bit of response_id",
                               {f"A{k}": f"new:{second[k]}" for k in range(4)}
                               | {"S0": f"new:{select[4]}", "S1": f"new:{select[5]}"})

    # the response's ID against the beats at the land and free registers
    def in_flight(stage, ids, valid):
        differs = [mapping.gate(f"eco_{stage}_differs{k}", "sg13g2_xor2_1", f"response_id[{k}] differs from {stage}_id[{k}]",
                                {"A": compare[k], "B": ids[k]}) for k in range(6)]
        pairs = [mapping.gate(f"eco_{stage}_equal{k}", "sg13g2_nor2_1", f"bits {2 * k} and {2 * k + 1} equal to {stage}_id",
                              {"A": f"new:{differs[2 * k]}", "B": f"new:{differs[2 * k + 1]}"}) for k in range(3)]
        low = mapping.gate(f"eco_{stage}_equal_low", "sg13g2_and2_1", f"bits 0 to 3 equal to {stage}_id",
                           {"A": f"new:{pairs[0]}", "B": f"new:{pairs[1]}"})
        high = mapping.gate(f"eco_{stage}_equal_high", "sg13g2_and2_1", f"bits 4 and 5 equal, {stage}_valid",
                            {"A": f"new:{pairs[2]}", "B": valid})
        return mapping.gate(f"eco_{stage}_match_n", "sg13g2_nand2_1", f"the response's ID is not the {stage} beat's",
                            {"A": f"new:{low}", "B": f"new:{high}"})

    land = in_flight("land", land_id, f"net:{gather}land_valid")
    free = in_flight("free", free_id, f"net:{gather}free_valid")
    neither = mapping.gate("eco_not_in_flight", "sg13g2_and2_1", "no beat in flight has the response's ID",
                           {"A": f"new:{land}", "B": f"new:{free}"})
    outstanding = mapping.gate("eco_outstanding", "sg13g2_and2_1", "the response's ID is outstanding",
                               {"A": f"new:{lookup_busy}", "B": f"new:{neither}"})

    # the land register and the four beat valids load only outstanding beats
    here = mapping.new_nets[outstanding]
    local = mapping.gate("eco_outstanding_local", "sg13g2_buf_4", "outstanding to the land register and along the strip",
                         {"A": f"new:{outstanding}"}, here)
    land_d = f"pin:{gather}land_valid$_DFF_PP0_/D"
    gated = mapping.gate("eco_land_valid_d", "sg13g2_and2_1", "land_valid only for an outstanding beat",
                         {"A": land_d, "B": f"new:{local}"}, base.cells[f"{gather}land_valid$_DFF_PP0_"][1:])
    mapping.move(f"{gather}land_valid$_DFF_PP0_/D", gated, "land_valid from the gated beat")
    flops = [f"{gather}{escaped(f'beat_valid[{p}]')}$_DFF_PP0_" for p in range(4)]
    east = centroid(base.cells[flop][1:] for flop in flops[2:])
    west = centroid(base.cells[flop][1:] for flop in flops[:2])
    near = mapping.gate("eco_outstanding_east", "sg13g2_buf_4", "outstanding to the east beat valids and the stray gate",
                        {"A": f"new:{local}"}, east)
    far = mapping.gate("eco_outstanding_west", "sg13g2_buf_4", "outstanding to the west beat valids",
                       {"A": f"new:{near}"}, west)
    for p, flop in enumerate(flops):
        gated = mapping.gate(f"eco_beat_valid{p}_d", "sg13g2_and2_1", f"beat_valid[{p}] only for an outstanding beat",
                             {"A": f"pin:{flop}/D", "B": f"new:{near if p >= 2 else far}"}, base.cells[flop][1:])
        mapping.move(f"{flop}/D", gated, f"beat_valid[{p}] from the gated beat")

    # the stray pulse, from beside the inverted response valid to the
    # register core through two buffers
    core = "u_regport.u_core."
    sticky_anchor = base.cells[f"{core}start_refused$_DFFE_PP0P_"][1:]
    stray = mapping.gate("eco_stray", "sg13g2_nor2_1", "a response whose ID is not outstanding",
                         {"A": "net:_00584_", "B": f"new:{near}"})
    start = mapping.new_nets[stray]
    stray_out = mapping.gate("eco_stray_out", "sg13g2_buf_4", "stray pulse onto the strip", {"A": f"new:{stray}"}, start)
    stray_mid = mapping.gate("eco_stray_mid", "sg13g2_buf_4", "stray pulse along the strip",
                             {"A": f"new:{stray_out}"}, centroid([start, sticky_anchor]))

    # sticky STATUS bit 11: set by a stray beat, cleared by writing 1 to it
    clear_n = mapping.gate("eco_stray_clear_n", "sg13g2_nand2_1", "no write of 1 to STATUS bit 11",
                           {"A": "net:_01350_", "B": f"net:{escaped('u_regport.hold_data[11]')}"}, sticky_anchor)
    sticky_n = mapping.gate("eco_stray_seen_n", "sg13g2_a21oi_1", "stray_seen next state, inverted",
                            {"A1": "later:eco_stray_seen", "A2": f"new:{clear_n}", "B1": f"new:{stray_mid}"},
                            sticky_anchor)
    sticky_d = mapping.gate("eco_stray_seen_d", "sg13g2_inv_1", "stray_seen next state",
                            {"A": f"new:{sticky_n}"}, sticky_anchor)

    # The register takes its clock, reset and scan enable from the nets of
    # start_refused beside it, or from another leaf of the same tree with
    # room, and joins the chain after start_refused.
    neighbour = f"{core}start_refused$_DFFE_PP0P_"

    def leaf(pin):
        net = base.net_of[(neighbour, pin)]
        if base.fanout(net) + 1 <= FANOUT_LIMIT:
            return f"net:{net}"
        here = base.cells[neighbour][1:]
        nets = sorted({base.net_of[(inst, pin)] for inst, master in ((i, c[0]) for i, c in base.cells.items())
                       if "sdf" in master and (inst, pin) in base.net_of},
                      key=lambda name: math.dist(base.place(name), here))
        for name in nets:
            if base.fanout(name) + 1 <= FANOUT_LIMIT and name != net:
                return f"net:{name}"
        sys.exit(f"map: no {pin} net with room near {neighbour}")

    chain_next = [inst for inst, pin in base.pins[base.net_of[(neighbour, "Q")]] if pin == "SCD"]
    if len(chain_next) != 1:
        sys.exit(f"map: {neighbour} feeds {len(chain_next)} scan data pins")
    mapping.gate("eco_stray_seen", "sg13g2_sdfrbpq_1", "STATUS bit 11, stray_seen",
                 {"D": f"new:{sticky_d}", "CLK": f"pin:{neighbour}/CLK", "RESET_B": leaf("RESET_B"),
                  "SCE": leaf("SCE"), "SCD": f"pin:{neighbour}/Q"}, sticky_anchor)
    mapping.move(f"{chain_next[0]}/SCD", "eco_stray_seen", "scan chain continues after stray_seen")

    # STATUS read: bit 11 of the loaded value takes stray_seen when STATUS is
    # read. In the base, _00863_ decodes the low address bits of STATUS,
    # _00894_ is high outside the register page, and _00999_ is bit 11 of
    # the value that the read data register loads.
    anchor = base.cells["_06383_"][1:]
    status_n = mapping.gate("eco_read11_status_n", "sg13g2_nand2_1", "STATUS bit 11 set and low address bits of STATUS, inverted",
                            {"A": "net:_00863_", "B": "new:eco_stray_seen"}, anchor)
    status = mapping.gate("eco_read11_status", "sg13g2_nor2_1", "STATUS read with bit 11 set",
                          {"A": f"new:{status_n}", "B": "net:_00894_"}, anchor)
    read_n = mapping.gate("eco_read11_n", "sg13g2_nor2_1", "read value bit 11, inverted",
                          {"A": f"new:{status}", "B": "net:_00999_"}, anchor)
    read = mapping.gate("eco_read11", "sg13g2_inv_1", "read value bit 11", {"A": f"new:{read_n}"}, anchor)
    mapping.move("_06383_/A1", read, "read data bit 11 takes the new value")

    # revision byte 0x01 to 0x02: bit 0 to its tie-low, bit 1 to its tie-high
    for bit in (0, 1):
        prefix = f"{core}u_revision.{escaped(f'g_bit[{bit}]')}."
        high, low = f"{prefix}u_high", f"{prefix}u_low"
        mapping.moves.append((f"revision bit {bit}, tie-high and tie-low trade nets",
                              f"{high}/L_HI=@{low}/L_LO"))
        mapping.moves.append((f"revision bit {bit}, tie-high and tie-low trade nets",
                              f"{low}/L_LO=@{high}/L_HI"))

    header = (f"# Change list of revision 0x02 on the base's routed top, written by\n"
              f"# eco/map_stray_response.py from {sys.argv[1].split('/')[-1]}; do not edit.\n"
              f"# spare or move | function | PIN=NET for a spare, INSTANCE/PIN=NET for a move\n"
              f"# NET: a net of the base, +NAME a net of the change, @INSTANCE/PIN the base's net on that pin\n")
    mapping.write(sys.argv[2], header)
    used = len(mapping.lines)
    kinds = {}
    for name, _, _ in mapping.lines:
        master = base.cells[name][0]
        kinds[master] = kinds.get(master, 0) + 1
    print(f"map: {used} spares used, {len(mapping.moves)} pins moved: "
          + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
