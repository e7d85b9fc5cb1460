"""Functional patch of a routed netlist from the netlist of the patched RTL.

Registers, macros, ports and constants are the leaves. Every net of the
patched netlist and of the routed design is written into one combinational
network over those leaves, and the logic optimizer merges the nets that are
equal (proved by SAT, not sampled). A register input, macro input or output
port whose function differs from the routed design's is an endpoint of the
patch. Its cone is built in the routed design from the patched netlist's
cells, except where a net of the routed design already has the function,
which is then reused. Registers keep their names, so they pair across the
netlists. The old cones' cells that no longer drive anything are swept.

The edits for the layout script, one per line:

    disconnect INST PIN          old net leaves an endpoint
    cell INST MASTER             new cell
    net NET                      new net
    connect INST PIN NET         pin to a new or existing net
    clock INST PIN               pin to the nearest clock leaf (layout's choice)
    scan_enable INST PIN         pin to the nearest scan enable net
    scan INST                    new scan flop, stitched by location
    remove INST                  dead cell of an old cone
"""

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\}\.,;:=#]")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")


def read_functions(libraries):
    """output functions of the combinational cells, as sums of products"""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    terms = []
                    for product in match.group(1).split("+"):
                        literals = {}
                        for literal in re.findall(r"!?\s*[A-Za-z_][A-Za-z0-9_]*", product):
                            literal = literal.replace(" ", "")
                            literals[literal.lstrip("!")] = 0 if literal.startswith("!") else 1
                        terms.append(literals)
                    functions.setdefault(cell, {})[pin] = terms
    return functions


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.directions = directions
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = 0
        vectors = {}

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def net_list(index):
            # one connection: a net, a bit, a constant or a concatenation
            token = tokens[index]
            if token == "{":
                nets = []
                index += 1
                while tokens[index] != "}":
                    part, index = net_list(index)
                    nets.extend(part)
                    if tokens[index] == ",":
                        index += 1
                return nets, index + 1
            if token == ")":
                return [], index
            if "'" in token:
                width, value = token.split("'")
                bits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                bits = bits.zfill(int(width))[-int(width):]
                return [f"1'b{bit}" for bit in bits], index + 1
            base = name(token)
            index += 1
            if index < len(tokens) and tokens[index] == "[":
                high = int(tokens[index + 1])
                if tokens[index + 2] == ":":
                    low = int(tokens[index + 3])
                    step = -1 if high >= low else 1
                    return [f"{base}[{bit}]" for bit in range(high, low + step, step)], index + 5
                return [f"{base}[{high}]"], index + 3
            if base in vectors:
                high, low = vectors[base]
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)], index
            return [base], index

        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        identifier = name(tokens[position])
                        if width:
                            vectors[identifier] = width
                        if token != "wire":
                            bits = [identifier] if not width else [
                                f"{identifier}[{bit}]" for bit in range(min(width), max(width) + 1)]
                            for bit in bits:
                                self.ports[bit] = token
                    position += 1
                position += 1
            elif token == "assign":
                raise ValueError(f"{path}: assign statements are not expected in a mapped netlist")
            elif token in ("module", "endmodule"):
                while token == "module" and tokens[position] != ";":
                    position += 1
                position += 1
            elif re.match(r"[A-Za-z_]", token):
                master = token
                instance = name(tokens[position + 1])
                position += 2
                if tokens[position] != "(":
                    raise ValueError(f"{path}: cannot read instance {instance}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        nets, position = net_list(position)
                        position += 1
                        pins[pin] = nets
                    else:
                        position += 1
                position += 2
                self.add(instance, master, pins)
            else:
                raise ValueError(f"{path}: unexpected token {token!r}")

    def add(self, instance, master, pins):
        self.cells[instance] = (master, {})
        directions = self.directions.get(master)
        if directions is None:
            raise ValueError(f"no LEF view of {master}")
        for pin, nets in pins.items():
            if len(nets) == 1:
                keys = [pin]
            else:
                # a bus pin [n-1:0] lists its nets from the top bit down
                keys = [f"{pin}[{len(nets) - 1 - offset}]" for offset in range(len(nets))]
            for key, net in zip(keys, nets):
                self.cells[instance][1][key] = net
                direction = directions.get(key, directions.get(pin))
                if direction is None:
                    raise ValueError(f"{master} has no pin {key}")
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, key)
                else:
                    self.loads[net].append((instance, key))

    def master(self, instance):
        return self.cells[instance][0]

    def pins(self, instance):
        return self.cells[instance][1]

    def outputs(self, instance):
        return {key: net for key, net in self.pins(instance).items() if self.drivers.get(net) == (instance, key)}

    def inputs(self, instance):
        return {key: net for key, net in self.pins(instance).items() if self.drivers.get(net) != (instance, key)}


def is_boundary(netlist, instance):
    master = netlist.master(instance)
    return bool(SEQUENTIAL.match(master)) or not re.search(r"_ASAP7_", master)


def register_key(instance):
    return REGISTER_SUFFIX.sub("", instance)


def leaf(netlist, net):
    """the leaf that a net is, or None for a net of combinational logic"""
    if net.startswith("1'b"):
        return "constant" + net[3]
    driver = netlist.drivers.get(net)
    if driver is None:
        if netlist.ports.get(net) == "input":
            return "port|" + net
        return "undriven|" + net
    instance, pin = driver
    master = netlist.master(instance)
    if TIE.match(master):
        return "constant" + ("1" if "HI" in master else "0")
    if is_boundary(netlist, instance):
        return f"register|{register_key(instance)}|{pin}"
    return None


def endpoints(netlist):
    """every register, macro and port input with the net that it reads"""
    found = {}
    for instance in netlist.cells:
        if not is_boundary(netlist, instance):
            continue
        for pin, net in netlist.inputs(instance).items():
            found[(register_key(instance), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def classes(netlists, functions, folder):
    """equivalence class and polarity of every net of the netlists"""
    names = {}
    leaves = {}
    lines = []

    def node(tag, netlist, net):
        key = (tag, net)
        if key in names:
            return names[key]
        kind = leaf(netlist, net)
        if kind is not None:
            if kind not in leaves:
                leaves[kind] = f"l{len(leaves)}"
                if kind.startswith("constant"):
                    lines.append(f".names {leaves[kind]}\n" + ("1\n" if kind.endswith("1") else ""))
            names[key] = leaves[kind]
        else:
            names[key] = f"{tag}{len(names)}"
        return names[key]

    outputs = []
    for tag, netlist in netlists.items():
        for instance in netlist.cells:
            master = netlist.master(instance)
            if is_boundary(netlist, instance) or TIE.match(master):
                continue
            cell_functions = functions.get(master)
            for pin, net in netlist.outputs(instance).items():
                if cell_functions is None or pin not in cell_functions:
                    raise SystemExit(f"no function for {master} pin {pin}")
                inputs = netlist.inputs(instance)
                order = sorted(inputs)
                rows = []
                for term in cell_functions[pin]:
                    rows.append("".join(str(term[key]) if key in term else "-" for key in order) + " 1")
                target = node(tag, netlist, net)
                lines.append(f".names {' '.join(node(tag, netlist, inputs[key]) for key in order)} {target}\n"
                             + "\n".join(rows) + "\n")
                outputs.append(target)
    for tag, netlist in netlists.items():
        for net in list(netlist.drivers) + list(netlist.loads) + [port for port in netlist.ports]:
            node(tag, netlist, net)
    source = os.path.join(folder, "cones.blif")
    result = os.path.join(folder, "cones_reduced.blif")
    with open(source, "w") as blif:
        blif.write(".model cones\n")
        blif.write(".inputs " + " ".join(name for kind, name in leaves.items() if not kind.startswith("constant")) + "\n")
        blif.write(".outputs " + " ".join(f"o_{name}" for name in outputs) + "\n")
        blif.writelines(lines)
        for name in outputs:
            blif.write(f".names {name} o_{name}\n1 1\n")
        blif.write(".end\n")
    log = open(os.path.join(folder, "cones_abc.log"), "w")
    subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; fraig -C 1000; write_blif {result}"],
                   stdout=log, stderr=subprocess.STDOUT, check=True, env=dict(os.environ, TMPDIR="/tmp"))

    # an output of the reduced network is a node of its own, or a buffer or
    # inverter of another output or node, or a constant
    covers = {}
    with open(result) as reduced:
        text = reduced.read().replace("\\\n", " ")
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == ".names":
            current = words[-1]
            covers[current] = (words[1:-1], [])
        elif words[0].startswith("."):
            current = None
        elif current:
            covers[current][1].append(words)

    def canonical(name):
        polarity = True
        while name in covers:
            inputs, rows = covers[name]
            if not inputs:
                value = bool(rows) == polarity
                return ("constant", "1" if value else "0")
            if len(inputs) == 1 and len(rows) == 1:
                if rows[0][0] == "0":
                    polarity = not polarity
                name = inputs[0]
                continue
            break
        return (name, "1" if polarity else "0")

    drivers = {}
    for name in outputs:
        if f"o_{name}" not in covers:
            raise SystemExit(f"the reduced network lost output {name}")
        drivers[name] = canonical(f"o_{name}")

    constants = {name: kind[-1] for kind, name in leaves.items() if kind.startswith("constant")}
    found = {}
    for (tag, net), name in names.items():
        if name in constants:
            found[(tag, net)] = ("constant", constants[name])
        elif name in drivers:
            found[(tag, net)] = drivers[name]
        else:
            found[(tag, net)] = (name, "1")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.lib)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    function_of = classes({"n": new, "r": routed}, functions, arguments.folder)

    def same(new_net, routed_net):
        return function_of[("n", new_net)] == function_of[("r", routed_net)]

    new_ends = endpoints(new)
    routed_ends = endpoints(routed)
    # the scan outputs are tied low in the RTL and driven by the chains here
    changed = [key for key, net in sorted(new_ends.items())
               if not (key[0] == "port" and key[1].startswith("scan_out"))
               and (key not in routed_ends or not same(net, routed_ends[key]))]

    # routed registers by key, and routed nets by function, preferring a
    # net that a logic cell drives over the output of a buffer
    routed_by_key = {register_key(instance): instance for instance in routed.cells if is_boundary(routed, instance)}
    by_function = {}
    for net, (instance, pin) in sorted(routed.drivers.items()):
        if is_boundary(routed, instance) or TIE.match(routed.master(instance)):
            continue
        key = function_of[("r", net)]
        buffered = bool(BUFFER.match(routed.master(instance)))
        if key not in by_function or (by_function[key][1] and not buffered):
            by_function[key] = (net, buffered)

    edits = []
    built_nets = {}
    built_cells = {}
    new_registers = set()
    pending = []

    def sanitize(text):
        return re.sub(r"[^A-Za-z0-9_]", "_", text).strip("_")

    def routed_net(net):
        """the routed design's net for a net of the patched netlist, built if need be"""
        if net in built_nets:
            return built_nets[net]
        kind = leaf(new, net)
        if kind is not None and kind.startswith("constant"):
            value = kind[-1]
            tie = f"{arguments.prefix}tie{value}_{len(built_cells)}"
            name = f"{arguments.prefix}net_{tie}"
            edits.append(f"cell {tie} {'TIEHIx1_ASAP7_75t_L' if value == '1' else 'TIELOx1_ASAP7_75t_L'}")
            edits.append(f"net {name}")
            edits.append(f"connect {tie} {'H' if value == '1' else 'L'} {name}")
            built_cells[tie] = "tie"
            built_nets[net] = name
            return name
        if kind is not None and kind.startswith("port|"):
            built_nets[net] = kind[5:]
            return kind[5:]
        if kind is not None and kind.startswith("register|"):
            _, key, pin = kind.split("|")
            instance = routed_by_key.get(key)
            if instance is None:
                instance = build_register(new.drivers[net][0])
            elif instance not in new_registers:
                value = routed.pins(instance).get(pin)
                if value is None:
                    raise SystemExit(f"{instance} has no net on {pin}")
                built_nets[net] = value
                return value
            name = f"{arguments.prefix}net_{sanitize(net)}"
            edits.append(f"net {name}")
            edits.append(f"connect {instance} {pin} {name}")
            built_nets[net] = name
            return name
        if kind is not None:
            raise SystemExit(f"cannot build {net} ({kind})")
        match = by_function.get(function_of[("n", net)])
        if match:
            built_nets[net] = match[0]
            return match[0]
        instance, pin = new.drivers[net]
        cell = f"{arguments.prefix}{sanitize(instance)}"
        name = f"{arguments.prefix}net_{sanitize(net)}"
        built_nets[net] = name
        if cell not in built_cells:
            built_cells[cell] = "logic"
            edits.append(f"cell {cell} {new.master(instance)}")
            for key, value in sorted(new.outputs(instance).items()):
                if value not in built_nets:
                    built_nets[value] = f"{arguments.prefix}net_{sanitize(value)}"
                edits.append(f"net {built_nets[value]}")
                edits.append(f"connect {cell} {key} {built_nets[value]}")
            for key, value in sorted(new.inputs(instance).items()):
                edits.append(f"connect {cell} {key} {routed_net(value)}")
        return name

    def build_register(instance):
        """a register of the patched RTL that the routed design lacks, as a scan flop"""
        # the routed design keeps the brackets of register names escaped
        name = re.sub(r"([\[\]])", r"\\\1", instance)
        if name in new_registers:
            return name
        master = new.master(instance)
        new_registers.add(name)
        routed_by_key[register_key(instance)] = name
        scan = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        edits.append(f"cell {name} {'SDFHx' + scan.group(1) + '_ASAP7_75t_' + scan.group(2) if scan else master}")
        built_cells[name] = "register"
        for key, value in sorted(new.inputs(instance).items()):
            if key == "CLK" and new.ports.get(value) == "input":
                edits.append(f"clock {name} {key}")
            elif key == "SE" and new.ports.get(value) == "input":
                edits.append(f"scan_enable {name} {key}")
            else:
                pending.append((name, key, value))
        if scan:
            edits.append(f"scan {name}")
        return name

    for key in changed:
        if key[0] == "port":
            raise SystemExit(f"output port {key[1]} changes; the layout script rewires no port")
        register, pin = key
        instance = routed_by_key.get(register)
        if instance is None:
            build_register(next(name for name in new.cells if register_key(name) == register))
            continue
        if instance in new_registers:
            continue
        edits.append(f"disconnect {instance} {pin}")
        pending.append((instance, pin, new_ends[key]))
    while pending:
        instance, pin, net = pending.pop(0)
        edits.append(f"connect {instance} {pin} {routed_net(net)}")

    # sweep: cells of the routed design whose outputs no longer drive anything
    loads = defaultdict(set)
    for net, sinks in routed.loads.items():
        loads[net] = set(sinks)
    queue = []
    for line in edits:
        words = line.split()
        if words[0] == "disconnect":
            net = routed.pins(words[1])[words[2]]
            loads[net].discard((words[1], words[2]))
            if net in routed.drivers:
                queue.append(routed.drivers[net][0])
        elif words[0] == "connect" and words[3] in routed.drivers:
            loads[words[3]].add((words[1], words[2]))
    dead = []
    seen_dead = set()
    while queue:
        instance = queue.pop()
        if instance in seen_dead or is_boundary(routed, instance):
            continue
        outputs = list(routed.outputs(instance).values())
        if not outputs:
            continue
        live = any(routed.ports.get(net) == "output" or
                   any(sink[0] not in seen_dead and not is_antenna(routed, sink[0]) for sink in loads[net])
                   for net in outputs)
        if live:
            continue
        seen_dead.add(instance)
        dead.append(instance)
        for net in outputs:
            for sink in loads[net]:
                if is_antenna(routed, sink[0]) and sink[0] not in seen_dead:
                    seen_dead.add(sink[0])
                    dead.append(sink[0])
        for key, net in routed.inputs(instance).items():
            loads[net].discard((instance, key))
            driver = routed.drivers.get(net)
            if driver:
                queue.append(driver[0])
    for instance in dead:
        edits.append(f"remove {instance}")

    with open(os.path.join(arguments.folder, "edits.txt"), "w") as output:
        output.write("\n".join(edits) + "\n")

    counts = defaultdict(int)
    for kind in built_cells.values():
        counts[kind] += 1
    reused = sum(1 for value in built_nets.values() if not value.startswith(arguments.prefix))
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as output:
        output.write(f"endpoints changed {len(changed)}\n")
        output.write(f"cells added {len(built_cells)} (logic {counts['logic']}, registers {counts['register']}, "
                     f"ties {counts['tie']})\n")
        output.write(f"nets reused {reused}\n")
        output.write(f"cells removed {len(dead)}\n")
        output.write("endpoints:\n")
        for key in changed:
            output.write(f"  {key[0]} {key[1]}\n")
        output.write("cells added:\n")
        for cell, kind in built_cells.items():
            output.write(f"  {cell} {kind}\n")
        output.write("cells removed:\n")
        for instance in dead:
            output.write(f"  {instance} {routed.master(instance)}\n")
    print(f"endpoints changed {len(changed)}, cells added {len(built_cells)}, cells removed {len(dead)}, nets reused {reused}")


def is_antenna(netlist, instance):
    return instance in netlist.cells and netlist.master(instance).startswith("ANTENNA")


if __name__ == "__main__":
    sys.exit(main())
