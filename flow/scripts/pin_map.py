#!/usr/bin/env python3
"""Pin map by edge, layer and channel from a pin dump of flow/scripts/dump_pins.tcl (make eco-pin-map)."""
import re
import sys
from collections import Counter, defaultdict

path = sys.argv[1]
lines = open(path).read().split("\n")
if not lines[0].startswith("die ") or len(lines[0].split()) != 5:
    sys.exit(f"pin map: no die line at the head of {path}")
die = [float(value) for value in lines[0].split()[1:]]
pins = []
for line in lines[1:]:
    if not line:
        continue
    fields = line.split()
    if fields[0] != "pin" or len(fields) != 9:
        sys.exit(f"pin map: unparsed line: {line}")
    name, signal, direction, layer = fields[1:5]
    box = [float(value) for value in fields[5:9]]
    pins.append((name, signal, direction, layer, box))
if not pins:
    sys.exit("pin map: no pins")


def edge(box):
    xl, yl, xh, yh = box
    if yl <= die[1] + 1e-6:
        return "south"
    if yh >= die[3] - 1e-6:
        return "north"
    if xl <= die[0] + 1e-6:
        return "west"
    if xh >= die[2] - 1e-6:
        return "east"
    return "inside"


def group(name):
    match = re.match(r"(rin|rout)(\d)_", name)
    if match:
        return match.group(1) + match.group(2)
    if name.startswith("ahb_"):
        return "ahb"
    return name.split("[")[0]


signal_pins = [pin for pin in pins if pin[1] not in ("POWER", "GROUND")]
supply_pins = [pin for pin in pins if pin[1] in ("POWER", "GROUND")]
names = Counter(pin[0] for pin in signal_pins)
multi = [name for name, count in names.items() if count > 1]
print(f"database pins: {len(signal_pins)} signal pin shapes of {len(names)} ports, "
      f"{len(supply_pins)} supply shapes; ports with more than one shape: {len(multi)}")

# Count by edge and layer
by_edge = defaultdict(list)
for pin in signal_pins:
    by_edge[edge(pin[4])].append(pin)
for side in ("south", "north", "west", "east", "inside"):
    group_pins = by_edge.get(side, [])
    if not group_pins:
        print(f"{side}: 0 pins")
        continue
    layers = Counter(pin[3] for pin in group_pins)
    axis = 0 if side in ("south", "north") else 1
    centres = [(pin[4][axis] + pin[4][axis + 2]) / 2 for pin in group_pins]
    groups = Counter(group(pin[0]) for pin in group_pins)
    print(f"{side}: {len(group_pins)} pins, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
          + f", centres {min(centres):.3f} to {max(centres):.3f} um")
    print("  ports: " + ", ".join(f"{name} {count}" for name, count in sorted(groups.items())))

# Row channels
for channel in range(4):
    for prefix in ("rin", "rout"):
        group_pins = [pin for pin in signal_pins if group(pin[0]) == f"{prefix}{channel}"]
        centres = [(pin[4][0] + pin[4][2]) / 2 for pin in group_pins]
        layers = Counter(pin[3] for pin in group_pins)
        print(f"channel {channel} {prefix}: {len(group_pins)} pins, x {min(centres):.3f} to {max(centres):.3f} um, "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

# West edge by kind
west = by_edge.get("west", [])
for kind in ("ahb", "other"):
    group_pins = [pin for pin in west if (group(pin[0]) == "ahb") == (kind == "ahb")]
    layers = Counter(pin[3] for pin in group_pins)
    print(f"west {kind}: {len(group_pins)} pins, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    if kind == "other":
        for pin in sorted(group_pins, key=lambda pin: pin[4][1]):
            if not pin[0].startswith("scan_"):
                print(f"  {pin[0]} {pin[3]} y {(pin[4][1] + pin[4][3]) / 2:.3f}")

# Clock pins
for name in ("core_clk", "fabric_clk", "ahb_hresp", "ahb_hready", "ahb_hreadyout"):
    for pin in signal_pins:
        if pin[0] == name:
            xl, yl, xh, yh = pin[4]
            print(f"{name}: {edge(pin[4])} {pin[3]} box ({xl:.3f}, {yl:.3f}) to ({xh:.3f}, {yh:.3f}), "
                  f"{xh - xl:.3f} x {yh - yl:.3f} um")

# Supply straps
for net in sorted({pin[0] for pin in supply_pins}):
    shapes = [pin for pin in supply_pins if pin[0] == net]
    layers = Counter(pin[3] for pin in shapes)
    centres = sorted((pin[4][0] + pin[4][2]) / 2 for pin in shapes)
    widths = {round(pin[4][2] - pin[4][0], 3) for pin in shapes}
    spans = {(pin[4][1], pin[4][3]) for pin in shapes}
    print(f"{net}: {len(shapes)} shapes, " + ", ".join(f"{layer} {count}" for layer, count in layers.items())
          + f", widths {sorted(widths)}, centres {centres[0]:.3f} to {centres[-1]:.3f} um, y spans {sorted(spans)}")
