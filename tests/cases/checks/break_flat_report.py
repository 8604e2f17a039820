"""usage: break_flat_report.py IN.rpt OUT.rpt FAULT [PIN]

Copies a flat timing report (scripts/check_flat_timing.tcl) with one fault
in the tables that the model check reads. FAULT is drop-line (a pin's line
taken out, its count left), drop-pin (the same with the count lowered),
bad-value (the pin's setup slack made unreadable), no-end (the pin table's
end line taken out), rename-pin (the pin given another name), extra-pin (a
copy of the pin's line under another name, the count raised) or no-tables
(both tables taken out, as in a report of an older checkout). PIN names the
pin, u_partition2/tbl_data[5] by default.
"""

import re
import sys

PIN_HEADER = "slack of each partition pin"
PIN_END = "end of partition pins: "
GROUP_HEADER = "slack of the top's own path groups"
GROUP_END = "end of the top's own path groups: "


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, target, fault = sys.argv[1:4]
    pin = sys.argv[4] if len(sys.argv) == 5 else "u_partition2/tbl_data[5]"
    lines = open(source).read().split("\n")
    if not any(line.startswith(PIN_HEADER) for line in lines):
        sys.exit("break_flat_report: %s has no pin table" % source)
    row = [i for i, line in enumerate(lines) if line.split(" ", 1)[0] == pin]
    if len(row) != 1:
        sys.exit("break_flat_report: %s lists %s %d times" % (source, pin, len(row)))
    row = row[0]
    if fault in ("drop-line", "drop-pin"):
        del lines[row]
        if fault == "drop-pin":
            lines = [re.sub(r"^(%s)(\d+)$" % re.escape(PIN_END), lambda m: m.group(1) + str(int(m.group(2)) - 1), line)
                     for line in lines]
    elif fault == "bad-value":
        lines[row] = re.sub(r"^(\S+\s+-?[0-9.]+)", r"\1x", lines[row])
    elif fault == "no-end":
        lines = [line for line in lines if not line.startswith(PIN_END)]
    elif fault == "rename-pin":
        lines[row] = lines[row].replace(pin, pin.replace("/", "/broken_"), 1)
    elif fault == "extra-pin":
        lines.insert(row + 1, lines[row].replace(pin, pin.replace("/", "/extra_"), 1))
        lines = [re.sub(r"^(%s)(\d+)$" % re.escape(PIN_END), lambda m: m.group(1) + str(int(m.group(2)) + 1), line)
                 for line in lines]
    elif fault == "no-tables":
        kept, skipping = [], False
        for line in lines:
            if line.startswith(PIN_HEADER) or line.startswith(GROUP_HEADER):
                skipping = True
            if not skipping:
                kept.append(line)
            if line.startswith(PIN_END) or line.startswith(GROUP_END):
                skipping = False
        lines = kept
    else:
        sys.exit(__doc__)
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
