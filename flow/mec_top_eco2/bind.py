"""Binding of the mapped patch to free spare cells of the routed design.

Each new register and each gate of the mapped patch takes the nearest free
spare of its master to the pins that it joins. A master that is needed more
often than free spares of it stand within reach of the patch's pins, or a
cell with no free spare of its master within reach, stops the run: a farther
island is never taken unseen.

The edits for the layout script, one per line:

    net NET                      new net
    disconnect INST PIN          pin off its net (a spare's input off its tie)
    connect INST PIN NET         pin onto a net
    bind CELL SPARE MASTER       record of the binding
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mec_top_eco1"))
import cones as base  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]+|\d+|[\[\]\(\)\.,;=]")
SPARE = re.compile(r"^spare_(.+)_([a-z_]+\d?)$")


def read_mapped(path):
    """instances, ports and plain assignments of the mapped patch"""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    cells = {}
    ports = {}
    assigns = {}
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            direction = None
            while token == "module" and tokens[position] != ";":
                # ports declared in the header
                if tokens[position] in ("input", "output"):
                    direction = tokens[position]
                elif direction and re.match(r"[A-Za-z_\\]", tokens[position]) and tokens[position] not in ("wire", "logic"):
                    ports[name(tokens[position])] = direction
                position += 1
            position += 1
        elif token in ("input", "output", "wire"):
            position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if token != "wire":
                        ports[name(tokens[position])] = token
                position += 1
            position += 1
        elif token == "assign":
            target = name(tokens[position + 1])
            source = tokens[position + 3]
            assigns[target] = source if source.startswith("1'b") else name(source)
            position += 5
        else:
            master = token
            instance = name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    net = tokens[position + 3]
                    pins[pin] = net if net.startswith("1'b") else name(net)
                    position += 5
                else:
                    position += 1
            position += 2
            cells[instance] = (master, pins)
    return cells, ports, assigns


def read_def(path, sizes):
    """centre of every component, in um"""
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                instance = match.group(1).replace("\\", "")
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                places[instance] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    return places


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--complements", required=True, help="routed nets that hold the complements of the patch's inputs")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed design")
    parser.add_argument("--chains", required=True, help="scan chains of the routed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=35.0, help="largest distance from a cell's pins to its spare, um")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--gate-levels", type=int, default=1,
                        help="clock tree stages above the leaf from which the clock gate takes its clock")
    parser.add_argument("--gate-copies", action="store_true",
                        help="a copy of the clock gate in each island that holds gated registers, driving them alone")
    parser.add_argument("--scan-pad", type=int, default=0,
                        help="spare buffers in the chain hop from a leaf-clocked register into the gated ones")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    directions = base.read_directions(arguments.lef)
    sizes = read_sizes(arguments.lef)
    routed = base.Netlist(arguments.routed, directions)
    places = read_def(arguments.def_file, sizes)
    cells, patch_ports, assigns = read_mapped(arguments.mapped)

    # what the patch's ports stand for
    port_net = {}
    endpoint_pins = {}
    new_pins = {}
    registers = {}
    for line in open(arguments.ports):
        words = line.split()
        if words[0] == "input" and words[2] == "net":
            port_net[words[1]] = words[3]
        elif words[0] == "input" and words[2] == "register":
            new_pins[words[1]] = ("output", words[3], words[4])
        elif words[0] == "output" and words[2] == "pin":
            endpoint_pins[words[1]] = (words[3], words[4])
        elif words[0] == "output" and words[2] == "new":
            new_pins[words[1]] = ("input", words[3], words[4])
        elif words[0] == "register":
            registers[words[1]] = dict(pin.split("=", 1) for pin in words[3:]) | {"master": words[2]}
    for line in open(arguments.complements):
        _, port, net = line.split()
        port_net[port] = net

    # free spares by kind, with the island's tie cells
    spares = defaultdict(list)
    ties = {}
    for instance, (master, pins) in routed.cells.items():
        match = SPARE.match(instance)
        if not match:
            continue
        island, kind = match.groups()
        if kind in ("tielo", "tiehi"):
            ties[(island, kind)] = instance
            continue
        outputs = routed.outputs(instance)
        if any(routed.loads.get(net) for net in outputs.values()):
            continue
        spares[master].append(instance)

    edits = []
    net_names = {}
    taken = {}
    bound = {}
    report = []

    def new_net(signal):
        if signal not in net_names:
            net_names[signal] = f"{arguments.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', signal)}"
            edits.append(f"net {net_names[signal]}")
        return net_names[signal]

    # the routed net, or new net, of each signal of the mapped patch
    def signal_net(signal):
        signal = assigns.get(signal, signal)
        if signal in port_net:
            return port_net[signal]
        if signal in new_pins and new_pins[signal][0] == "output":
            return new_net(f"{new_pins[signal][1]}_{new_pins[signal][2]}")
        if patch_ports.get(signal) == "input":
            sys.exit(f"bind: the patch's input {signal} stands for no net of the routed design")
        return new_net(signal)

    def place_of_net(net, skip=None):
        """pins of a routed net that have a place"""
        points = []
        driver = routed.drivers.get(net)
        if driver and driver[0] != skip:
            points.append(places.get(driver[0]))
        for instance, _ in routed.loads.get(net, [])[:20]:
            if instance != skip:
                points.append(places.get(instance))
        return [point for point in points if point is not None]

    # a place for every new cell: the mean of the routed pins on its nets,
    # then of its neighbours' places, over a few passes
    signal_cells = defaultdict(list)
    for instance, (master, pins) in cells.items():
        for pin, signal in pins.items():
            signal_cells[assigns.get(signal, signal)].append(instance)
    register_signals = defaultdict(list)
    for signal, (direction, register, pin) in new_pins.items():
        register_signals[register].append(signal)
        signal_cells[signal].append(register)
    for signal, (instance, pin) in endpoint_pins.items():
        signal_cells[assigns.get(signal, signal)].append(("endpoint", instance))

    def fixed_points(signal):
        signal = assigns.get(signal, signal)
        points = []
        if signal in port_net:
            points.extend(place_of_net(port_net[signal]))
        for user in signal_cells.get(signal, []):
            if isinstance(user, tuple):
                points.append(places.get(user[1]))
        return points

    targets = {}
    members = list(cells) + list(registers)
    for _ in range(8):
        for member in members:
            if member in cells:
                signals = list(cells[member][1].values())
            else:
                signals = register_signals[member]
            points = []
            for signal in signals:
                points.extend(fixed_points(signal))
                for user in signal_cells.get(assigns.get(signal, signal), []):
                    if user != member and not isinstance(user, tuple) and user in targets:
                        points.append(targets[user])
            point = centroid(points)
            if point is not None:
                targets[member] = point
    missing = [member for member in members if member not in targets]
    if missing:
        sys.exit(f"bind: no place for {', '.join(missing)}")

    def spare_master(master):
        if master.startswith("DFFHQN"):
            return "SDFHx1_ASAP7_75t_L"
        return master

    # A spare stands in reach of the patch when it lies within the reach of a
    # routed cell that the patch joins, or of a new cell's own place (the mean
    # of the pins that it joins); centre to centre, Manhattan. Each cell then
    # takes the nearest free spare of its master in that region.
    anchor_points = []
    for member in members:
        signals = list(cells[member][1].values()) if member in cells else register_signals[member]
        anchor_points += [point for signal in signals for point in fixed_points(signal) if point is not None]
        anchor_points.append(targets[member])
    region = {spare for master_spares in spares.values() for spare in master_spares
              if any(distance(places[spare], point) <= arguments.reach for point in anchor_points)}

    def in_reach(spare, member):
        return spare in region

    needed = defaultdict(list)
    for member in members:
        master = cells[member][0] if member in cells else registers[member]["master"]
        if master.startswith("TIE"):
            continue
        needed[spare_master(master)].append(member)
    short = []
    for master, users in sorted(needed.items()):
        pool = {spare for spare in spares.get(master, []) if spare in region}
        report.append(f"master {master}: needed {len(users)}, free in reach {len(pool)}")
        if len(users) > len(pool):
            short.append(f"{master} needed {len(users)} times, {len(pool)} free in reach")
    if short:
        open(os.path.join(arguments.folder, "bind.txt"), "w").write("\n".join(report + short) + "\n")
        sys.exit("bind: " + "; ".join(short))

    # The cells are bound by the cones of the patch's outputs in the order of
    # their timing: the steppers' saturation, the flags' clock gate enable,
    # the flags and the read register; each register ahead of its cone, and in
    # a cone the cells nearest its inputs first. A bound cell's place becomes
    # its spare's, which pulls the cells still to come towards it.
    driver_of = {}
    for member, (master, pins) in cells.items():
        for pin, signal in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver_of[signal] = member

    def cone_cells(signal, found):
        signal = assigns.get(signal, signal)
        member = driver_of.get(signal)
        if member is None or member in found:
            return found
        for pin, source in cells[member][1].items():
            if directions[cells[member][0]].get(pin) != "OUTPUT":
                cone_cells(source, found)
        found.append(member)
        return found

    def output_rank(signal):
        kind = new_pins.get(signal) or endpoint_pins.get(signal)
        name = " ".join(kind) if kind else signal
        for rank, word in enumerate(("step_saturated", "saturation_gate", "saturated", "read_hold")):
            if word in name:
                return rank
        return 4

    order = []
    cone_of = {}
    for signal in sorted((signal for signal, kind in patch_ports.items() if kind == "output"),
                         key=lambda signal: (output_rank(signal), signal)):
        owner = new_pins.get(signal)
        gated_owner = owner and registers.get(owner[1], {}).get("CLK", "").endswith("|GCLK") and not arguments.gate_copies
        if gated_owner and owner[1] not in order:
            order.append(owner[1])
            cone_of[owner[1]] = owner[1]
        for member in cone_cells(signal, []):
            if member not in order and not cells[member][0].startswith("TIE"):
                order.append(member)
                cone_of[member] = signal
        if owner and owner[1] not in order:
            order.append(owner[1])
            cone_of[owner[1]] = signal
    for member in sorted(registers):
        if member not in order:
            order.append(member)
            cone_of[member] = member
    cone_islands = defaultdict(set)
    # a cell that leaves its cone's islands pays this much more wire, um
    island_penalty = 8.0

    def retarget():
        for _ in range(4):
            for member in members:
                if member in bound:
                    continue
                signals = list(cells[member][1].values()) if member in cells else register_signals[member]
                points = []
                for signal in signals:
                    points.extend(fixed_points(signal))
                    for user in signal_cells.get(assigns.get(signal, signal), []):
                        if user != member and not isinstance(user, tuple) and user in targets:
                            points.append(targets[user])
                point = centroid(points)
                if point is not None:
                    targets[member] = point

    def island_of(spare):
        return SPARE.match(spare).group(1)

    def cone_inputs_place(register):
        """the mean place of the routed nets that a new register's cones read"""
        points = []
        for signal, (direction, owner, pin) in new_pins.items():
            if owner != register or direction != "input":
                continue
            for member in cone_cells(signal, []):
                for source in cells[member][1].values():
                    source = assigns.get(source, source)
                    if source in port_net:
                        points.extend(place_of_net(port_net[source]))
        return centroid(points)

    unit_island = {}
    spares_of_island = defaultdict(list)
    for master_spares in spares.values():
        for spare in master_spares:
            spares_of_island[island_of(spare)].append(spare)

    def master_of(member):
        return spare_master(cells[member][0] if member in cells else registers[member]["master"])

    for member in order:
        master = cells[member][0] if member in cells else registers[member]["master"]
        master = spare_master(master)
        # a register stands beside the cell that drives its data, or beside
        # its clock gate
        if member in registers:
            drivers = [bound[driver_of[assigns.get(signal, signal)]] for signal, (direction, owner, pin) in new_pins.items()
                       if owner == member and direction == "input" and pin == "D"
                       and driver_of.get(assigns.get(signal, signal)) in bound]
            clock_source = registers[member].get("CLK", "").split("|")
            gate_spare = bound.get(clock_source[1]) if len(clock_source) == 3 and clock_source[0] == "register" else None
            if gate_spare and not arguments.gate_copies:
                # beside the clock gate, whose weak output must not reach far
                targets[member] = places[gate_spare]
            elif drivers:
                targets[member] = places[drivers[0]]
            elif cone_inputs_place(member) is not None:
                targets[member] = cone_inputs_place(member)
        free = [spare for spare in spares.get(master, []) if spare not in taken and in_reach(spare, member)]
        if not free:
            sys.exit(f"bind: no free {master} in reach of {member}")

        # The gates of a small cone go into one island whose free spares can
        # take them all, the island nearest to the cone's place.
        signal = cone_of[member]
        if member in cells and signal not in unit_island:
            unit = [other for other in order if other in cells and cone_of[other] == signal and other not in bound]
            wanted = defaultdict(int)
            for other in unit:
                wanted[master_of(other)] += 1
            unit_island[signal] = None
            if 2 <= len(unit) <= 8:
                counts = defaultdict(lambda: defaultdict(int))
                for spare_master_name, master_spares in spares.items():
                    for spare in master_spares:
                        if spare not in taken and spare in region:
                            counts[island_of(spare)][spare_master_name] += 1
                fitting = [island for island, have in counts.items()
                           if all(have[name] >= count for name, count in wanted.items())]
                place = centroid([targets[other] for other in unit])
                owner = new_pins.get(signal)
                if owner and owner[1] in bound:
                    # beside the register that the cone feeds
                    place = places[bound[owner[1]]]
                if fitting:
                    island_places = {island: centroid([places[spare] for spare in spares_of_island[island]]) for island in fitting}
                    unit_island[signal] = min(fitting, key=lambda island: (distance(island_places[island], place), island))
        if member in cells and unit_island.get(signal):
            free = [spare for spare in free if island_of(spare) == unit_island[signal]] or free
        home = cone_islands[cone_of[member]]
        spare = min(free, key=lambda spare: (distance(places[spare], targets[member])
                                             + (0.0 if island_of(spare) in home or not home else island_penalty), spare))
        home.add(island_of(spare))
        gap = distance(places[spare], targets[member])
        taken[spare] = member
        bound[member] = spare
        targets[member] = places[spare]
        retarget()
        edits.append(f"bind {member} {spare} {master}")
        report.append(f"bound {member} {master} to {spare} at {gap:.1f} um from its place")

    def tie_net(spare, value):
        kind = "tiehi" if value == "1" else "tielo"
        tie = ties[(island_of(spare), kind)]
        pin = "H" if value == "1" else "L"
        net = routed.pins(tie).get(pin)
        if net is None:
            net = new_net(f"{tie}_{pin}")
            edits.append(f"connect {tie} {pin} {net}")
            routed.pins(tie)[pin] = net
        return net

    # gates: every pin onto its net, the spare's inputs off the tie
    for member, (master, pins) in sorted(cells.items()):
        if master.startswith("TIE"):
            continue
        spare = bound[member]
        for pin, signal in sorted(pins.items()):
            signal = assigns.get(signal, signal)
            if directions[master].get(pin) != "OUTPUT":
                edits.append(f"disconnect {spare} {pin}")
            if signal.startswith("1'b"):
                edits.append(f"connect {spare} {pin} {tie_net(spare, signal[-1])}")
            else:
                edits.append(f"connect {spare} {pin} {signal_net(signal)}")

    # tie cells of the mapped patch become the island's ties
    for member, (master, pins) in cells.items():
        if not master.startswith("TIE"):
            continue
        value = "1" if "HI" in master else "0"
        for pin, signal in pins.items():
            for user in signal_cells.get(signal, []):
                if user in bound:
                    for user_pin, user_signal in cells[user][1].items():
                        if user_signal == signal:
                            edits.append(f"disconnect {bound[user]} {user_pin}")
                            edits.append(f"connect {bound[user]} {user_pin} {tie_net(bound[user], value)}")

    # changed register inputs take the patch's nets
    for signal, (instance, pin) in sorted(endpoint_pins.items()):
        source = assigns.get(signal, signal)
        edits.append(f"disconnect {instance} {pin}")
        if source.startswith("1'b"):
            sys.exit(f"bind: {instance}/{pin} would be constant")
        edits.append(f"connect {instance} {pin} {signal_net(source)}")

    # clock leaves and scan enable nets by the nearest registers of the
    # routed design whose clock pin is on a leaf of the clock
    def clock_root(net):
        seen = 0
        while net not in routed.ports and seen < 64:
            driver = routed.drivers.get(net)
            if driver is None:
                return None
            pins = routed.pins(driver[0])
            if "A" not in pins:
                return None
            net = pins["A"]
            seen += 1
        return net

    leaf_flops = []
    roots = {}
    for instance, (master, pins) in routed.cells.items():
        if not master.startswith("SDFH") or instance.startswith("spare_") or instance not in places:
            continue
        net = pins.get("CLK")
        driver = routed.drivers.get(net)
        if driver is None or not re.match(r"^(BUF|INV|CKINV)", routed.master(driver[0])):
            continue
        if net not in roots:
            roots[net] = clock_root(net)
        if roots[net] == arguments.clock:
            leaf_flops.append(instance)

    def nearest_flop(point):
        return min(leaf_flops, key=lambda flop: (distance(places[flop], point), flop))

    gate = next((register for register, pins in registers.items() if pins["master"].startswith("ICG")), None)
    gated = [register for register, pins in registers.items() if pins["CLK"] == f"register|{gate}|GCLK"]
    flops = [register for register in registers if register != gate]

    def downstream_leaf(register):
        """the leaf of most routed registers that the cone's routed inputs reach"""
        signals = [signal for signal, (direction, owner, pin) in new_pins.items()
                   if owner == register and direction == "input"]
        nets = set()
        for signal in signals:
            for member in cone_cells(signal, []):
                for source in cells[member][1].values():
                    source = assigns.get(source, source)
                    if source in port_net:
                        nets.add(port_net[source])
        counts = defaultdict(int)
        frontier = list(nets)
        seen = set(frontier)
        for _ in range(8):
            following = []
            for net in frontier:
                for instance, pin in routed.loads.get(net, []):
                    if instance in leaf_flops_set:
                        counts[routed.pins(instance)["CLK"]] += 1
                    elif not base.is_boundary(routed, instance):
                        for out in routed.outputs(instance).values():
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
            frontier = following
        if not counts:
            return None
        return max(sorted(counts), key=lambda net: counts[net])

    leaf_flops_set = set(leaf_flops)
    for register in flops:
        spare = bound[register]
        if register in gated:
            continue
        net = downstream_leaf(register)
        source = "the registers that its cone's inputs reach"
        if net is None:
            source = nearest_flop(places[spare])
            net = routed.pins(source)["CLK"]
        edits.append(f"disconnect {spare} CLK")
        edits.append(f"connect {spare} CLK {net}")
        report.append(f"clock {spare} ({register}) from leaf {net}, as {source}")
    override = {}
    if gate:
        # The gate's copies, one in each island that holds gated registers and
        # each driving that island's registers alone, since a spare clock gate
        # is a small cell; the bound gate serves the island nearest to it.
        groups = defaultdict(list)
        for register in gated:
            groups[island_of(bound[register])].append(register) if arguments.gate_copies else groups["all"].append(register)
        gates = {}
        spare = bound[gate]
        first = min(groups, key=lambda island: (distance(places[spare], centroid([places[bound[r]] for r in groups[island]])), island))
        gates[first] = spare
        for island in sorted(groups):
            if island in gates:
                continue
            middle = centroid([places[bound[register]] for register in groups[island]])
            free = [cell for cell in spares.get(registers[gate]["master"], []) if cell not in taken and cell in region]
            if not free:
                sys.exit("bind: no free clock gate in reach for a copy")
            copy = min(free, key=lambda cell: (distance(places[cell], middle), cell))
            taken[copy] = f"{gate}_copy_{len(gates)}"
            edits.append(f"bind {gate}_copy_{len(gates)} {copy} {registers[gate]['master']}")
            gates[island] = copy
        # the enable reaches the copies through a spare buffer, since the
        # gate that forms it is a small cell
        enable_signal = next(signal for signal, (direction, owner, pin) in new_pins.items() if owner == gate and pin == "ENA")
        enable_net = signal_net(enable_signal)
        if len(gates) > 1:
            driver = driver_of.get(assigns.get(enable_signal, enable_signal))
            middle = places[bound[driver]] if driver in bound else centroid([places[cell] for cell in gates.values()])
            free = [buffer for buffer in spares.get("BUFx4_ASAP7_75t_L", []) if buffer not in taken and buffer in region]
            if not free:
                sys.exit("bind: no free BUFx4 in reach for the clock gates' enable")
            buffer = min(free, key=lambda buffer: (distance(places[buffer], middle), buffer))
            taken[buffer] = "enable_buffer"
            edits.append(f"bind enable_buffer {buffer} BUFx4_ASAP7_75t_L")
            edits.append(f"disconnect {buffer} A")
            edits.append(f"connect {buffer} A {enable_net}")
            enable_net = new_net(f"{gate}_ENA_buffered")
            edits.append(f"connect {buffer} Y {enable_net}")
            override[(gate, "ENA")] = enable_net
            report.append(f"clock gate enable buffer on {buffer} for {len(gates)} gates")

        for island, cell in sorted(gates.items()):
            source = nearest_flop(places[cell])
            trunk = routed.pins(source)["CLK"]
            chain = []
            for _ in range(arguments.gate_levels):
                buffer = routed.drivers[trunk][0]
                trunk = routed.pins(buffer)["A"]
                chain.append(buffer)
            edits.append(f"disconnect {cell} CLK")
            edits.append(f"connect {cell} CLK {trunk}")
            edits.append(f"disconnect {cell} SE")
            edits.append(f"connect {cell} SE {routed.pins(source)['SE']}")
            if cell != spare:
                edits.append(f"disconnect {cell} ENA")
                edits.append(f"connect {cell} ENA {enable_net}")
            gated_clock = new_net(f"{gate}_GCLK_{island}")
            edits.append(f"connect {cell} GCLK {gated_clock}")
            for register in groups[island]:
                edits.append(f"disconnect {bound[register]} CLK")
                edits.append(f"connect {bound[register]} CLK {gated_clock}")
            report.append(f"clock gate {cell} ({gate}) from {trunk}, the input of {' and '.join(chain)} above the leaf of "
                          f"{source}, for {len(groups[island])} registers")

    # new registers' outputs, scan enables and data inputs
    for signal, (direction, register, pin) in sorted(new_pins.items()):
        spare = bound[register]
        if direction == "output":
            edits.append(f"connect {spare} {pin} {signal_net(signal)}")
        else:
            source = assigns.get(signal, signal)
            edits.append(f"disconnect {spare} {pin}")
            if source.startswith("1'b"):
                edits.append(f"connect {spare} {pin} {tie_net(spare, source[-1])}")
            else:
                edits.append(f"connect {spare} {pin} {override.get((register, pin)) or signal_net(source)}")
    for register in flops:
        spare = bound[register]
        source = nearest_flop(places[spare])
        edits.append(f"disconnect {spare} SE")
        edits.append(f"connect {spare} SE {routed.pins(source)['SE']}")

    # The new flops join the chain hop nearest to them, so the number of
    # chains and their ends stay. A flop's QN that drives no logic gets a net
    # of its own for the chain.
    chains = [line.rstrip("\n") for line in open(arguments.chains)]
    members_of = {}
    chain_of = {}
    current = None
    for index, line in enumerate(chains):
        if line.startswith("chain "):
            current = index
        elif line.strip():
            name = line.strip().replace("\\", "")
            chain_of[name] = current
            members_of[name] = index
    middle = centroid([places[bound[register]] for register in flops])
    target = min((flop for flop in leaf_flops if flop in chain_of and routed.pins(flop).get("SI") in routed.drivers
                  and routed.drivers[routed.pins(flop)["SI"]][0] in chain_of),
                 key=lambda flop: (distance(places[flop], middle), flop))
    hop = routed.pins(target)["SI"]
    # the registers on clock leaves first, then those behind the gate, so
    # that only one hop of the chain passes from a leaf to the gated clock
    order = []
    here = places.get(routed.drivers[hop][0], places[target])
    for group in ([register for register in flops if register not in gated], [register for register in flops if register in gated]):
        left = [bound[register] for register in group]
        while left:
            following = min(left, key=lambda spare: (distance(places[spare], here), spare))
            order.append(following)
            left.remove(following)
            here = places[following]
    net = hop
    first_gated = next((spare for spare in order if taken[spare] in gated), None)
    for spare in order:
        # the hop into the gated clock is padded with spare buffers
        if spare == first_gated and order.index(spare) > 0:
            for index in range(arguments.scan_pad):
                free = [buffer for buffer in spares.get("BUFx4_ASAP7_75t_L", []) if buffer not in taken and buffer in region]
                if not free:
                    sys.exit("bind: no free BUFx4 in reach for the scan hop")
                buffer = min(free, key=lambda buffer: (distance(places[buffer], places[spare]), buffer))
                taken[buffer] = f"scan_pad_{index}"
                padded = new_net(f"scan_pad_{index}")
                edits.append(f"bind scan_pad_{index} {buffer} BUFx4_ASAP7_75t_L")
                edits.append(f"disconnect {buffer} A")
                edits.append(f"connect {buffer} A {net}")
                edits.append(f"connect {buffer} Y {padded}")
                report.append(f"scan hop pad {index} on {buffer}")
                net = padded
        edits.append(f"disconnect {spare} SI")
        edits.append(f"connect {spare} SI {net}")
        register = taken[spare]
        qn = f"{register}_QN"
        net = net_names.get(qn) or new_net(qn)
        if qn not in [f"{new_pins[signal][1]}_{new_pins[signal][2]}" for signal in new_pins
                      if new_pins[signal][0] == "output"]:
            edits.append(f"connect {spare} QN {net}")
    edits.append(f"disconnect {target} SI")
    edits.append(f"connect {target} SI {net}")
    report.append(f"scan: {len(order)} flops before {target}, after the driver of {hop}")

    # the chains as the stitching report gives them, with the new flops
    head = chain_of[target]
    match = re.match(r"^chain (\S+) (\S+) (\d+) flops (\S+)$", chains[head])
    chains[head] = f"chain {match.group(1)} {match.group(2)} {int(match.group(3)) + len(order)} flops {match.group(4)}"
    index = members_of[target]
    indent = re.match(r"^(\s*)", chains[index]).group(1)
    chains[index:index] = [indent + spare for spare in order]
    with open(os.path.join(arguments.folder, "scan_chains.txt"), "w") as output:
        output.write("\n".join(chains) + "\n")

    with open(os.path.join(arguments.folder, "edits.txt"), "w") as output:
        output.write("\n".join(edits) + "\n")
    report.insert(0, f"cells bound {len(bound)} ({len(flops)} flops, {1 if gate else 0} clock gate, "
                     f"{len(bound) - len(flops) - (1 if gate else 0)} gates)")
    with open(os.path.join(arguments.folder, "bind.txt"), "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report[:12]))


if __name__ == "__main__":
    sys.exit(main())
