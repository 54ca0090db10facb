# Which routed buffers may change master by a swap alone. BUFx2 and HB2xp67 of
# one flavour share outline and pin bars, but HB2xp67's output pin is shorter
# and its obstructions reach further. BUFx3, BUFx4 and BUFx5 have BUFx2's input
# pin and longer output bars, and a wider one fits where the row is free to its
# right, with the padding that placement keeps between cells. A
# swap is listed only where the routed wiring that touches the cell is made of
# M1 to M2 vias, each centred on a pin shape of its own net in the new master,
# and each as far from the new master's other M1 shapes as from the old
# master's, or at least the M1 spacing. No other M1 wiring may enter the cell.
#
# usage: openroad -python delay_fit.py DB DELAY_LIST DRIVE_LIST
import sys

import odb

M1_SPACING = 18  # database units, the M1 minimum spacing of the kit

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def master_rect(inst, rect):
    """A rectangle in die coordinates, in the coordinates of inst's master."""
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    width, height = x1 - x0, y1 - y0
    xa, ya, xb, yb = rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0
    orient = inst.getOrient()
    if orient in ("MX", "R180"):
        ya, yb = height - yb, height - ya
    if orient in ("MY", "R180"):
        xa, xb = width - xb, width - xa
    if orient not in ("R0", "MX", "MY", "R180"):
        return None
    return (xa, ya, xb, yb)


def m1_shapes(master):
    """M1 rectangles of a master: {pin name: [rects]} and the obstructions."""
    pins = {}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer().getName() == "M1":
                    pins.setdefault(mterm.getName(), []).append(
                        (geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()))
    obstructions = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for box in master.getObstructions()
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M1"]
    return pins, obstructions


def gap(a, b):
    """Distance between two rectangles, 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def clearance(box, pin, pins, obstructions):
    """Nearest distance from a via box to M1 shapes not of its own pin."""
    others = list(obstructions)
    for name, rects in pins.items():
        if name != pin:
            others.extend(rects)
    return min((gap(box, other) for other in others), default=10 ** 6)


def fits(inst, new_master):
    old_pins, old_obstructions = m1_shapes(inst.getMaster())
    new_pins, new_obstructions = m1_shapes(new_master)
    box = inst.getBBox()
    cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        wire = net.getWire()
        if wire is None:
            return False
        pin = iterm.getMTerm().getName()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if gap(rect, cell) > 0:
                    continue
                if not shape.isVia():
                    if shape.getTechLayer().getName() == "M1":
                        return False
                    continue
                via = shape.getTechVia()
                if via is None or via.getBottomLayer().getName() != "M1":
                    continue
                local = master_rect(inst, rect)
                if local is None:
                    return False
                centre = ((local[0] + local[2]) // 2, (local[1] + local[3]) // 2)
                if not any(inside(centre, r) for r in new_pins.get(pin, [])):
                    return False
                new_gap = clearance(local, pin, new_pins, new_obstructions)
                old_gap = clearance(local, pin, old_pins, old_obstructions)
                if new_gap < min(old_gap, M1_SPACING):
                    return False
    return True


DRIVE_ORDER = ["BUFx2", "BUFx3", "BUFx4", "BUFx5"]


rows = [(row.getBBox().yMin(), row.getBBox().yMax(), row.getBBox().xMin(), row.getBBox().xMax())
        for row in block.getRows()]
row_bottoms = sorted({row[0] for row in rows})
row_height = rows[0][1] - rows[0][0]
occupied = {}
for other in block.getInsts():
    other_box = other.getBBox()
    for bottom in row_bottoms:
        if other_box.yMin() < bottom + row_height and other_box.yMax() > bottom:
            occupied.setdefault(bottom, set()).add((other_box.xMin(), other_box.xMax()))


# the placement stages pad every cell by a site on either side
# (set_placement_padding -global -left 1 -right 1), and check_placement in the
# ECO stage fails where two padded cells overlap, so two sites stay free
# between neighbours: a BUFx3 widened to BUFx4 one site from a tap cell
# failed it (DPL-0011)
PADDING_SITES = 2
site_width = block.getRows()[0].getSite().getWidth()


def row_free(inst, width):
    """Whether the row is free for width and the padding to the right of an
    unmirrored cell."""
    if inst.getOrient() not in ("R0", "MX"):
        return False
    box = inst.getBBox()
    right = box.xMin() + width
    segment = [row for row in rows if row[0] == box.yMin() and row[2] <= box.xMin() < row[3]]
    if not segment or right > segment[0][3]:
        return False
    for left_edge, right_edge in occupied.get(box.yMin(), ()):
        if left_edge < right + PADDING_SITES * site_width and right_edge > box.xMax():
            return False
    return True


listed = 0
checked = 0
drives = []
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.startswith("BUFx2_ASAP7_75t_"):
            continue
        flavour = name[len("BUFx2_ASAP7_75t_"):]
        new_master = db.findMaster("HB2xp67_ASAP7_75t_" + flavour)
        if new_master is None:
            continue
        checked += 1
        if fits(inst, new_master):
            out.write(inst.getName() + "\n")
            listed += 1

# the widest buffer that fits, for each buffer of the drive order
for inst in block.getInsts():
    base, _, flavour = inst.getMaster().getName().partition("_ASAP7_75t_")
    if base not in DRIVE_ORDER[:-1]:
        continue
    for wider in reversed(DRIVE_ORDER[DRIVE_ORDER.index(base) + 1:]):
        master = db.findMaster(f"{wider}_ASAP7_75t_{flavour}")
        if master is not None and row_free(inst, master.getWidth()) and fits(inst, master):
            drives.append(f"{inst.getName()} {wider}")
            break
with open(sys.argv[3], "w") as out:
    out.write("".join(line + "\n" for line in drives))
print(f"delay fit: {listed} of {checked} BUFx2 cells may become HB2xp67")
print(f"drive fit: {len(drives)} buffers may become wider")
