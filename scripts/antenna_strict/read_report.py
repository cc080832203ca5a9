"""Reads the stricter antenna run's report and fails on any marker.

Each marker is a gate whose cumulative metal (or via) area over gate area reached the rule's ratio on a layer
before a diode or driver was joined on that layer. A gate is listed once, at its lowest failing layer, with the
cumulative ratio there. A report that cannot be read, or that lacks the rule categories, fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
REQUIRED = ["Ant.a", "Ant.b_Metal1", "Ant.b_Metal2", "Ant.b_TopMetal2", "Ant.c", "Ant.e_Metal2"]


def fail(message):
    print(f"FAIL antenna-strict: {message}")
    sys.exit(1)


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"unreadable report {path}: {error}")
    categories = {c.findtext("name") for c in root.iter("category") if c.find("name") is not None}
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        fail(f"report {path} lacks the categories {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail(f"report {path} has no items section")

    counts = {}
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith(("polygon:", "box:"))), None)
        props = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                props[match.group(1)] = float(match.group(2))
        if not category or polygon is None:
            fail(f"unread marker in {path}: {category!r} {values[:2]}")
        counts[category] = counts.get(category, 0) + 1
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = props.get(RATIO.get(layer, ""), max(props.values(), default=0.0))
        rank = LAYERS.index(layer) if layer in LAYERS else -1
        key = (cell, polygon)
        if key not in gates or rank < gates[key][0]:
            gates[key] = (rank, category, ratio)

    print(f"antenna-strict: {sum(counts.values())} markers on {len(gates)} gates")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}")
    for (cell, polygon), (_, category, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][2]):
        corner = re.findall(r"-?[\d.]+", polygon)[:2]
        print(f"  {category} ratio {ratio:.1f} at gate ({', '.join(corner)}) in {cell}")
    if counts:
        fail(f"{len(gates)} gates over the antenna ratio before a diode or driver joins them")
    print("PASS antenna-strict")


if __name__ == "__main__":
    main(sys.argv[1])
