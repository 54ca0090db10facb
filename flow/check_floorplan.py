import fnmatch
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

with open(os.environ["SETTINGS"], "rb") as file:
    settings = tomllib.load(file)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
failures = []


def check(condition, message):
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if inst.getMaster().isCore()]

# utilization, cells and macros over the core
core = block.getCoreArea()
core_area = core.dx() * core.dy()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros)
utilization = 100 * used / core_area
low, high = settings["utilization_pct"]
check(low <= utilization <= high, f"utilization {utilization:.1f}% within {low}% to {high}%")

# macro orientation
for inst in macros:
    check(inst.getOrient() in settings["orientations"], f"macro {inst.getName()} in {inst.getOrient()}")

# keep-outs in front of memory pin edges
depth = int(settings["pin_keepout_um"] * unit)
for inst in macros:
    if not inst.getMaster().getName().startswith("fakeram"):
        continue
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    east = sum(pin.xMax() - box.xMin() for pin in pins) > sum(box.xMax() - pin.xMin() for pin in pins)
    x_low, x_high = (box.xMax(), box.xMax() + depth) if east else (box.xMin() - depth, box.xMin())
    intruders = [cell.getName() for cell in cells
                 if overlaps(cell.getBBox(), odb.Rect(x_low, box.yMin(), x_high, box.yMax()))
                 and not cell.getMaster().getName().startswith("TAPCELL")]
    check(not intruders, f"{settings['pin_keepout_um']} um in front of {inst.getName()} pins free of cells"
          + (f" ({len(intruders)} inside, e.g. {intruders[0]})" if intruders else ""))

# pin sides per interface
die = block.getDieArea()


def side_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


wrong = []
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((side for side, patterns in settings["pins"].items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        unplaced.append(name)
    elif side is None or side_of(boxes[0]) != side:
        wrong.append(f"{name} on {side_of(boxes[0])}")
check(not unplaced, "every signal pin placed" + (f" ({', '.join(unplaced[:5])} not)" if unplaced else ""))
check(not wrong, "signal pins on their interface's edge" + (f" ({', '.join(wrong[:5])})" if wrong else ""))

# dequeue pins, the top's dequeue registers and the strips north of the partitions
span = int(round(settings.get("dequeue_pin_span_um", 0) * unit))


def pin_within(bterm, low, high):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return bool(boxes) and low <= (boxes[0].xMin() + boxes[0].xMax()) // 2 <= high


def slice_of(inst):
    return int(re.search(r"gen_port\W*(\d+)", inst.getName()).group(1))


def port_bits(bus, width, port):
    bits = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(bus + "[")]
    return [bterm for bterm in bits if int(bterm.getName()[len(bus) + 1:-1]) // width == port]


def is_flop(inst):
    master = inst.getMaster()
    return master.isSequential() and not master.getName().startswith("ICG")


def dequeue_registers(bterm):
    # the flops that a port reaches: an output back through its buffers, an input forward through logic
    output = bterm.getIoType() == "OUTPUT"
    found = set()
    seen = set()
    nets = [bterm.getNet()]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal() != output:
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock() or inst.getMaster().getName().startswith("ICG"):
                continue
            if is_flop(inst):
                found.add(inst.getName())
                continue
            nets.extend(term.getNet() for term in inst.getITerms()
                        if (term.isInputSignal() if output else term.isOutputSignal()) and term.getNet() is not None)
    return [block.findInst(name) for name in sorted(found)]


def inside(box, area):
    return area.xMin() <= box.xMin() and box.xMax() <= area.xMax() and area.yMin() <= box.yMin() and box.yMax() <= area.yMax()


if span and settings["design"] == "pifo_partition":
    north = [bterm for bterm in block.getBTerms()
             if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in settings["pins"]["north"])]
    away = [bterm.getName() for bterm in north if not pin_within(bterm, core.xMin(), core.xMin() + span)]
    check(north and not away, f"{len(north)} dequeue pins within {settings['dequeue_pin_span_um']} um of the west core edge"
          + (f" ({len(away)} not, e.g. {away[0]})" if away else ""))

if span and settings["design"] == "pifo_top":
    tables = {slice_of(inst): inst for inst in macros
              if inst.getMaster().getName() == settings["flow_table_macros"]["master"]}
    partitions = {slice_of(inst): inst for inst in macros
                  if inst.getMaster().getName() == settings["partitions"]["master"]}
    for port in sorted(partitions):
        box = partitions[port].getBBox()
        pins = (port_bits("deq_req_valid", 1, port) + port_bits("deq_req_ready", 1, port)
                + port_bits("deq_ptr_valid", 1, port) + port_bits("deq_ptr", 16, port))
        away = [bterm.getName() for bterm in pins if not pin_within(bterm, box.xMin() - span, box.xMin())]
        check(len(pins) == 19 and not away,
              f"slice {port}: {len(pins)} dequeue pins within {settings['dequeue_pin_span_um']} um west of its partition"
              + (f" ({len(away)} not, e.g. {away[0]})" if away else ""))

        column = odb.Rect(tables[port].getBBox().xMax(), box.yMin(), box.xMin(), core.yMax())
        registers = {inst.getName(): inst for bterm in pins for inst in dequeue_registers(bterm)}
        outside = [name for name, inst in sorted(registers.items()) if not inside(inst.getBBox(), column)]
        check(registers and not outside,
              f"slice {port}: {len(registers)} dequeue port registers in the column west of its partition"
              + (f" ({len(outside)} not, e.g. {outside[0]})" if outside else ""))

        strip = odb.Rect(box.xMin(), box.yMax(), box.xMax(), core.yMax())
        intruders = [inst.getName() for inst in cells if overlaps(inst.getBBox(), strip)]
        rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), strip)]
        detail = f" ({len(intruders)} cells, {len(rows)} rows)" if intruders or rows else ""
        check(not intruders and not rows, f"slice {port}: no cell and no row north of its partition" + detail)

# routing layers: signal pins within the routing range, supply pins and straps up to their layer
layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
lowest = layers.index(settings["min_routing_layer"])
highest = layers.index(settings["max_routing_layer"])
supply_top = layers.index(settings["supply_pin_layer"])
signal_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
check(all(lowest <= layers.index(name) <= highest for name in signal_layers),
      f"signal pins on {' '.join(sorted(signal_layers))}, within {layers[lowest]} to {layers[highest]}")
strap_layers = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer() is not None}
check(all(layers.index(name) <= supply_top for name in strap_layers),
      f"supply wiring on {' '.join(sorted(strap_layers, key=layers.index))}, up to {settings['supply_pin_layer']}")
supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
               if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
if supply_pins:
    check(supply_pins == {settings["supply_pin_layer"]}, f"supply pins on {' '.join(sorted(supply_pins))}")

# straps leave the signal tracks their share
for name, share in settings.get("strap_track_share", {}).items():
    layer = block.getTech().findLayer(name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    span = core.dy() if horizontal else core.dx()
    covered = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() == layer and not box.isVia():
                    length = box.getDX() if horizontal else box.getDY()
                    if length > 0.5 * (core.dx() if horizontal else core.dy()):
                        covered += (box.getDY() if horizontal else box.getDX()) + 2 * layer.getSpacing()
    taken = 100 * covered / span
    check(taken <= share, f"{name} straps take {taken:.1f}% of the tracks, at most {share}%")

# scan: every flop a scan flop, chains within their length and one clock each
flops = [inst for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
check(not plain, f"{len(flops)} flops, all scan flops" + (f" ({len(plain)} not, e.g. {plain[0]})" if plain else ""))


def clock_source(net):
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        clock = inst.findITerm("CLK")
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        net = clock.getNet() if clock is not None else inputs[0].getNet() if len(inputs) == 1 else None
        if net is None:
            return None
    return None


def through_buffers(net, ports=False):
    # loads of a net, looking through the buffers and inverter pairs that repair added
    found = []
    nets = [net]
    while nets:
        net = nets.pop()
        found.extend(net.getBTerms() if ports else [])
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
                nets.extend(term.getNet() for term in iterm.getInst().getITerms()
                            if term.isOutputSignal() and term.getNet() is not None)
            elif not ports:
                found.append(iterm)
    return found


stitched = [inst for inst in flops if inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() is not None]
if stitched:
    visited = set()
    for domain in settings["scan"]:
        first, last = domain["chains"]
        for index in range(first, last + 1):
            net = block.findBTerm(f"scan_in[{index}]").getNet()
            clocks = set()
            length = 0
            while True:
                loads = [iterm for iterm in through_buffers(net) if iterm.getMTerm().getName() == "SI"]
                if len(loads) != 1:
                    break
                inst = loads[0].getInst()
                if inst.getName() in visited:
                    break
                visited.add(inst.getName())
                clocks.add(clock_source(inst.findITerm("CLK").getNet()))
                length += 1
                net = inst.findITerm("QN").getNet()
            ends = any(bterm.getName() == f"scan_out[{index}]" for bterm in through_buffers(net, ports=True))
            check(ends and length <= settings["scan_chain_flops"] and clocks == {domain["clock"]},
                  f"chain {index}: {length} flops on {' '.join(sorted(map(str, clocks)))}"
                  + ("" if ends else f", does not reach scan_out[{index}]"))
    check(len(visited) == len(flops), f"{len(visited)} of {len(flops)} flops on a chain")
else:
    print("note chains not stitched yet")

print(f"floorplan check: {len(failures)} failures")
sys.exit(1 if failures else 0)
