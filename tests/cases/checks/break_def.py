"""usage: break_def.py IN.def OUT.def FAULT...

FAULT is reserved-wire, high-wire, macro-turned, pin-north, cell-in-halo,
crowded, unstitched, spare-moved or spare-open.
"""

import re
import sys

TRACK_PITCH = 480
TRACK_PERIOD = 5 * TRACK_PITCH
TRACK_PHASE = 2


def die_area(text):
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    return [int(value) for value in found.groups()]


def first_macro(text):
    found = re.search(r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not found:
        sys.exit("break_def: no kit SRAM in the DEF")
    return found


def added_wire(text, layer, x):
    x0, y0, x1, y1 = die_area(text)
    bottom = (y0 + y1) // 2
    nets = text.index("\nNETS ")
    routed = re.compile(r"\+ ROUTED ").search(text, nets)
    if not routed:
        sys.exit("break_def: no routed net in the DEF")
    end = text.index("\n", routed.start())
    wire = f"\n      NEW {layer} ( {x} {bottom} ) ( * {bottom + 20000} )"
    print(f"{layer} wire at x {x / 1000} um from y {bottom / 1000} um, 20 um long")
    return text[:end] + wire + text[end:]


def reserved_wire(text):
    x0, y0, x1, y1 = die_area(text)
    track = TRACK_PHASE * TRACK_PITCH + ((x0 + x1) // 2 // TRACK_PERIOD) * TRACK_PERIOD
    return added_wire(text, "Metal4", track)


def high_wire(text):
    x0, y0, x1, y1 = die_area(text)
    return added_wire(text, "TopMetal1", (x0 + x1) // 2)


def macro_turned(text):
    macro = first_macro(text)
    print(f"macro-turned: {macro.group(1)} from {macro.group(5)} to S")
    return text[:macro.start(5)] + "S" + text[macro.end(5):]


def pin_north(text):
    x0, y0, x1, y1 = die_area(text)
    pins = text.index("\nPINS ")
    placed = re.compile(r"^\s*- (\S+) \+ NET \S+ (?:(?!\n\s*- ).)*?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)", re.M | re.S)
    for pin in placed.finditer(text, pins):
        if pin.group(1) not in ("VDD", "VSS"):
            print(f"pin-north: {pin.group(1)} to the north edge")
            return text[:pin.start(3)] + f"{y1} ) FS" + text[pin.end(4):]
    sys.exit("break_def: no placed signal pin")


def cell_in_halo(text):
    macro = first_macro(text)
    x, y = int(macro.group(3)), int(macro.group(4))
    cell = re.compile(r"^(\s*- \S+ sg13g2_(?!fill|decap)\S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+)", re.M)
    found = cell.search(text)
    print(f"cell-in-halo: {found.group(0).split()[1]} beside {macro.group(1)}")
    return text[:found.start(2)] + f"{x - 2400} {y}" + text[found.end(3):]


def crowded(text):
    flop = re.search(r"^\s*- (\S+) sg13g2_sdfrbpq_1 \+ PLACED \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not flop:
        sys.exit("break_def: no sg13g2_sdfrbpq_1 placed")
    cell = re.compile(r"^(\s*- (\S+) sg13g2_inv_1 \+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.M)
    found = cell.search(text)
    if not found:
        sys.exit("break_def: no sg13g2_inv_1 placed")
    with open("build/kit/lef/sg13g2_stdcell.lef") as lef:
        width = re.search(r"MACRO sg13g2_inv_1\b.*?SIZE ([\d.]+) BY", lef.read(), re.S).group(1)
    x = int(flop.group(2)) - round(float(width) * 1000)
    print(f"crowded: {found.group(2)} against the west side of {flop.group(1)}")
    return text[:found.start(3)] + f"{x} {flop.group(3)}" + found.group(5) + flop.group(4) + text[found.end(6):]


def unstitched(text):
    found = re.search(r" \( (\S+) SCD \)", text)
    if not found:
        sys.exit("break_def: no connected scan data pin")
    print(f"unstitched: {found.group(1)} SCD")
    return text[:found.start()] + text[found.end():]


def spare_moved(text):
    found = re.search(r"^(\s*- (spare\S+) \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)", text, re.M)
    if not found:
        sys.exit("break_def: no spare cell placed")
    print(f"spare-moved: {found.group(2)} one site east")
    return text[:found.start(3)] + str(int(found.group(3)) + 480) + text[found.end(3):]


def spare_open(text):
    nets = text.index("\nNETS ")
    found = re.compile(r" \( (spare\S+) (?!L_|VDD|VSS)(\w+) \)").search(text, nets)
    if not found:
        sys.exit("break_def: no tied spare input")
    print(f"spare-open: {found.group(1)} {found.group(2)} off its tie")
    return text[:found.start()] + text[found.end():]


FAULTS = {
    "reserved-wire": reserved_wire,
    "high-wire": high_wire,
    "macro-turned": macro_turned,
    "pin-north": pin_north,
    "cell-in-halo": cell_in_halo,
    "crowded": crowded,
    "unstitched": unstitched,
    "spare-moved": spare_moved,
    "spare-open": spare_open,
}


def main():
    if len(sys.argv) < 4 or any(fault not in FAULTS for fault in sys.argv[3:]):
        sys.exit(__doc__)
    with open(sys.argv[1]) as source:
        text = source.read()
    for fault in sys.argv[3:]:
        text = FAULTS[fault](text)
    with open(sys.argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
