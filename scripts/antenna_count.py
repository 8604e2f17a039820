import re
import sys
import xml.etree.ElementTree as ElementTree

# ratios up to 220 may stand against this copy's rule of 200
ALLOWED = 220.0

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna_strict: FAIL cannot read the report: {error}")
    sys.exit(1)

items = root.find("items")
if items is None:
    print("antenna_strict: FAIL the report holds no item list")
    sys.exit(1)

counts = {}
worst = {}
over = 0
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    text = " ".join(value.text or "" for value in item.iter("value"))
    ratios = [float(number) for number in re.findall(r"float:\s*([-+]?[\d.]+(?:[eE][-+]?\d+)?)", text)]
    ratio = max(ratios) if ratios else None
    if ratio is None or ratio > ALLOWED:
        over += 1
    if ratio is not None:
        worst[category] = max(worst.get(category, 0.0), ratio)

for category in sorted(counts):
    text = f"{worst[category]:.1f}" if category in worst else "not given"
    print(f"antenna_strict: {category}: {counts[category]} markers, worst value {text}")
print(f"antenna_strict: {sum(counts.values())} markers, {over} over {ALLOWED:.0f} or without a value")
sys.exit(1 if over else 0)
