import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--slvt-limit-pct", type=float, required=True)
arguments = parser.parse_args()

CATEGORIES = ["logic", "buffers and inverters", "flops", "latches", "clock gates"]
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def fail(reason):
    print(f"CHECK design-metrics FAIL {reason}")
    sys.exit(1)


def category(master):
    name = master.getName()
    kind = master.getType()
    if kind == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
        return "filler"
    if kind in ("CORE_WELLTAP", "ENDCAP") or name.startswith("TAPCELL"):
        return "tap"
    if name.startswith("ICG"):
        return "clock gates"
    if name.startswith(("DFF", "SDF")):
        return "flops"
    if name.startswith(("DHL", "DLL")):
        return "latches"
    if name.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffers and inverters"
    return "logic"


def drives_nothing(inst):
    for pin in inst.getITerms():
        if not pin.isOutputSignal() or pin.getNet() is None:
            continue
        net = pin.getNet()
        if net.getBTerms() or any(load.isInputSignal() for load in net.getITerms()):
            return False
    return True


def measure(path):
    if not os.access(path, os.R_OK):
        fail(f"missing {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron() ** 2

    counts = {name: 0 for name in CATEGORIES}
    unloaded = []
    flavors = {name: 0 for name in THRESHOLDS.values()}
    cell_area = 0
    macro_area = 0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
            box = inst.getBBox()
            halo = inst.getHalo()
            if halo is not None:
                area = (box.getDX() + halo.xMin() + halo.xMax()) * (box.getDY() + halo.yMin() + halo.yMax())
            macro_area += area
            continue
        kind = category(master)
        if kind == "filler":
            continue
        cell_area += area
        if kind == "tap":
            continue
        counts[kind] += 1
        if drives_nothing(inst):
            unloaded.append(inst.getName())
        flavor = FLAVOR.search(master.getName())
        if flavor is None:
            fail(f"{master.getName()} in {path} has no threshold suffix")
        flavors[THRESHOLDS[flavor.group(1)]] += 1

    # rows are cut around every macro and its keep-out, so their area is the
    # core left to standard cells
    row_area = 0
    for row in block.getRows():
        box = row.getBBox()
        row_area += box.dx() * box.dy()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if row_area == 0 or core_area == 0:
        fail(f"{path} has no rows or no core area")

    return {
        "name": block.getName(),
        "counts": counts,
        "flavors": flavors,
        "cells": sum(counts.values()),
        "macros": macros,
        "unloaded": unloaded,
        "cell_area_um2": cell_area / scale,
        "row_area_um2": row_area / scale,
        "core_area_um2": core_area / scale,
        "macro_area_um2": macro_area / scale,
    }


top = measure(arguments.top)
partition = measure(arguments.partition)
copies = top["macros"].get(partition["name"], 0)
if copies == 0:
    fail(f"{top['name']} holds no instance of {partition['name']}")

# utilization
print("Fillers are left out of every figure. Taps count in the cell area but not among the cells.")
print()
print("| level | cell area um2 | row area um2 | cell utilization % | core area um2 | macro area um2 | cells and macros over core % |")
print("|---|---|---|---|---|---|---|")
for level in (partition, top):
    utilization = 100 * level["cell_area_um2"] / level["row_area_um2"]
    filled = 100 * (level["cell_area_um2"] + level["macro_area_um2"]) / level["core_area_um2"]
    print(f"| {level['name']} | {level['cell_area_um2']:.1f} | {level['row_area_um2']:.1f} | {utilization:.1f}"
          f" | {level['core_area_um2']:.1f} | {level['macro_area_um2']:.1f} | {filled:.1f} |")
print()

# cells by type and threshold
print(f"| cells | {partition['name']} | {top['name']} | block, top and {copies} partitions |")
print("|---|---|---|---|")
rows = [(name, "counts") for name in CATEGORIES] + [(name, "flavors") for name in THRESHOLDS.values()]
for name, table in rows:
    whole = top[table][name] + copies * partition[table][name]
    print(f"| {name} | {partition[table][name]} | {top[table][name]} | {whole} |")
whole_cells = top["cells"] + copies * partition["cells"]
print(f"| all | {partition['cells']} | {top['cells']} | {whole_cells} |")
for level in (partition, top):
    print(f"macros in {level['name']}: " + ", ".join(f"{count} {name}" for name, count in sorted(level["macros"].items())))
print()

if whole_cells == 0:
    fail("no standard cells counted")
slvt = top["flavors"]["SLVT"] + copies * partition["flavors"]["SLVT"]
share = 100 * slvt / whole_cells
print(f"slvt share {share:.2f}% ({slvt} of {whole_cells} cells), limit {arguments.slvt_limit_pct:.0f}%")
if share > arguments.slvt_limit_pct:
    fail(f"slvt share {share:.2f}% over {arguments.slvt_limit_pct:.0f}%")

# every placed cell must drive a load. The tree builder's dummy loads
# (clkload*) balance branch loads and are counted apart.
dummy = {}
idle = {}
for level in (partition, top):
    dummy[level["name"]] = [name for name in level["unloaded"] if name.startswith("clkload")]
    idle[level["name"]] = [name for name in level["unloaded"] if not name.startswith("clkload")]
    print(f"cells driving no load in {level['name']}: {len(idle[level['name']])}, and "
          f"{len(dummy[level['name']])} dummy loads of the clock tree"
          + "".join(f"\n  {name}" for name in idle[level["name"]][:10]))
whole_dummy = len(dummy[top["name"]]) + copies * len(dummy[partition["name"]])
whole_idle = len(idle[top["name"]]) + copies * len(idle[partition["name"]])
print(f"block: {whole_idle} cells driving no load, {whole_dummy} dummy loads")
if whole_idle:
    fail(f"{whole_idle} cells of the block drive no load")
print("CHECK design-metrics PASS")
