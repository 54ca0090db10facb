import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("configuration")
parser.add_argument("mode")
parser.add_argument("out")
arguments = parser.parse_args()

with open(arguments.configuration, "rb") as file:
    modes = {mode["name"]: mode for mode in tomllib.load(file).get("mode", [])}
if arguments.mode not in modes:
    sys.exit(f"{arguments.configuration}: no mode {arguments.mode}")
mode = modes[arguments.mode]

# a copy cannot carry the variables that sign-off sets before reading the files
if mode.get("vars"):
    sys.exit(f"{arguments.configuration}: mode {arguments.mode} sets variables {sorted(mode['vars'])}")

with open(arguments.out, "w") as out:
    for path in mode["sdc"]:
        with open(path) as source:
            out.write(source.read())
