import argparse
import os
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--signoff", help="configuration whose power sources must equal the bumps")
arguments = parser.parse_args()

with open(arguments.settings, "rb") as file:
    grid = tomllib.load(file)["bumps"]
pitch = grid["pitch_um"]
first_x, first_y = grid["first_vss_um"]
pad = grid["pad_um"]

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / unit
height = die.yMax() / unit

# bump positions, whole pads inside the die
bumps = []
for row in range(int(height // pitch) + 1):
    net = "VSS" if row % 2 == 0 else "VDD"
    y = first_y + row * pitch
    x = first_x + (0 if net == "VSS" else pitch / 2)
    while x + pad / 2 <= width:
        if y + pad / 2 <= height:
            bumps.append((net, round(x, 3), round(y, 3)))
        x += pitch

# every bump must sit on an M8 strap and an M9 strap of its own net
straps = {}
for net in ("VDD", "VSS"):
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("M8", "M9"):
                straps.setdefault((net, box.getTechLayer().getName()), []).append(
                    [value / unit for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
failures = 0
for net, x, y in bumps:
    for layer in ("M8", "M9"):
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in straps.get((net, layer), [])):
            print(f"FAIL bump {net} ({x}, {y}) is on no {layer} strap of its net")
            failures += 1

with open(arguments.out, "w") as file:
    file.write("net\tx_um\ty_um\n")
    for net, x, y in bumps:
        file.write(f"{net}\t{x}\t{y}\n")
for net in ("VDD", "VSS"):
    print(f"bumps {net}: {sum(1 for bump in bumps if bump[0] == net)}")

# sign-off feeds the grid at the same points
if arguments.signoff:
    with open(arguments.signoff, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        expected = sorted(("M9", x, y) for bump_net, x, y in bumps if bump_net == net)
        found = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
        if expected != found:
            print(f"FAIL {arguments.signoff}: power.sources.{net} differs from the bumps ({len(found)} against {len(expected)})")
            failures += 1

print(f"bumps: {len(bumps)}, {failures} failures")
sys.exit(1 if failures else 0)
