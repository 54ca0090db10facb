import argparse
import bisect
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--clock", required=True)
parser.add_argument("--inputs", nargs="+", required=True)
parser.add_argument("--outputs", nargs="+", required=True)
parser.add_argument("--load", type=float, required=True)
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("corners", nargs="+", help="CORNER=MODEL.lib,FLAT.log")
arguments = parser.parse_args()


def liberty_groups(text):
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(("[^;]*)\)\s*;|\}', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2][token.group(5)] = token.group(6)
        else:
            stack.pop()
    return root


def numbers(value):
    return [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", value)]


def interpolate(axis, values, point):
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def model_figures(path):
    figures = {}
    pins = {}
    stack = [liberty_groups(pathlib.Path(path).read_text())]
    while stack:
        group = stack.pop()
        if group[0] == "pin":
            pins[group[1]] = group
        stack.extend(group[3])
    for port in arguments.inputs + arguments.outputs:
        if port not in pins:
            continue
        for timing in pins[port][3]:
            if timing[0] != "timing" or timing[2].get("related_pin") != arguments.clock:
                continue
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}.get(timing[2].get("timing_type"))
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if kind is None or edge is None:
                    continue
                values = numbers(table[2]["values"])
                if "index_1" in table[2]:
                    value = interpolate(numbers(table[2]["index_1"]), values, arguments.load)
                else:
                    value = values[0]
                figures[(port, kind, edge)] = value
    return figures


def flat_figures(path):
    figures = {}
    text = pathlib.Path(path).read_text(errors="replace") if pathlib.Path(path).exists() else ""
    for port, kind, edge, value in re.findall(r"^flat (\S+) (\S+) (rise|fall) (-?[0-9.]+)$", text, re.M):
        figures[(port, kind, edge)] = float(value)
    annotation = re.search(r"^unannotated drivers with loads (\d+)$", text, re.M)
    if not annotation or int(annotation.group(1)):
        figures["annotation"] = f"{annotation.group(1) if annotation else 'an unknown number of'} drivers without parasitics"
    return figures


expected = [(port, kind, edge) for port in arguments.inputs for kind in ("setup", "hold") for edge in ("rise", "fall")]
expected += [(port, "clock_to_output", edge) for port in arguments.outputs for edge in ("rise", "fall")]

rows = []
failures = []
for entry in arguments.corners:
    corner, paths = entry.split("=", 1)
    model_path, flat_path = paths.split(",")
    if not pathlib.Path(model_path).exists():
        failures.append(f"{corner}: no model {model_path}")
        continue
    model = model_figures(model_path)
    flat = flat_figures(flat_path)
    if "annotation" in flat:
        failures.append(f"{corner}: flat timing has {flat['annotation']}")
    for key in expected:
        port, kind, edge = key
        if key not in model or key not in flat:
            where = "model" if key not in model else "flat timing"
            failures.append(f"{corner} {port} {kind} {edge}: no figure in the {where}")
            continue
        difference = model[key] - flat[key]
        verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
        rows.append(f"{corner:6} {port:16} {kind:16} {edge:5} {model[key]:9.1f} {flat[key]:9.1f} {difference:7.2f}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{corner} {port} {kind} {edge}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps")

lines = [f"{'corner':6} {'port':16} {'figure':16} {'edge':5} {'model':>9} {'flat':>9} {'diff':>7}"]
lines += rows
lines += [f"FAIL {failure}" for failure in failures]
lines.append(f"CHECK views-check {'FAIL' if failures else 'PASS'} (tolerance {arguments.tolerance:g} ps, load {arguments.load:g} fF)")
pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
