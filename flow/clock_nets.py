"""Writes the top's macros and clock nets as segments, for flow/clock_image.py."""
import re
import sys

from openroad import Design, Tech

database, out = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
unit = block.getDbUnitsPerMicron()


def centre(box):
    return (box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit


tree = re.compile(r"^core_clk_(spine|branch|path|trunk)_|^core_clk_tap_[0-9]+_delay")
column = re.compile(r"^core_clk_column_")
with open(out, "w") as file:
    die = block.getDieArea()
    file.write(f"die {die.xMin() / unit} {die.yMin() / unit} {die.xMax() / unit} {die.yMax() / unit}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            file.write(f"macro {box.xMin() / unit} {box.yMin() / unit} {box.xMax() / unit} {box.yMax() / unit}\n")
    for net in block.getNets():
        if net.getSigType() != "CLOCK" and not net.getName().startswith(("clknet", "leafnet")):
            continue
        driver = net.getFirstOutput()
        if driver is None:
            continue
        owner = driver.getInst().getName()
        kind = "tree" if tree.match(owner) else "local"
        # a tap whose loads are column buffers starts its region's column tree
        loads = [load.getInst().getName() for load in net.getITerms() if not load.isOutputSignal()]
        if column.match(owner) or any(column.match(load) for load in loads):
            kind = "column"
        if net.getName().startswith("axi_clk") or "axi_clk" in owner:
            kind = "axi"
        x0, y0 = centre(driver.getBBox())
        for load in net.getITerms():
            if load.isOutputSignal():
                continue
            x1, y1 = centre(load.getBBox())
            file.write(f"{kind} {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}\n")
