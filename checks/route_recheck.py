import collections
import re
import subprocess
import sys

import pya

# klayout -rd gives gds, marker_report, deck and out
HALF_WINDOW = 1.5
EDGE = 0.3
NEAR = 0.1

MARKER = re.compile(r"violation type: ([^\n]+)\n\s*srcs:[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\w+)")


def fail(reason):
    print(f"route-recheck: {reason}")
    sys.exit(1)


# router markers
markers_path = marker_report
try:
    text = open(markers_path).read()
except OSError as error:
    fail(f"can't read {markers_path}: {error}")
markers = []
for match in MARKER.finditer(text):
    kind, layer = match.group(1).strip(), match.group(6)
    x0, y0, x1, y1 = map(float, match.groups()[1:5])
    markers.append((kind, layer, x0, y0, x1, y1))
if text.count("violation type:") != len(markers):
    fail(f"{text.count('violation type:')} markers in {markers_path}, {len(markers)} parsed")

print(f"router markers: {len(markers)}")
by_kind = collections.Counter((layer, kind) for kind, layer, *_ in markers)
for (layer, kind), count in sorted(by_kind.items()):
    print(f"  {layer} {kind}: {count}")
if not markers:
    sys.exit(0)

# windows around the markers, merged where they overlap
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
region = pya.Region()
half = HALF_WINDOW
for _, _, x0, y0, x1, y1 in markers:
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    region.insert(pya.Box(round((cx - half) / dbu), round((cy - half) / dbu), round((cx + half) / dbu), round((cy + half) / dbu)))
region.merge()
windows = [polygon.bbox() for polygon in region.each()]
clips = layout.multi_clip(top.cell_index(), windows)
clipped = layout.create_cell(top.name + "_WINDOWS")
for cell in clips:
    clipped.insert(pya.CellInstArray(cell, pya.Trans()))
options = pya.SaveLayoutOptions()
options.add_cell(clipped.cell_index())
clip_gds = f"{out}.gds"
layout.write(clip_gds, options)
print(f"windows: {len(windows)} of up to {2 * half:.1f} um, {sum(w.area() for w in windows) * dbu * dbu:.1f} um2")

# the kit's deck on the windows
report = f"{out}.lyrdb"
result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip_gds}", "-rd", f"report_file={report}"],
                        stdout=open(f"{out}_deck.log", "w"), stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"the deck ended with status {result.returncode}, see {out}_deck.log")
database = pya.ReportDatabase("")
database.load(report)

# shapes cut at a window's edge break width, area and enclosure rules, so only
# deck markers well inside a window count
edge = EDGE / dbu
inner = [pya.Box(w.left + edge, w.bottom + edge, w.right - edge, w.top - edge) for w in windows]
deck_markers = []
for item in database.each_item():
    category = database.category_by_id(item.category_id())
    # one of the deck's categories has a blank name, and its description names the rule
    rule = category.name().strip("' ") or category.description.split(" :")[0]
    for value in item.each_value():
        if value.is_box():
            box = value.box()
        elif value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_edge():
            box = value.edge().bbox()
        elif value.is_edge_pair():
            box = value.edge_pair().bbox()
        else:
            continue
        scaled = pya.Box(round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))
        if any(window.contains(scaled.p1) and window.contains(scaled.p2) for window in inner):
            deck_markers.append((rule, box.left, box.bottom, box.right, box.top))
        break

print(f"deck markers inside the windows: {len(deck_markers)}")
for rule, count in collections.Counter(rule for rule, *_ in deck_markers).most_common():
    print(f"  {rule}: {count}")

# router markers with a deck marker of the same metal or an adjacent via nearby
near = NEAR
print(f"router markers with a deck marker within {near} um on their layer or an adjacent via:")
for (layer, kind), count in sorted(by_kind.items()):
    level = int(layer[1:]) if layer[1:].isdigit() else -1
    names = (f"{layer}.", f"V{level - 1}.", f"V{level}.")
    hits = collections.Counter()
    matched = 0
    for marker_kind, marker_layer, x0, y0, x1, y1 in markers:
        if (marker_layer, marker_kind) != (layer, kind):
            continue
        found = {rule for rule, a, b, c, d in deck_markers
                 if rule.startswith(names) and a <= x1 + near and c >= x0 - near and b <= y1 + near and d >= y0 - near}
        if found:
            matched += 1
            hits.update(found)
    print(f"  {layer} {kind}: {matched} of {count}" + (f" ({', '.join(f'{r} {n}' for r, n in hits.most_common())})" if hits else ""))
