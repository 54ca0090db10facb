#!/usr/bin/env python3
import argparse
import csv
import os
import pathlib
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the build, as the record names it")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--workloads", nargs="+", required=True)
parser.add_argument("--full-load", required=True)
parser.add_argument("--macro-mw", nargs="+", required=True, help="MASTER=MW")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--maps", required=True, type=pathlib.Path)
parser.add_argument("--record", required=True, type=pathlib.Path)
args = parser.parse_args()

LABELS = {"idle": "idle", "one_port": "one port", "workload": "full load"}
NETS = ("VDD", "VSS")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


def label(workload):
    return LABELS.get(workload, workload)


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))


def read_table(path, columns):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise Unreadable(str(error))
    if not rows or any(row.get(column) in (None, "") for row in rows for column in columns):
        raise Unreadable(f"{path}: columns {', '.join(columns)} missing or empty")
    return rows


def verdict(lines, path, check):
    if not lines or not re.match(rf"^CHECK {check} (PASS|FAIL .*)$", lines[-1]):
        raise Unreadable(f"{path}: no CHECK {check} line at its end, so the report is cut short")
    return lines[-1]


def section(lines, path, title):
    if title not in lines:
        raise Unreadable(f"{path}: no section {title!r}")
    start = lines.index(title) + 2
    end = lines.index("", start) if "" in lines[start:] else len(lines)
    return lines[start:end]


def near(first, second, tolerance):
    return abs(first - second) <= tolerance


# power check
power_path = args.out / "power_report.txt"
ir_path = args.out / "ir_report.txt"
try:
    lines = read_lines(power_path)
    power_verdict = verdict(lines, power_path, "power")
    heading = re.match(r"^Standard-cell power at (.+), from netlist activity \(mW\)$", lines[0])
    if not heading:
        raise Unreadable(f"{power_path}: unknown first line {lines[0]!r}")
    power_corner = heading.group(1)

    cells = {}
    for line in section(lines, power_path, lines[0])[1:]:
        fields = line.split()
        if len(fields) not in (7, 8) or not all(re.fullmatch(NUMBER, value) for value in fields[1:]):
            raise Unreadable(f"{power_path}: cannot read {line!r}")
        values = [float(value) for value in fields[1:]]
        cells[fields[0]] = {"total": values[0], "clock": values[1], "sequential": values[2], "combinational": values[3],
                            "leakage": values[4], "ratio": values[5], "limit": values[6] if len(values) == 7 else None}

    macros = {workload: [] for workload in args.workloads}
    blocks = {}
    for line in section(lines, power_path, "Macro enable duty and power from duty (mW)")[1:]:
        row = re.match(rf"^(\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$", line)
        block = re.match(rf"^(\S+)\s+block\s+({NUMBER})\s", line)
        if row and row.group(1) in macros:
            macros[row.group(1)].append({"instance": row.group(2), "port": int(row.group(3)), "duty": float(row.group(4)),
                                         "mw": float(row.group(5)), "liberty_mw": float(row.group(6))})
        elif block:
            blocks[block.group(1)] = float(block.group(2))
        elif not re.match(r"^\S+\s+(macros\s|active ports )", line):
            raise Unreadable(f"{power_path}: cannot read {line!r}")

    groups = {}
    masters = {}
    for workload in args.workloads:
        if workload not in cells or workload not in blocks or not macros[workload]:
            raise Unreadable(f"{power_path}: no standard-cell, macro or block figures for {workload}")
        table = read_table(args.out / workload / "groups.tsv", ("group", "internal_w", "switching_w", "leakage_w", "total_w"))
        groups[workload] = {row["group"]: {key: float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
                            for row in table}
        for row in read_table(args.out / workload / "instances.tsv", ("instance", "master")):
            masters[row["instance"]] = row["master"]
except Unreadable as error:
    print(f"power record: {error}")
    sys.exit(1)

# drop check
try:
    lines = read_lines(ir_path)
    ir_verdict = verdict(lines, ir_path, "ir")
    heading = re.match(rf"^Static IR drop at (\S+), ({NUMBER}) V, scaled by ({NUMBER})$", lines[0])
    if not heading:
        raise Unreadable(f"{ir_path}: unknown first line {lines[0]!r}")
    ir_corner, supply, scale = heading.group(1), float(heading.group(2)), float(heading.group(3))
    drops = {}
    for line in section(lines, ir_path, lines[0])[1:]:
        row = re.match(rf"^(\S+)\s+(\S+)\s+(VDD|VSS)\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*(.*)$", line)
        if not row:
            break
        level, workload, net = row.group(1, 2, 3)
        where = re.match(rf"^(\S+) \(({NUMBER}), ({NUMBER})\)", row.group(8))
        drops[level, workload, net] = {"power": float(row.group(4)), "mv": float(row.group(5)), "pct": float(row.group(6)),
                                       "limit": float(row.group(7)), "node": where.group(1) if where else "",
                                       "x": float(where.group(2)) if where else None,
                                       "y": float(where.group(3)) if where else None}
    for level in args.levels:
        for net in NETS:
            if (level, args.full_load, net) not in drops:
                raise Unreadable(f"{ir_path}: no {net} drop of {level} at {args.full_load}")
    scopes = {}
    for level in args.levels:
        scope = args.out / args.full_load / f"ir_{level}.scope"
        if scope.exists():
            scopes[level] = read_lines(scope)[0].rstrip("/")
except (Unreadable, IndexError) as error:
    print(f"power record: {error}")
    sys.exit(1)

# drop maps
maps = {}
for level in args.levels:
    for net in NETS:
        picture = args.maps / f"{level}_{net}.png"
        summary = picture.with_suffix(".txt")
        try:
            fields = dict(line.split(" ", 1) for line in summary.read_text().splitlines())
            maps[level, net] = {"picture": picture, "pct": float(fields["worst_pct"]), "node": fields["worst_node"],
                                "where": [float(value) for value in fields["worst_um"].split()],
                                "scale": float(fields["scale_pct"].split()[1]), "supply": float(fields["supply_v"]),
                                "power_scale": float(fields["power_scale"]), "bin": float(fields["bins"].split()[2]),
                                "bumps": int(fields["bumps"])}
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"power record: no map of {level} {net} ({summary}: {error})")
            sys.exit(1)
        if not picture.is_file():
            print(f"power record: no map of {level} {net} ({picture})")
            sys.exit(1)

# figures that must agree
disagreements = []
full = cells[args.full_load]["total"]
for workload in args.workloads:
    sums = groups[workload]
    for group in ("clock", "sequential", "combinational"):
        if group not in sums or not near(sums[group]["total_w"], cells[workload][group], 6e-4):
            disagreements.append(f"{workload} {group} power in groups.tsv and power_report.txt")
    if cells[workload]["limit"] is not None and not near(cells[workload]["total"] / full, cells[workload]["ratio"], 6e-4):
        disagreements.append(f"{workload} ratio against the totals")
    for macro in macros[workload]:
        if macro["instance"] not in masters:
            disagreements.append(f"{macro['instance']} has no master in instances.tsv")
for level in args.levels:
    for net in NETS:
        drop = drops[level, args.full_load, net]
        picture = maps[level, net]
        if not near(picture["pct"], drop["pct"], 0.01 * drop["pct"] + 1e-3):
            disagreements.append(f"{level} {net} worst drop {picture['pct']}% in the map, {drop['pct']}% in the report")
        if (picture["scale"], picture["supply"], picture["power_scale"]) != (drop["limit"], supply, scale):
            disagreements.append(f"{level} {net} map drawn at another limit, supply or power scale")
if disagreements:
    print("power record: the inputs are not of one run: " + "; ".join(disagreements))
    sys.exit(1)

macro_text = dict(item.split("=") for item in args.macro_mw)
macro_mw = {name: float(value) for name, value in macro_text.items()}
for macro in macros[args.full_load]:
    master = masters[macro["instance"]]
    if master not in macro_mw or not near(macro["duty"] * macro_mw[master], macro["mw"], 1e-3):
        print(f"power record: {macro['instance']} power is not its duty times the {master} figure")
        sys.exit(1)


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text += [f"   {'*' if index == 0 else ' '} - {cell}".rstrip() for index, cell in enumerate(row)]
    return text + [""]


def result(value, limit):
    return "pass" if value <= limit else "fail"


# opening
text = [
    f"Power and static IR drop of {args.run}. Standard-cell power comes from the netlist activity of each bench run at "
    f"{power_corner}. The static drop is solved on the power grid at {ir_corner} and {supply:g} V for the "
    f"{label(args.full_load)} power and scaled by {scale:g}. The power check ended with ``{power_verdict}`` and the drop check "
    f"with ``{ir_verdict}``.",
    "",
]

# power by group
rows = []
for workload in args.workloads:
    sums = groups[workload]
    dynamic = [sums[group]["internal_w"] + sums[group]["switching_w"] for group in ("clock", "sequential", "combinational")]
    leakage = sum(sums[group]["leakage_w"] for group in ("clock", "sequential", "combinational"))
    rows.append([label(workload)] + [f"{value:.3f}" for value in dynamic + [leakage, cells[workload]["total"]]]
                + [f"{sum(macro[key] for macro in macros[workload]):.3f}" for key in ("mw", "liberty_mw")]
                + [f"{blocks[workload]:.3f}"])
text += list_table(f"Power at {power_corner} (mW)",
                   ["workload", "clock tree", "registers", "logic", "leakage", "standard cells", "macros from duty [#duty]_",
                    "macros, Liberty [#liberty]_", "block [#duty]_ [#liberty]_"], rows)
text += ["Clock tree, registers and logic are internal and switching power. Leakage is that of every standard cell.", ""]

# ratios
rows = []
for workload in args.workloads:
    limit = cells[workload]["limit"]
    if workload == args.full_load or limit is None:
        continue
    ratio = cells[workload]["total"] / full
    rows.append([label(workload), f"{cells[workload]['total']:.3f}", f"{full:.3f}", f"{ratio * 100:.1f}", f"{limit * 100:g}",
                 result(ratio, limit)])
text += list_table(f"Standard-cell power against {label(args.full_load)}",
                   ["workload", "standard cells (mW)", f"{label(args.full_load)} (mW)", "ratio (%)", "limit (%)", "result"], rows)

# enables
rows = []
for macro in macros[args.full_load]:
    duties = []
    for workload in args.workloads:
        same = [entry for entry in macros[workload] if entry["instance"] == macro["instance"]]
        if len(same) != 1:
            print(f"power record: {macro['instance']} missing from the {workload} enables")
            sys.exit(1)
        duties.append(f"{same[0]['duty'] * 100:.2f}")
    rows.append([f"``{macro['instance']}``", masters[macro["instance"]], str(macro["port"])] + duties
                + [f"{macro['mw']:.3f}"])
text += list_table("SRAM enable duty (%)",
                   ["instance", "macro", "port"] + [label(workload) for workload in args.workloads]
                   + [f"{label(args.full_load)} power (mW) [#duty]_"], rows)

# drop
rows = []
limits = {}
for level in args.levels:
    for net in NETS:
        drop = drops[level, args.full_load, net]
        limits[level] = drop["limit"]
        where = f"``{drop['node']}`` ({drop['x']:.1f}, {drop['y']:.1f})" if drop["node"] else "not found"
        rows.append([level, net, f"{drop['power']:.2f}", f"{drop['mv']:.3f}", f"{drop['pct']:.3f}", f"{drop['limit']:.1f}", where,
                     result(drop["pct"], drop["limit"])])
for net in NETS:
    total_mv = sum(drops[level, args.full_load, net]["mv"] for level in args.levels)
    total_pct = sum(drops[level, args.full_load, net]["pct"] for level in args.levels)
    total_limit = sum(limits.values())
    rows.append(["both levels", net, "", f"{total_mv:.3f}", f"{total_pct:.3f}", f"{total_limit:.1f}", "", result(total_pct, total_limit)])
text += list_table(f"Static IR drop at {scale:g} x {label(args.full_load)} power, {ir_corner}, {supply:g} V",
                   ["level", "rail", "power (mW) [#duty]_ [#liberty]_", "worst drop (mV)", f"at {scale:g} x (%)", "limit (%)",
                    "worst node (um)", "result"], rows)
text += [f"The worst drop in mV is at the power that the power check found, and the percentage is of the supply after "
         f"scaling by {scale:g}. The drops of the two levels add, so their sum is held to the two limits together."
         + "".join(f" The {level} row is that of ``{scope}``, the partition that draws most." for level, scope in scopes.items()),
         ""]

# maps
for level in args.levels:
    for net in NETS:
        picture = maps[level, net]
        caption = (f"{net} drop of {level} at {scale:g} x {label(args.full_load)} power, the worst in each {picture['bin']:g} um bin, "
                   f"on a scale of 0 to {picture['scale']:g}% of {supply:g} V. The ringed node, ``{picture['node']}`` at "
                   f"({picture['where'][0]:.1f}, {picture['where'][1]:.1f}) um, is the worst at {picture['pct']:.3f}%. "
                   "A macro or partition draws at one node, drawn as a small square, and grey bins hold no node.")
        if picture["bumps"]:
            caption += f" Squares with a white centre are the {picture['bumps']} bumps of the net."
        relative = os.path.relpath(picture["picture"], args.record.parent)
        text += [f".. figure:: {relative}", "   :width: 100%", "", textwrap.fill(caption, 100, initial_indent="   ",
                                                                          subsequent_indent="   ", break_on_hyphens=False), ""]

# estimates
mw_text = " and ".join(f"{value} mW per {name}" for name, value in macro_text.items())
text += [
    f".. [#duty] Estimate. A macro draws {mw_text} at full enable, scaled by the enable duty of the netlist run, "
    "and the drop runs load each macro with that power.",
    ".. [#liberty] Estimate. The fakeram Liberty is typical only. Its leakage and output switching are counted and its "
    "internal power is left out.",
]

temporary = args.record.with_suffix(".tmp")
temporary.write_text("\n".join(line if line.startswith((" ", ".. list-table", ".. figure")) else
                                textwrap.fill(line, 100, subsequent_indent="   " if line.startswith(".. [#") else "",
                                              break_on_hyphens=False)
                                for line in text) + "\n")
temporary.replace(args.record)
print(f"{args.record}: {len(args.workloads)} workloads, {len(maps)} maps, for {args.run}")
