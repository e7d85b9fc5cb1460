import argparse
import json
import re
import sys

# the static drop of a hierarchy: the worst point of each level added per
# rail, since a tile's drop comes on top of the top's at the tile's pins
parser = argparse.ArgumentParser()
parser.add_argument("--report", action="append", required=True, help="a sign-off report.json, one for each level")
parser.add_argument("--limit", action="append", required=True, metavar="NET=PERCENT")
arguments = parser.parse_args()

limits = {}
for setting in arguments.limit:
    net, percent = setting.split("=")
    limits[net] = float(percent)

totals = {net: 0.0 for net in limits}
faults = []
for path in arguments.report:
    try:
        report = json.load(open(path))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"{path}: no drop in the report ({error})")
        continue
    found = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        number = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not match or not number:
            faults.append(f"{path}: unread item {item}")
            continue
        found[match.group(1)] = float(number.group(1))
    for net in limits:
        if net not in found:
            faults.append(f"{path}: no drop of {net}")
            continue
        totals[net] += found[net]
        print(f"{report.get('name', path)}: {net} {found[net]:.4f} %")

for net, limit in limits.items():
    verdict = "PASS" if totals[net] <= limit and not faults else "FAIL"
    print(f"{verdict} {net}: {totals[net]:.4f} % of both levels, limit {limit} %")
    if verdict == "FAIL":
        faults.append(f"{net} over its limit")
for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults else 0)
