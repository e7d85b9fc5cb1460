#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from check_fanout import port_bits, read_liberty, read_netlist

MARKER_BITS = 8


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    if not re.fullmatch(r"[\w\s()]*", text):
        raise ValueError(f"cannot evaluate {expression!r}")
    return int(bool(eval(text, {"__builtins__": {}}, values)))


class Module:
    def __init__(self, parsed):
        self.name, ranges, ports, self.instances, aliases = parsed
        self.inputs = port_bits(ranges, ports, "input")
        self.outputs = set(port_bits(ranges, ports, "output"))
        self.ranges = ranges
        self.ports = ports
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)
        self.root = root
        self.loads = defaultdict(list)
        self.pins = {}
        for master, instance, pins in self.instances:
            self.pins[instance] = (master, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is not None:
                        self.loads[root(net)].append((instance, pin, bit))
        self.port_of = defaultdict(list)
        for port in self.outputs:
            self.port_of[root(port)].append(port)

    # connections list a bus from its first declared bit
    def bit_name(self, port, position):
        if port not in self.ranges:
            return port
        high, low = self.ranges[port]
        return f"{port}[{high - position if high >= low else high + position}]"

    def position(self, port, bit):
        if port not in self.ranges:
            return 0
        high, low = self.ranges[port]
        return high - bit if high >= low else bit - high


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.walks = {}

    def stage(self, master, pin):
        # a scan flop shifts the chain and may invert it, a buffer or inverter passes it on
        cell = self.library.get(master)
        if cell is None:
            return None
        outputs = [name for name, direction in cell.pins.items() if direction == "output"]
        inputs = [name for name, direction in cell.pins.items() if direction == "input"]
        try:
            if cell.flop and pin == "SI" and len(outputs) == 1 and len(cell.states) == 2:
                shifted = []
                for value in (0, 1):
                    levels = {name: 0 for name in inputs}
                    levels.update({"SE": 1, "SI": value})
                    state = {evaluate(cell.next_state, {**levels, "D": data}) for data in (0, 1)}
                    if len(state) != 1:
                        return None
                    state = state.pop()
                    shifted.append(evaluate(cell.function[outputs[0]], {cell.states[0]: state, cell.states[1]: 1 - state}))
                if shifted in ([0, 1], [1, 0]):
                    return "flop", outputs[0], shifted[0]
            elif not cell.flop and inputs == [pin] and len(outputs) == 1:
                passed = [evaluate(cell.function.get(outputs[0], ""), {pin: value}) for value in (0, 1)]
                if passed in ([0, 1], [1, 0]):
                    return "repeater", outputs[0], passed[0]
        except (ValueError, SyntaxError, NameError, KeyError):
            return None
        return None

    def stops(self, module, net, seen, inversion=0):
        # the next flops, blocks or output ports that a chain net reaches,
        # each with the inversion of the buffers and inverters on the way
        found = []
        net = module.root(net)
        if net in seen:
            return found
        seen.add(net)
        for port in module.port_of.get(net, []):
            found.append(("port", port, inversion, 0))
        for instance, pin, bit in module.loads[net]:
            master, pins = module.pins[instance]
            if master in self.modules:
                inner = self.modules[master]
                port = inner.bit_name(pin, bit)
                walk = self.walk(master, port) if port in inner.inputs else None
                if walk:
                    found.append(("block", instance, inversion, walk))
                continue
            stage = self.stage(master, pin)
            if stage is None:
                continue
            kind, output, inverts = stage
            if kind == "flop":
                found.append(("flop", instance, inversion, inverts))
            else:
                found += self.stops(module, pins[output][0], seen, inversion ^ inverts)
        return found

    def walk(self, name, port):
        # follow a chain from an input port of a module to one of its outputs
        key = (name, port)
        if key in self.walks:
            return self.walks[key]
        self.walks[key] = None
        module = self.modules[name]
        net = port
        flops = []
        inversion = 0
        while True:
            stops = self.stops(module, net, set())
            chain_stops = [stop for stop in stops if stop[0] != "port" or re.match(r"scan_out", stop[1])]
            if len(chain_stops) != 1:
                if flops:
                    self.walks[key] = ("broken", flops, inversion, net, len(chain_stops))
                return self.walks[key]
            kind, where, on_the_way, detail = chain_stops[0]
            inversion ^= on_the_way
            if kind == "port":
                self.walks[key] = ("chain", flops, inversion, where)
                return self.walks[key]
            if kind == "flop":
                inversion ^= detail
                flops.append(where)
                master, pins = module.pins[where]
                output = [pin for pin, direction in self.library[master].pins.items() if direction == "output"][0]
                net = pins[output][0]
                continue
            state, inner_flops, inner_inversion, inner_end = detail[:4]
            if state != "chain":
                self.walks[key] = ("broken", flops + [f"{where}/{flop}" for flop in inner_flops], inversion, net, 0)
                return self.walks[key]
            flops += [f"{where}/{flop}" for flop in inner_flops]
            inversion ^= inner_inversion
            master, pins = module.pins[where]
            base, _, bit = inner_end.partition("[")
            net = pins[base][self.modules[master].position(base, int(bit.rstrip("]")) if bit else 0)]


def read_report(path):
    chains = {}
    current = None
    for line in open(path):
        head = re.match(r"chain (\d+) (\S+) (\d+) flops (\S+)$", line.strip())
        if head:
            current = int(head.group(1))
            chains[current] = {"in": head.group(2), "out": head.group(4), "length": int(head.group(3)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(re.sub(r"\\(\W)", r"\1", line.strip()))
        elif line.strip():
            raise ValueError(f"{path}: unread line {line.strip()!r}")
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def pattern(chain):
    # 0011 repeated, then a marker with the chain number, so that a chain
    # that returns another one's bits is caught
    return "0011" * 8 + "111" + format(chain, f"0{MARKER_BITS}b") + "000"


def shim_cells(models, masters, path):
    # the kit models only its RVT cells (_R), so every other threshold maps onto them
    declared = {}
    for model in models:
        for match in re.finditer(r"^\s*module\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule", open(model).read(), re.M | re.S):
            ports = []
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
                ports += [(kind, name.strip()) for name in names.split(",")]
            declared[match.group(1)] = ports
    lines = []
    for master in sorted(masters):
        match = re.match(r"(\w+)_ASAP7_75t_(L|SL|SRAM)$", master)
        if not match:
            continue
        if match.group(1) not in declared:
            raise ValueError(f"no model for {master}")
        ports = declared[match.group(1)]
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
        for kind, port in ports:
            lines.append(f"  {kind} {port};")
        lines.append(f"  {match.group(1)}_ASAP7_75t_R model ({connections});")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--chains", required=True, help="the flow's stitching report of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models of the kit")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    try:
        modules = {}
        for path in args.netlist:
            module = Module(read_netlist(path))
            modules[module.name] = module
        library = read_liberty(args.liberty)
        report = read_report(args.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    if args.top not in modules:
        print(f"FAIL no module {args.top} in the netlists")
        print("0 passed, 1 failed")
        return 1
    top = modules[args.top]
    tracer = Tracer(modules, library)

    # every chain of the level, traced from its scan input
    chains = {}
    for port in top.inputs:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        chain = int(match.group(1))
        walk = tracer.walk(args.top, port)
        if walk is None or walk[0] != "chain":
            where = f"after {len(walk[1])} flops, at net {walk[3]}" if walk else "at its scan input"
            fault(f"chain {chain} is broken {where}")
            continue
        _, flops, inversion, end = walk
        if end != f"scan_out[{chain}]":
            fault(f"chain {chain} ends at {end}")
            continue
        listed = report.get(chain)
        if listed and listed["flops"] != flops:
            fault(f"chain {chain} holds {len(flops)} flops, not the {listed['length']} of the stitching report in its order")
        chains[chain] = (len(flops), inversion)
    missing = sorted(set(report) - set(chains))
    if not chains:
        fault("no chain to shift")
        print(f"0 passed, {len(faults)} failed")
        return 1

    # each chain's pattern, then 0011 until the longest chain has returned it
    high, low = top.ranges.get("scan_in", (0, 0))
    width = abs(high - low) + 1
    longest = max(length for length, _ in chains.values())
    cycles = longest + len(pattern(0)) + 8
    os.makedirs(args.work, exist_ok=True)
    streams = {}
    for chain in range(width):
        stream = pattern(chain)
        streams[chain] = (stream + "0011" * cycles)[:cycles]
    stimulus = os.path.join(args.work, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[chain][cycle] for chain in reversed(range(width))) + "\n")

    # other inputs held low, scan_en high, every clock on the 100 MHz shift clock
    connections = []
    for port, kind in top.ports.items():
        if port in args.clocks and kind == "input":
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    testbench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(testbench, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] stimulus [0:{cycles - 1}];
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;

  {args.top} dut ({", ".join(connections)});

  always #5 clock = ~clock;

  initial begin
    $readmemb("{stimulus}", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clock);
      #4;
      $display("S %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
""")
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    shims = os.path.join(args.work, "cells.sv")
    try:
        shim_cells(args.cells, masters, shims)
    except (OSError, ValueError) as error:
        fault(f"cannot model the cells: {error}")
        print(f"0 passed, {len(faults)} failed")
        return 1
    files = os.path.join(args.work, "files.f")
    sources = [shims] + args.cells + [os.path.abspath(path) for path in args.models + args.netlist] + [testbench]
    with open(files, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    command = [word.format(files=files, top="scan_shift_tb", seed=1) for word in shlex.split(args.simulate)]
    log = os.path.join(args.work, "simulation.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        fault(f"the simulation timed out after {args.timeout} s")
        print(f"0 passed, {len(faults)} failed")
        return 1
    except OSError as error:
        fault(f"the simulation did not start: {error}")
        print(f"0 passed, {len(faults)} failed")
        return 1
    with open(log, "w") as handle:
        handle.write(output)
    samples = re.findall(r"^S (\d+) ([01xzXZ]+)$", output, re.M)
    if result.returncode != 0 or len(samples) != cycles:
        fault(f"the simulation ended with exit {result.returncode} after {len(samples)} of {cycles} cycles, see {log}")
        print(f"0 passed, {len(faults)} failed")
        return 1

    # each chain must return its pattern after exactly its length, with the
    # inversion of its stages
    passed = 0
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'returned after':>14} {'inverted':>8}")
    for chain, (length, inversion) in sorted(chains.items()):
        observed = "".join(bits[width - 1 - chain] for _, bits in samples)
        expected = pattern(chain)
        flipped = expected.translate(str.maketrans("01", "10"))
        found = None
        for delay in range(cycles - len(expected) + 1):
            window = observed[delay:delay + len(expected)]
            if window in (expected, flipped):
                found = (delay + 1, int(window == flipped))
                break
        shown = f"{found[0]:>14} {'yes' if found[1] else 'no':>8}" if found else f"{'never':>14} {'':>8}"
        print(f"{chain:>5} {length:>6} {'yes' if inversion else 'no':>8} {shown}")
        if found != (length, inversion):
            fault(f"chain {chain} does not return its pattern after {length} cycles"
                  f"{' inverted' if inversion else ''}")
        else:
            passed += 1
    for chain in missing:
        fault(f"chain {chain} of the stitching report is not in the netlist")
    print(f"FIGURE scan_chains {passed}")
    print(f"{passed} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
