"""usage: check_base_layers.py BASE.gds CHANGED.gds PARTITION_CELL

Holds a metal-only change to its promise in the GDS: every layer below
Metal1 of the top is the same in both files, cell for cell and place for
place, and the partition's cell is the same on every layer. The metal and
via layers from Metal1 up may differ, fill on them included.
"""

import hashlib
import sys

import klayout.db as db

# Metal1 to TopMetal2 and the vias between them, every datatype
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


class Digests:
    def __init__(self, layout, every_layer):
        self.layout = layout
        self.every_layer = every_layer
        self.layers = [index for index in layout.layer_indexes()
                       if every_layer or layout.get_info(index).layer not in METAL_LAYERS]
        self.memo = {}

    def shapes(self, cell):
        lines = []
        for index in self.layers:
            info = self.layout.get_info(index)
            for shape in cell.shapes(index).each():
                lines.append(f"{info.layer}/{info.datatype} {shape}")
        return sorted(lines)

    def instances(self, cell):
        lines = []
        for instance in cell.each_inst():
            child = self.digest(instance.cell_index)
            if child is not None:
                lines.append(f"{self.layout.cell(instance.cell_index).name} {child} {instance.cplx_trans} "
                             f"{instance.na} {instance.nb} {instance.a} {instance.b}")
        return sorted(lines)

    # None for a cell with nothing on the layers compared, such as a via
    def digest(self, index):
        if index not in self.memo:
            cell = self.layout.cell(index)
            lines = self.shapes(cell) + self.instances(cell)
            self.memo[index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16] if lines else None
        return self.memo[index]


def first_difference(base, changed, cell_name):
    base_cell = base.layout.cell(cell_name)
    changed_cell = changed.layout.cell(cell_name)
    for kind in ("shapes", "instances"):
        old = set(getattr(base, kind)(base_cell))
        new = set(getattr(changed, kind)(changed_cell))
        if old != new:
            gone = sorted(old - new)[:3]
            added = sorted(new - old)[:3]
            return f"{kind} of {cell_name}: {len(old - new)} only in the base, first {gone}; " \
                   f"{len(new - old)} only in the change, first {added}"
    return "no difference found in the cell itself, so one lies below it"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_path, changed_path, partition = sys.argv[1:]
    layouts = []
    for path in (base_path, changed_path):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"base layers: cannot read {path}: {error}")
        layouts.append(layout)
    base, changed = layouts
    failures = 0

    tops = [layout.top_cell() for layout in layouts]
    if tops[0] is None or tops[1] is None or tops[0].name != tops[1].name:
        sys.exit("base layers: the two files have no common top cell")
    top = tops[0].name

    lower = [Digests(layout, False) for layout in layouts]
    old = lower[0].digest(tops[0].cell_index())
    new = lower[1].digest(tops[1].cell_index())
    if old is None:
        sys.exit(f"base layers: {base_path} has nothing below Metal1")
    if old == new:
        print(f"PASS   below Metal1, {top}: the same cells in the same places and the same shapes ({old})")
    else:
        failures += 1
        print(f"FAIL   below Metal1, {top}: {first_difference(lower[0], lower[1], top)}")

    every = [Digests(layout, True) for layout in layouts]
    cells = [layout.cell(partition) for layout in layouts]
    if cells[0] is None or cells[1] is None:
        sys.exit(f"base layers: no cell {partition} in both files")
    old = every[0].digest(cells[0].cell_index())
    new = every[1].digest(cells[1].cell_index())
    if old == new:
        print(f"PASS   every layer, {partition}: the same ({old})")
    else:
        failures += 1
        print(f"FAIL   every layer, {partition}: {first_difference(every[0], every[1], partition)}")

    print("base layers: " + ("all the same" if failures == 0 else f"{failures} failed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
