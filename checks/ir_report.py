#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--workloads", nargs="+", required=True)
parser.add_argument("--level", action="append", required=True, help="NAME:LIMIT_PCT")
parser.add_argument("--supply", type=float, required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--bump-pitch", type=float, default=50.0)
parser.add_argument("--min-annotated", type=float, default=0.95)
parser.add_argument("--tolerance", type=float, default=0.03)
args = parser.parse_args()

failures = []
rows = []


# bump rows of one net, and gaps in a row wider than the pitch
def bumps(path):
    points = [tuple(float(value) for value in line.split(",")[:2]) for line in path.read_text().split()]
    by_row = {}
    for x, y in points:
        by_row.setdefault(round(y, 1), []).append(x)
    gaps = [(y, a, b) for y, xs in by_row.items() for a, b in zip(sorted(xs), sorted(xs)[1:])
            if b - a > args.bump_pitch * 1.02]
    return points, len(by_row), gaps


# liberty power of one level's instances in the power check, which the drop run must repeat
def expected_power(level, workload):
    folder = args.out / workload
    # the groups in full precision, since the report's total keeps three digits
    groups = [line.split("\t") for line in (folder / "groups.tsv").read_text().splitlines()[1:]]
    total = sum(float(row[4]) for row in groups)
    table = [line.split("\t") for line in (folder / "instances.tsv").read_text().splitlines()[1:]]
    partitions = {row[0]: float(row[5]) for row in table if row[1] == "pifo_partition"}
    inside = {name: sum(float(row[5]) for row in table if row[0].startswith(name + "/")) for name in partitions}
    if level == "pifo_top":
        return total - sum(partitions.values()) - sum(inside.values())
    busiest = (folder / "ir_pifo_partition.scope").read_text().strip().rstrip("/")
    return partitions[busiest] + inside[busiest]


for level, limit in (item.split(":") for item in args.level):
    limit = float(limit)
    for workload in args.workloads:
        folder = args.out / "ir" / level / workload
        try:
            log = (folder / "ir.log").read_text()
        except OSError:
            failures.append(f"{level} {workload}: no IR run")
            continue
        # a grid with no pins and no bump file falls back to sources of the tool's own choosing
        if re.search(r"PSM-007[123]", log):
            failures.append(f"{level} {workload}: fed from generated sources, not from its pins or bumps")
        annotated = re.search(r"^ir: (\d+) of (\d+) pins annotated", log, re.M)
        if not annotated or int(annotated.group(1)) < args.min_annotated * int(annotated.group(2)):
            failures.append(f"{level} {workload}: pin activity missing")
        power = re.search(r"Total power\s*:\s*(\S+) W", log)
        liberty = re.search(r"^Total\s+[-+.\de]+\s+[-+.\de]+\s+[-+.\de]+\s+([-+.\de]+)\s", log, re.M)
        try:
            expected = expected_power(level, workload)
        except (OSError, AttributeError, KeyError, IndexError, ValueError) as error:
            failures.append(f"{level} {workload}: no power check figures ({error})")
            continue
        if not liberty or abs(float(liberty.group(1)) - expected) > args.tolerance * max(expected, 1e-9):
            failures.append(f"{level} {workload}: the drop run's cell power {liberty.group(1) if liberty else 'none'} W "
                            f"differs from the power check's {expected:.4g} W")
        for net in ("VDD", "VSS"):
            section = log.split(f"ir: net {net}", 1)
            drop = re.search(r"Net\s*:\s*" + net + r"\b.*?Worstcase IR drop:\s*(\S+) V", section[1], re.S) if len(section) > 1 else None
            if not drop:
                failures.append(f"{level} {workload} {net}: no drop reported")
                continue
            volts = float(drop.group(1))
            percent = volts / args.supply * args.scale * 100.0
            where = ""
            voltages = folder / f"{net}.voltage.csv"
            if voltages.exists():
                worst = None
                for line in voltages.read_text().splitlines()[1:]:
                    fields = line.split(",")
                    value = abs(float(fields[5]) - (args.supply if net == "VDD" else 0.0))
                    if worst is None or value > worst[0]:
                        worst = (value, fields[0].replace("\\", ""), fields[3], fields[4])
                if worst:
                    where = f"{worst[1]} ({worst[2]}, {worst[3]})"
            feed = ""
            sources = folder / f"{net}.vsrc"
            if sources.exists():
                points, count, gaps = bumps(sources)
                feed = f"{len(points)} bumps in {count} rows"
                if count < 2 or gaps:
                    failures.append(f"{level} {workload} {net}: bumps missing, {count} rows, gaps at {gaps[:3]}")
            rows.append((level, workload, net, float(power.group(1)) * 1e3 if power else float("nan"), volts * 1e3, percent, limit, where, feed))
            if percent > limit:
                failures.append(f"{level} {workload} {net}: {percent:.2f}% at {args.scale} x power, limit {limit}%")

lines = [f"Static IR drop at SS, {args.supply} V, scaled by {args.scale}", ""]
lines.append(f"{'level':<15} {'workload':<9} {'net':<4} {'power mW':>9} {'drop mV':>8} {'scaled %':>9} {'limit %':>8}  worst instance")
for level, workload, net, power, drop, percent, limit, where, feed in rows:
    lines.append(f"{level:<15} {workload:<9} {net:<4} {power:9.2f} {drop:8.3f} {percent:9.3f} {limit:8.2f}  {where} {feed}")
report = "\n".join(lines)
verdict = "CHECK ir PASS" if not failures else f"CHECK ir FAIL {failures[0]}"
(args.out / "ir_report.txt").write_text(report + "\n" + "".join(f"{reason}\n" for reason in failures) + verdict + "\n")
print(report)
for reason in failures:
    print(reason)
print(verdict)
sys.exit(1 if failures else 0)
