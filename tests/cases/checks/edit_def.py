"""usage: edit_def.py IN.def OUT.def EDIT...

EDIT is one of these, with lengths in um:
  blockage:X0,Y0,X1,Y1       a placement blockage added
  soft-blockage:X0,Y0,X1,Y1  a soft placement blockage added
  drop-blockage:N            the Nth placement blockage, counted from 1, taken out
  move:NAME,DX,DY            a component or a pin moved
  turn:NAME,ORIENT           a component given another orientation, as DEF names it (N, FS, FN)
  die:X1,Y1                  the die's north-east corner moved
  place:NAME,MASTER,X,Y      a component added, fixed in N
  wire:LAYER,X,Y0,Y1         a vertical wire of default width added to the first routed net
"""

import re
import sys


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def add_blockage(text, values, soft):
    dbu = units(text)
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in values.split(","))
    line = f"    - PLACEMENT{' + SOFT' if soft else ''} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n"
    header = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    print(f"{'soft ' if soft else ''}blockage {values} um added")
    if header:
        count = int(header.group(1)) + 1
        return text[:header.start()] + f"BLOCKAGES {count} ;\n" + line + text[header.end():]
    found = re.search(r"^(SPECIALNETS|NETS) ", text, re.M)
    return text[:found.start()] + f"BLOCKAGES 1 ;\n{line}END BLOCKAGES\n" + text[found.start():]


def drop_blockage(text, number):
    header = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    if not header:
        sys.exit("edit_def: no BLOCKAGES section")
    blockages = list(re.finditer(r"^\s*- PLACEMENT .*?;\n", text[header.end():], re.M))
    if int(number) > len(blockages):
        sys.exit(f"edit_def: {len(blockages)} placement blockages, no number {number}")
    found = blockages[int(number) - 1]
    print(f"blockage {number} taken out: {found.group(0).strip()}")
    start, end = header.end() + found.start(), header.end() + found.end()
    count = int(header.group(1)) - 1
    return text[:header.start()] + f"BLOCKAGES {count} ;\n" + text[header.end():start] + text[end:]


def placement(text, name):
    for section in ("COMPONENTS", "PINS"):
        begin = text.index(f"\n{section} ")
        finish = text.index(f"\nEND {section}", begin)
        pattern = re.compile(r"^\s*- " + re.escape(name) + r" (?:(?!\n\s*- ).)*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             re.M | re.S)
        found = pattern.search(text, begin, finish)
        if found:
            return found
    sys.exit(f"edit_def: no placed component or pin {name}")


def move(text, values):
    name, dx, dy = values.split(",")
    dbu = units(text)
    found = placement(text, name)
    x = int(found.group(1)) + round(float(dx) * dbu)
    y = int(found.group(2)) + round(float(dy) * dbu)
    print(f"{name} moved by {dx}, {dy} um to {x / dbu}, {y / dbu} um")
    return text[:found.start(1)] + f"{x} {y}" + text[found.end(2):]


def turn(text, values):
    name, orient = values.split(",")
    found = placement(text, name)
    print(f"{name} turned from {found.group(3)} to {orient}")
    return text[:found.start(3)] + orient + text[found.end(3):]


def die(text, values):
    dbu = units(text)
    x1, y1 = (round(float(value) * dbu) for value in values.split(","))
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    print(f"die corner moved to {values} um")
    return text[:found.start(3)] + f"{x1} {y1}" + text[found.end(4):]


def place(text, values):
    name, master, x, y = values.split(",")
    dbu = units(text)
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    line = f"    - {name} {master} + FIXED ( {round(float(x) * dbu)} {round(float(y) * dbu)} ) N ;\n"
    print(f"{name} ({master}) placed at {x}, {y} um")
    count = int(header.group(1)) + 1
    return text[:header.start()] + f"COMPONENTS {count} ;\n" + line + text[header.end():]


def wire(text, values):
    layer, x, y0, y1 = values.split(",")
    dbu = units(text)
    x, y0, y1 = (round(float(value) * dbu) for value in (x, y0, y1))
    routed = re.compile(r"\+ ROUTED ").search(text, text.index("\nNETS "))
    if not routed:
        sys.exit("edit_def: no routed net in the DEF")
    end = text.index("\n", routed.start())
    print(f"{layer} wire at x {x / dbu} um from y {y0 / dbu} to {y1 / dbu} um")
    return text[:end] + f"\n      NEW {layer} ( {x} {y0} ) ( * {y1} )" + text[end:]


EDITS = {
    "blockage": lambda text, values: add_blockage(text, values, False),
    "soft-blockage": lambda text, values: add_blockage(text, values, True),
    "drop-blockage": drop_blockage,
    "move": move,
    "turn": turn,
    "die": die,
    "place": place,
    "wire": wire,
}


def main():
    edits = [argument.split(":", 1) for argument in sys.argv[3:]]
    if len(sys.argv) < 4 or any(len(edit) != 2 or edit[0] not in EDITS for edit in edits):
        sys.exit(__doc__)
    with open(sys.argv[1]) as source:
        text = source.read()
    for kind, values in edits:
        text = EDITS[kind](text, values)
    with open(sys.argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
