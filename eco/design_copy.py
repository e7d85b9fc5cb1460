import argparse
import json
import sys

# the design description of a patched copy: the RTL, the bench, its data and
# the model each from the folder given for it (the project's root if none)
parser = argparse.ArgumentParser()
parser.add_argument("description")
parser.add_argument("--rtl", default="")
parser.add_argument("--bench", default="")
parser.add_argument("--data", default="")
parser.add_argument("--model", default="")
parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS")
parser.add_argument("--plusargs", default="")
parser.add_argument("--flow", default="")
parser.add_argument("--sdc", default="")
arguments = parser.parse_args()
description = json.load(open(arguments.description))


def moved(folder, path):
    return f"{folder.rstrip('/')}/{path}" if folder else path


def bench_file(path):
    return moved(arguments.bench, path) if path.startswith("tb/") else moved(arguments.rtl, path)


description["files"] = [moved(arguments.rtl, path) for path in description["files"]]
description["bench"]["files"] = [bench_file(path) for path in description["bench"]["files"]]
description["bench"]["data"] = [moved(arguments.data, path) for path in description["bench"]["data"]]
description["model"] = moved(arguments.model, description["model"])

# a speed grade: its clock periods, the same on every bench run, and its flow
for setting in arguments.period:
    port, period = setting.split("=")
    clocks = [clock for clock in description["clocks"] if clock["port"] == port]
    if not clocks:
        sys.exit(f"no clock {port} in {arguments.description}")
    for clock in clocks:
        clock["period_ns"] = float(period)
        clock["target_ns"] = float(period)
if arguments.plusargs:
    description["bench"]["plusargs"] = [f"{run} {arguments.plusargs}" for run in description["bench"]["plusargs"]]
if arguments.flow:
    description["flow"]["config"] = arguments.flow
if arguments.sdc:
    description["flow"]["sdc"] = [arguments.sdc]
json.dump(description, sys.stdout, indent=2)
print()
