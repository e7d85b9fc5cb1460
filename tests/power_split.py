#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

# the split of one level's power from sign-off's instance table, with the
# clock-pin part of each register from tests/power_split.tcl; each logic
# gate counts with the unit whose registers most of its fan-out reaches
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|sram_clock_|late_leaf|clock_)")
BUFFERS = re.compile(r"^(rebuffer|split|input|output|wire|max_|place|scan_out_buffer)")


def unit_of(name, depth):
    parts = re.split(r"\.", name.split("$")[0])
    if len(parts) == 1:
        return "top-level registers"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:depth]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--clock", required=True, help="register clock-pin power from tests/power_split.tcl")
    parser.add_argument("--netlist", required=True, help="sign-off's layout/final.v")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows:
        print(f"FAIL {args.instances} holds no instance")
        return 1
    clock = {row["instance"]: float(row["clock_w"]) for row in csv.DictReader(open(args.clock), delimiter="\t")}

    # fan-out of every gate
    text = open(args.netlist).read()
    cells = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net:
                (outputs[name] if pin in OUTPUTS else loads[net]).append(net if pin in OUTPUTS else name)
    reached = {}

    # the logic between registers has no loop, so each gate is walked once
    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = collections.Counter()
        found = collections.Counter()
        for net in outputs.get(name, []):
            for load in loads.get(net, []):
                master = cells.get(load, "")
                if REGISTER.match(master) or master.startswith("ICG"):
                    found[unit_of(load, args.depth)] += 1
                elif master.startswith("fakeregfile"):
                    found["SRAM inputs"] += 1
                elif master.startswith("mec_tile"):
                    found["tile inputs"] += 1
                else:
                    found.update(reach(load))
        reached[name] = found
        return found

    sys.setrecursionlimit(100000)
    groups = collections.defaultdict(lambda: [0, 0.0])
    leakage = collections.Counter()
    total = 0.0
    for row in rows:
        name, master = row["instance"], row["cell"]
        power = float(row["total_w"])
        total += power
        vt = re.search(r"_75t_(\w+)$", master)
        leakage[vt.group(1) if vt else "macro"] += float(row["leakage_w"])
        if master.startswith(("FILL", "DECAP", "TAP")):
            continue
        if name.startswith("spare_"):
            key = "spare cells"
        elif REGISTER.match(master):
            part = clock.get(name)
            if part is None:
                print(f"FAIL no clock-pin power for register {name}")
                return 1
            groups["register clock pins"][0] += 1
            groups["register clock pins"][1] += part
            key = f"register data, {unit_of(name, args.depth)}"
            power -= part
        elif master.startswith("ICG"):
            key = "clock gates"
        elif CLOCK_TREE.match(name):
            key = "clock tree"
        elif name.startswith("hold"):
            key = "hold buffers"
        elif BUFFERS.match(name):
            key = "repair and port buffers"
        elif master.startswith("fakeregfile"):
            key = f"SRAM {name}"
        else:
            units = reach(name)
            key = f"logic, {units.most_common(1)[0][0] if units else 'ports or not traced'}"
        groups[key][0] += 1
        groups[key][1] += power

    print(f"power split of {args.label}: {total * 1e3:.3f} mW in the instance table")
    print(f"{'group':58s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for key, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{key:58s} {count:7d} {power * 1e3:8.3f} {100 * power / total:5.1f}%")
    print("leakage by Vt: " + ", ".join(f"{vt} {value * 1e3:.4f} mW" for vt, value in sorted(leakage.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
