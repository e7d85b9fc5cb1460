#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

# the plan of each level: port edges, the layers of its signal pins, ports
# near the middle of their edge, buses laid out in phase order, and chains
PLANS = {
    "mec_tile": {
        "edges": {"input": "south", "output": "north"},
        "pin_layers": {"M5"},
        "centred": ["clk", "rst_n"],
        "phases": {"smp_data": 4, "out_data": 4},
        "chains": ("scan_in", "scan_out", 4),
        "utilization": (0.56, 0.60),
        "placed_utilization": 0.75,
        "aspect": 2.0,
        "supply_layers": {"M1", "M2", "M5", "M6"},
        "slvt_share": 0.35,
    },
}
MAX_CHAIN = 1050
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_config(path):
    settings = {}
    for line in open(path):
        # a level that builds on another level's flow includes its settings
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n)) for x, y, n in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", text, re.M)]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        where = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "at": (int(where.group(2)) / units, int(where.group(3)) / units) if where else None,
        }
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(3)
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        pins[match.group(1)] = {
            "direction": direction.group(1).lower() if direction else None,
            "supply": "USE POWER" in body or "USE GROUND" in body,
            "layers": set(re.findall(r"LAYER (\w+)", body)),
            "at": (int(where.group(1)) / units, int(where.group(2)) / units) if where else None,
        }
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        head = body.split("+")[0]
        nets[match.group(1)] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", head),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", body)),
        }
    straps = re.findall(r"(?:ROUTED|NEW) (\w+) [1-9]\d* \+ SHAPE (?:STRIPE|FOLLOWPIN) \(", section(text, "SPECIALNETS"))
    supply_layers = set(straps)
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "supply_layers": supply_layers}


def layer_level(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def core_box(design):
    xs = [x for x, _, _ in design["rows"]]
    ys = [y for _, y, _ in design["rows"]]
    return xs, ys


def cell_area(design, sizes):
    area = 0.0
    for component in design["components"].values():
        if not component["master"].startswith(PHYSICAL):
            area += sizes[component["master"]]
    return area


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.faults.append(text)
            print(f"FAIL {text}")


def trace_chains(design, scan_in, scan_out, count, check, spare_prefix=""):
    sinks = defaultdict(list)
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") != "input":
                sinks[name].append(("PIN", pin))
            elif inst != "PIN" and pin not in ("QN", "Q", "Y", "H", "L"):
                sinks[name].append((inst, pin))
    net_of = {(inst, pin): name for name, net in design["nets"].items() for inst, pin in net["pins"]}
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    # spare flops sit on no chain by design, and only they are left out
    spares = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    scan_flops -= spares
    if spare_prefix:
        print(f"{len(spares)} spare flops ({spare_prefix}*) left out of the chain trace")

    def followers(net):
        found = []
        for inst, pin in sinks[net]:
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, "SI"))
            elif design["components"][inst]["master"].startswith("BUF") and pin == "A":
                found += followers(net_of.get((inst, "Y"), ""))
        return found

    seen = set()
    for chain in range(count):
        start = f"{scan_in}[{chain}]"
        net = net_of.get(("PIN", start))
        flops = []
        while net is not None:
            steps = [step for step in followers(net) if step[1] == "SI"]
            if len(steps) != 1:
                break
            flop = steps[0][0]
            if flop in flops:
                check.check(False, f"chain {chain} loops at {flop}")
                break
            flops.append(flop)
            net = net_of.get((flop, "QN"))
        end = [step for step in followers(net) if step[0] == "PIN"] if net else []
        check.check(len(flops) > 0, f"chain {chain} starts at {start}")
        check.check(end == [("PIN", f"{scan_out}[{chain}]")], f"chain {chain} ends at {scan_out}[{chain}]")
        check.check(len(flops) <= MAX_CHAIN, f"chain {chain} holds {len(flops)} flops, at most {MAX_CHAIN}")
        check.check(not seen & set(flops), f"chain {chain} shares flops with another chain")
        seen |= set(flops)
        print(f"chain {chain}: {len(flops)} flops")
    check.check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops on no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    check = Checker()
    config = read_config(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes = read_lef_sizes(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    plan = PLANS[config["DESIGN_NAME"]]

    # settings of the flow against the limits
    top = limits["routing"]["top_layer"]
    check.check(config.get("MAX_ROUTING_LAYER") == top, f"routing stops at {config.get('MAX_ROUTING_LAYER')}, not {top}")
    supply_pins = set().union(*(pin["layers"] for pin in placed["pins"].values() if pin["supply"]))
    check.check(supply_pins == {limits["routing"]["top_supply_layer"]}, f"supply pins on {sorted(supply_pins)}")
    check.check(placed["supply_layers"] <= plan["supply_layers"], f"grid on {sorted(placed['supply_layers'])}")
    wires = set().union(set(), *(net["layers"] for net in placed["nets"].values()))
    check.check(all(layer_level(layer) <= layer_level(top) for layer in wires), f"signal wires on {sorted(wires)}")

    # outline
    die = [float(v) for v in config["DIE_AREA"].split()]
    check.check(floorplan["die"] == die and placed["die"] == die, f"die {placed['die']} is not the configured {die}")
    width, height = die[2] - die[0], die[3] - die[1]
    check.check(abs(height / width - plan["aspect"]) < 0.005, f"die {width:.2f} x {height:.2f} um is not 1:{plan['aspect']:g}")
    core = [float(v) for v in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    xs, ys = core_box(placed)
    check.check(min(xs) >= core[0] and min(ys) >= core[1], "rows start outside the core")

    # utilization at the floorplan, scan flops in, and once placed
    utilization = cell_area(floorplan, sizes) / core_area
    low, high = plan["utilization"]
    check.check(low <= utilization <= high, f"utilization at the floorplan {utilization:.1%}, not {low:.0%} to {high:.0%}")
    placed_utilization = sum(sizes[c["master"]] for c in placed["components"].values()) / core_area
    check.check(placed_utilization <= plan["placed_utilization"], f"placed utilization {placed_utilization:.1%}")
    print(f"utilization {utilization:.1%} at the floorplan, {placed_utilization:.1%} placed")

    # threshold mix
    cells = [c["master"] for c in placed["components"].values() if not c["master"].startswith(PHYSICAL)]
    slvt = sum(master.endswith("_SL") for master in cells) / len(cells)
    check.check(slvt <= plan["slvt_share"], f"SLVT on {slvt:.1%} of the cells")
    print(f"{len(cells)} cells, {slvt:.1%} SLVT")

    # keep-out: every cell placed, and none in the margin between core and die
    outside = [name for name, c in placed["components"].items()
               if c["at"] is None or not (core[0] <= c["at"][0] < core[2] and core[1] <= c["at"][1] < core[3])]
    check.check(not outside, f"{len(outside)} cells unplaced or outside the core, such as {outside[:3]}")

    # pins by edge, layer, middle and phase order
    signal_pins = {name: pin for name, pin in placed["pins"].items() if not pin["supply"]}
    for name, pin in signal_pins.items():
        edge = plan["edges"][pin["direction"]]
        x, y = pin["at"]
        on_edge = abs(y - (die[1] if edge == "south" else die[3])) < 0.5
        check.check(on_edge, f"{name} is not on the {edge} edge")
        check.check(pin["layers"] <= plan["pin_layers"], f"{name} on {sorted(pin['layers'])}")
    middle = (die[0] + die[2]) / 2
    for name in plan["centred"]:
        x = signal_pins[name]["at"][0]
        check.check(abs(x - middle) <= 0.1 * width, f"{name} at x = {x:.2f} um, far from the middle")
    for bus, phases in plan["phases"].items():
        bits = sorted((int(re.search(r"\[(\d+)\]", n).group(1)), p["at"][0]) for n, p in signal_pins.items()
                      if n.startswith(bus + "["))
        size = len(bits) // phases
        centres = [sum(x for _, x in bits[p * size:(p + 1) * size]) / size for p in range(phases)]
        check.check(centres == sorted(centres), f"{bus} phases are not in order west to east")

    # scan chains, once stitched
    if any(pin == "SI" for net in placed["nets"].values() for _, pin in net["pins"]):
        scan_in, scan_out, count = plan["chains"]
        trace_chains(placed, scan_in, scan_out, count, check, config.get("SPARE_PREFIX", ""))

    print(f"{check.passed} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
