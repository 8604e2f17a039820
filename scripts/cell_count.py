import re
import sys

netlist, level = sys.argv[1], sys.argv[2]
text = open(netlist).read()
counts = {}
for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
    if master in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    counts[master] = counts.get(master, 0) + 1

cells = sum(n for m, n in counts.items() if m.startswith("sg13g2_"))
flops = sum(n for m, n in counts.items() if re.match(r"sg13g2_s?df", m))
macros = {m: n for m, n in counts.items() if not m.startswith("sg13g2_")}
print(f"level {level}")
print(f"cells {cells}")
print(f"flip-flops {flops}")
for master, number in sorted(macros.items()):
    print(f"macro {master} {number}")
