#!/usr/bin/env python3
import argparse
import itertools
import pathlib
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
parser.add_argument("--voltages", required=True, type=pathlib.Path)
parser.add_argument("--log", required=True, type=pathlib.Path)
parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path)
parser.add_argument("--sources", type=pathlib.Path)
parser.add_argument("--supply", required=True, type=float)
parser.add_argument("--scale", required=True, type=float)
parser.add_argument("--limit", required=True, type=float, help="percent of the supply")
parser.add_argument("--bin", type=float, default=0.5, help="um")
parser.add_argument("--zoom", type=int, default=1, help="pixels per bin")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# viridis stops for 0 to the limit, then red above it and grey where no node lies
STOPS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
OVER = (220, 30, 30)
EMPTY = (210, 210, 210)
PAPER = (255, 255, 255)
INK = (0, 0, 0)

# 5 x 7 glyphs, one hex byte per row, bit 4 leftmost
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e1111111f1111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    ".": "00000000000c0c", ",": "000000000c0408", "%": "18190204081303",
    "_": "0000000000001f", ">": "08040201020408", "(": "02040808080402", ")": "08040202020408",
    "-": "0000001f000000", "/": "00010204081000", " ": "00000000000000",
}
TEXT_SCALE = 2
ADVANCE = 6 * TEXT_SCALE
LINE = 7 * TEXT_SCALE


def fail(reason):
    print(f"ir map {args.level} {args.net}: {reason}")
    sys.exit(1)


def die_area(path):
    try:
        with open(path) as stream:
            head = "".join(itertools.islice(stream, 200))
    except OSError as error:
        fail(f"no die area ({error})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
    if not units or not area:
        fail(f"{path}: no UNITS or DIEAREA line in its header")
    scale = float(units.group(1))
    return [float(value) / scale for value in area.groups()]


def reported_drop(path, net):
    try:
        log = path.read_text()
    except OSError as error:
        fail(f"no drop run log ({error})")
    section = log.split(f"ir: net {net}", 1)
    drop = re.search(r"Worstcase IR drop:\s*(\S+) V", section[1]) if len(section) > 1 else None
    if not drop:
        fail(f"{path}: no worst-case drop for {net}")
    return float(drop.group(1))


def text(image, x, y, string, colour=INK):
    for character in string.upper():
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * TEXT_SCALE
                    left = x + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour
        x += ADVANCE
    return x


def ring(image, x, y, inner, outer, colour):
    height, width, _ = image.shape
    rows, columns = numpy.ogrid[:height, :width]
    distance = numpy.hypot(columns - x, rows - y)
    image[(distance >= inner) & (distance < outer)] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9))
                     + chunk(b"IEND", b""))


# voltages of every node the run dumped
x0, y0, x1, y1 = die_area(args.layout)
width_um = x1 - x0
height_um = y1 - y0
try:
    with open(args.voltages, "rb") as stream:
        header = stream.readline().decode().strip()
        stream.seek(0, 2)
        size = stream.tell()
        stream.seek(size - 1)
        ending = stream.read(1)
except OSError as error:
    fail(f"no voltage file ({error})")
if header != HEADER:
    fail(f"{args.voltages}: header {header!r}, expected {HEADER!r}")
if ending != b"\n":
    fail(f"{args.voltages}: the last line is cut short")
try:
    table = numpy.loadtxt(args.voltages, delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2, comments=None)
except ValueError as error:
    fail(f"{args.voltages}: {error}")
if len(table) == 0:
    fail(f"{args.voltages}: no nodes")
x, y, volts = table.T
if x.min() < x0 - 1 or x.max() > x1 + 1 or y.min() < y0 - 1 or y.max() > y1 + 1:
    fail(f"{args.voltages}: nodes beyond the die of {args.layout}")

# drop in percent of the supply at the scaled power, as the drop check judges it
reference = args.supply if args.net == "VDD" else 0.0
drop = numpy.abs(volts - reference)
percent = drop / args.supply * args.scale * 100.0
worst = int(numpy.argmax(drop))
reported = reported_drop(args.log, args.net)
if abs(drop[worst] - reported) > 0.01 * reported + 1e-6:
    fail(f"worst drop {drop[worst] * 1e3:.3f} mV in {args.voltages}, {reported * 1e3:.3f} mV in {args.log}")
with open(args.voltages) as stream:
    worst_node = next(itertools.islice(stream, worst + 1, None)).split(",")[0].replace("\\", "")

# worst drop in each bin
columns = max(1, round(width_um / args.bin))
rows = max(1, round(height_um / args.bin))
column = numpy.clip(((x - x0) / width_um * columns).astype(int), 0, columns - 1)
row = numpy.clip(((y - y0) / height_um * rows).astype(int), 0, rows - 1)
grid = numpy.full(rows * columns, -1.0)
numpy.maximum.at(grid, row * columns + column, percent)
grid = grid.reshape(rows, columns)[::-1]

# a partition or a macro draws from one node, which is drawn as a square so that it shows
around = [(dy, dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1) if (dy, dx) != (0, 0)]
padded = numpy.pad(grid >= 0, 1)
neighbours = sum(padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns] for dy, dx in around)
for row_index, column_index in zip(*numpy.nonzero((grid >= 0) & (neighbours == 0))):
    block = grid[max(row_index - 3, 0):row_index + 4, max(column_index - 3, 0):column_index + 4]
    block[block < 0] = grid[row_index, column_index]

# rails lie 0.54 um apart and a wide cell has one node, so a bin in a row of
# cells can be empty: fill it from two opposite neighbours, never above them
for _ in range(2):
    padded = numpy.pad(grid, 1, constant_values=-1.0)
    for (ay, ax), (by, bx) in (((-1, 0), (1, 0)), ((0, -1), (0, 1)), ((-1, -1), (1, 1)), ((-1, 1), (1, -1))):
        first = padded[1 + ay:1 + ay + rows, 1 + ax:1 + ax + columns]
        second = padded[1 + by:1 + by + rows, 1 + bx:1 + bx + columns]
        hole = (grid < 0) & (first >= 0) & (second >= 0)
        grid[hole] = (first[hole] + second[hole]) / 2

# colours on the fixed scale
fraction = numpy.clip(grid / args.limit, 0.0, 1.0)
positions = numpy.linspace(0.0, 1.0, len(STOPS))
picture = numpy.stack([numpy.interp(fraction, positions, STOPS[:, channel]) for channel in range(3)], axis=-1)
picture[grid > args.limit] = OVER
picture[grid < 0] = EMPTY
picture = numpy.repeat(numpy.repeat(picture.astype(numpy.uint8), args.zoom, axis=0), args.zoom, axis=1)
map_height, map_width, _ = picture.shape


def pixel(node_x, node_y):
    return ((node_x - x0) / width_um * map_width, map_height - (node_y - y0) / height_um * map_height)


# bumps of this net, and the worst node
bumps = []
if args.sources:
    try:
        bumps = [[float(value) for value in line.split(",")[:2]] for line in args.sources.read_text().split()]
    except (OSError, ValueError) as error:
        fail(f"no bump locations ({error})")
    if not bumps:
        fail(f"{args.sources}: no bumps")
    for bump_x, bump_y in bumps:
        left, top = (int(value) for value in pixel(bump_x, bump_y))
        picture[max(top - 3, 0):top + 4, max(left - 3, 0):left + 4] = INK
        picture[max(top - 1, 0):top + 2, max(left - 1, 0):left + 2] = PAPER
worst_x, worst_y = pixel(x[worst], y[worst])
ring(picture, worst_x, worst_y, 5, 7, PAPER)
ring(picture, worst_x, worst_y, 7, 9, INK)

# legend strip under the map
margin = 8
legend = numpy.empty((2 * LINE + 14 + 5 * margin, map_width, 3), dtype=numpy.uint8)
legend[:] = PAPER
title = f"{args.level} {args.net} drop at {args.scale:g} x full load, % of {args.supply:g} V"
text(legend, margin, margin, title)
bar_top = 2 * margin + LINE
bar_width = min(map_width // 2, 600)
ramp = numpy.linspace(0.0, 1.0, bar_width)
for channel in range(3):
    legend[bar_top:bar_top + 14, margin:margin + bar_width, channel] = numpy.interp(ramp, positions, STOPS[:, channel])
step = args.limit / 4
decimals = max(0, -int(numpy.floor(numpy.log10(step))))
for tick in range(5):
    left = margin + round(tick * (bar_width - 1) / 4)
    legend[bar_top + 14:bar_top + 18, left:left + 2] = INK
    label = f"{tick * step:.{decimals}f}"
    start = min(max(left - len(label) * ADVANCE // 2, 2), map_width - len(label) * ADVANCE)
    text(legend, start, bar_top + 18 + margin // 2, label)
key = margin + bar_width + 3 * margin
for colour, label in ((OVER, f"> {args.limit:g}"), (EMPTY, "no node")):
    legend[bar_top:bar_top + 14, key:key + 14] = colour
    key = text(legend, key + 14 + margin, bar_top, label) + 2 * margin
ring(legend, key + 8, bar_top + 7, 5, 7, PAPER)
ring(legend, key + 8, bar_top + 7, 7, 9, INK)
text(legend, key + 18 + margin, bar_top, f"worst {percent[worst]:.3f}")

args.out.parent.mkdir(parents=True, exist_ok=True)
image = numpy.concatenate([picture, legend])
write_png(args.out, image)

# scale and worst node beside the picture, for the record
summary = [
    f"voltages {args.voltages}",
    f"die_um {width_um:.3f} {height_um:.3f}",
    f"bins {columns} {rows} {args.bin:g}",
    f"pixels {image.shape[1]} {image.shape[0]}",
    f"scale_pct 0 {args.limit:g}",
    f"supply_v {args.supply:g}",
    f"power_scale {args.scale:g}",
    f"nodes {len(table)}",
    f"worst_pct {percent[worst]:.3f}",
    f"worst_mv {drop[worst] * 1e3:.3f}",
    f"worst_node {worst_node}",
    f"worst_um {x[worst]:.3f} {y[worst]:.3f}",
    f"bumps {len(bumps)}",
]
args.out.with_suffix(".txt").write_text("\n".join(summary) + "\n")
print(f"{args.out}: {image.shape[1]} x {image.shape[0]}, worst {percent[worst]:.3f}% at {worst_node}")
