"""usage: shift_markers.py IN/markers.txt OUT/markers.txt DX

Writes a copy of a Magic check's marker file (scripts/magic_drc.tcl) with
every named marker moved DX um east, a bad input on which
scripts/magic_kit_compare.py must fail (checks, section "Magic at the top").
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    shift = float(sys.argv[3])
    moved = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "REASON" and len(fields) == 3:
                left, bottom, right, top = (float(value) for value in fields[1].split())
                fields[1] = f"{left + shift:.3f} {bottom:.3f} {right + shift:.3f} {top:.3f}"
                moved += 1
            target.write("\t".join(fields) + "\n")
    if moved == 0:
        sys.exit(f"shift_markers: {sys.argv[1]} names no marker")
    print(f"shift_markers: {moved} markers moved {shift} um east into {sys.argv[2]}")


if __name__ == "__main__":
    main()
