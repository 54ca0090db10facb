import fnmatch
import math
import os
import re
import tomllib

import odb
from openroad import Design, Tech

level_dir = os.environ["LEVEL_DIR"]
with open(os.environ["SETTINGS"], "rb") as file:
    settings = tomllib.load(file)

tech = Tech()
design = Design(tech)
design.readDb(f"{level_dir}/scan.odb")
block = design.getBlock()
unit = block.getDbUnitsPerMicron()

# macro origins sit on the M4/M5 track pitch so that pins land on tracks
track = 0.048


def dbu(microns):
    return int(round(microns * unit))


def microns(value):
    return value / unit


def snap(microns, up):
    steps = microns / track
    return round((math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)) * track, 3)


def place_macro(inst, orient, x, y, from_left=True, from_bottom=True):
    inst.setOrient(orient)
    inst.setLocation(dbu(snap(x, from_left)), dbu(snap(y, from_bottom)))
    inst.setPlacementStatus("FIRM")


def macros_of(master):
    found = [i for i in block.getInsts() if i.getMaster().getName() == master]
    return sorted(found, key=lambda inst: inst.getName())


def slice_of(inst):
    return int(re.search(r"gen_port\W*(\d+)", inst.getName()).group(1))


def ports(patterns):
    names = []
    for pattern in patterns:
        for bterm in block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() == "SIGNAL" and fnmatch.fnmatchcase(name, pattern) and name not in names:
                names.append(name)
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def port_bits(bus, width, port):
    bits = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith(bus + "[")]
    return sorted((name for name in bits if int(name[len(bus) + 1:-1]) // width == port),
                  key=lambda name: int(name[len(bus) + 1:-1]))


def constrain_pins(names, edge, low, high):
    if not names:
        raise SystemExit(f"no pins for the {edge} edge")
    design.evalTclString(
        f"set_io_pin_constraint -group -order -region {edge}:{low:.3f}-{high:.3f} -pin_names {{{' '.join(names)}}}")


def place_north_pins(names, east):
    layer = block.getTech().findLayer(settings["pin_layers"][1])
    origin, _, step = block.findTrackGrid(layer).getGridPatternX(0)
    length = -(-int(layer.getArea() * unit * unit) // layer.getWidth())
    last = origin + (east - origin) // step * step - step
    y = microns(block.getDieArea().yMax() - length / 2)
    for index, name in enumerate(reversed(names)):
        x = microns(last - 2 * step * index)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer.getName()} -location {{{x:.3f} {y:.3f}}}"
            f" -pin_size {{{microns(layer.getWidth()):.3f} {microns(length):.3f}}} -force_to_die_boundary")


def clear_rows(box):
    for row in list(block.getRows()):
        bounds = row.getBBox()
        if (bounds.xMax() <= box.xMin() or bounds.xMin() >= box.xMax()
                or bounds.yMax() <= box.yMin() or bounds.yMin() >= box.yMax()):
            continue
        site, orient, direction, pitch = row.getSite(), row.getOrient(), row.getDirection(), row.getSpacing()
        origin_x, origin_y = row.getOrigin()
        name = row.getName()
        west_sites = (box.xMin() - origin_x) // pitch
        east_x = origin_x + -(-(box.xMax() - origin_x) // pitch) * pitch
        east_sites = (bounds.xMax() - east_x) // pitch
        odb.dbRow_destroy(row)
        if west_sites > 0:
            odb.dbRow_create(block, f"{name}_west", site, origin_x, origin_y, orient, direction, west_sites, pitch)
        if east_sites > 0:
            odb.dbRow_create(block, f"{name}_east", site, east_x, origin_y, orient, direction, east_sites, pitch)


# outline and rows
width, height = settings["die_um"]
margin = settings["core_margin_um"]
design.evalTclString(
    f"initialize_floorplan -site {settings['site']} -die_area {{0 0 {width} {height}}}"
    f" -core_area {{{margin} {margin} {width - margin} {height - margin}}}")
design.evalTclString("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")

core = block.getCoreArea()
core_left, core_bottom = microns(core.xMin()), microns(core.yMin())
core_right, core_top = microns(core.xMax()), microns(core.yMax())
keepout = settings["pin_keepout_um"]
halo = settings["macro_halo_um"]
pins = settings["pins"]

if settings["design"] == "pifo_partition":
    # sublist macros face each other across the datapath, flush with the south core edge
    west, east = macros_of(settings["sublist_macros"]["master"])
    macro_width = microns(west.getMaster().getWidth())
    macro_height = microns(west.getMaster().getHeight())
    place_macro(west, "MY", core_left, core_bottom)
    place_macro(east, "R0", core_right - macro_width, core_bottom, from_left=False)

    datapath_left = microns(west.getBBox().xMax()) + keepout
    datapath_right = microns(east.getBBox().xMin()) - keepout
    constrain_pins(ports(pins["south"]), "bottom", datapath_left, datapath_right)
    constrain_pins(ports(pins["west"]), "left", core_bottom + macro_height + halo, core_top)

    # dequeue pins at the west corner of the north edge, nearest the top's port
    # registers in the column beside the partition
    constrain_pins(ports(pins["north"]), "top", core_left, core_left + settings["dequeue_pin_span_um"])

elif settings["design"] == "pifo_top":
    flow_tables = {slice_of(i): i for i in macros_of(settings["flow_table_macros"]["master"])}
    partitions = {slice_of(i): i for i in macros_of(settings["partitions"]["master"])}
    table_height = microns(flow_tables[0].getMaster().getHeight())
    partition_width = microns(partitions[0].getMaster().getWidth())
    partition_height = microns(partitions[0].getMaster().getHeight())

    # control region on the west, then four slices at an even pitch
    slices_left = core_left + settings["control_width_um"]
    pitch = (core_right - slices_left) / len(flow_tables)
    for port in sorted(flow_tables):
        left = slices_left + port * pitch
        right = left + pitch - settings["partition_channel_um"]
        place_macro(flow_tables[port], "MY", left, core_bottom + (core_top - core_bottom - table_height) / 2)
        place_macro(partitions[port], "R0", right - partition_width,
                    core_top - settings["dequeue_strip_um"] - partition_height, from_left=False, from_bottom=False)

        alu_left = microns(flow_tables[port].getBBox().xMax()) + keepout
        alu_right = microns(partitions[port].getBBox().xMin())
        intake = port_bits("in_valid", 1, port) + port_bits("in_ready", 1, port) + port_bits("in_desc", 48, port)
        constrain_pins(intake, "bottom", alu_left, alu_right)

        # Dequeue pins stand at the east end of the column west of the partition,
        # nearest the partition's own dequeue pins. They are placed one by one,
        # because the pin placer moved the groups of slices 2 and 3 to the west
        # end of their region where its sections part.
        box = partitions[port].getBBox()
        dequeue = (port_bits("deq_req_valid", 1, port) + port_bits("deq_req_ready", 1, port)
                   + port_bits("deq_ptr_valid", 1, port) + port_bits("deq_ptr", 16, port))
        place_north_pins(dequeue, box.xMin())

        # The strip north of the partition gets no rows and a hard blockage. The
        # slice's clock reaches it only around the partition, so registers placed
        # there arrived up to 79 ps after the mean.
        strip = odb.Rect(box.xMin(), box.yMax(), box.xMax(), core.yMax())
        clear_rows(strip)
        odb.dbBlockage_create(block, strip.xMin(), strip.yMin(), strip.xMax(), strip.yMax())

    constrain_pins(ports(pins["west"]), "left", core_bottom, core_top)

else:
    raise SystemExit(f"no floorplan for {settings['design']}")

# rows end the pin keep-out away from each macro side; the memories stand with
# their backs to the core edge or a channel, so only the pin side loses area
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)"
    f" -halo_width_x {keepout} -halo_width_y {halo}")
layers = settings["pin_layers"]
design.evalTclString(f"place_pins -hor_layers {layers[0]} -ver_layers {layers[1]}")

design.writeDb(f"{level_dir}/floorplan.odb")
