#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Cell:
    def __init__(self):
        self.pins = {}
        self.clocks = set()
        self.flop = False
        self.clock_gate = False
        self.states = ()
        self.next_state = ""
        self.function = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        # tables carry no braces or colons, and skipping them saves most of the time
        text = "\n".join(line for line in text.splitlines() if "{" in line or "}" in line or ":" in line)
        stack = []
        cell = pin = None
        for match in re.finditer(r'(\w+)\s*\(([^(){}]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";\n]*)"?\s*;', text):
            if match.group(1):
                group, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell())
                elif group in ("pin", "bus") and cell and len(stack) == 3:
                    pin = name
                elif group in ("ff", "ff_bank") and cell and len(stack) == 3:
                    cell.flop = True
                    cell.states = tuple(state.strip() for state in name.split(","))
            elif match.group(0) == "}":
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                group = stack.pop()
                if group in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif group == "cell" and len(stack) == 1:
                    cell = None
            elif cell is not None:
                key, value = match.group(3), match.group(4).strip()
                if key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell.clock_gate = True
                elif key == "next_state" and stack[-1] == "ff" and len(stack) == 3:
                    cell.next_state = value
                elif pin and len(stack) == 3:
                    if key == "direction":
                        cell.pins[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(pin)
                    elif key == "function":
                        cell.function[pin] = value
        if stack:
            raise ValueError(f"{path}: unbalanced braces")
    if not cells:
        raise ValueError("no cells in the Liberty files")
    return cells


def tokens(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    return TOKEN.findall(text)


def read_netlist(path):
    words = tokens(path)
    position = 0
    ranges = {}
    ports = {}
    instances = []
    aliases = []

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise ValueError(f"{path}: unexpected end")
        word = words[position]
        if expected is not None and word != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {word!r} at token {position}")
        position += 1
        return word

    def name(word):
        return word[1:] if word.startswith("\\") else word

    def bits(word):
        base = name(word)
        if words[position] == "[":
            take("[")
            high = int(take())
            low = high
            if words[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        if base in ranges:
            high, low = ranges[base]
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        return [base]

    def expression():
        word = take()
        if word == "{":
            found = []
            while True:
                found += expression()
                if take() == "}":
                    return found
        if re.match(r"\d+'", word):
            size = int(word.split("'")[0])
            return [None] * size
        if word == ")":
            raise ValueError(f"{path}: empty connection")
        return bits(word)

    take("module")
    module = name(take())
    while take() != ";":
        pass
    while words[position] != "endmodule":
        word = take()
        if word in ("input", "output", "inout", "wire"):
            span = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                signal = name(take())
                if span:
                    ranges[signal] = span
                if word != "wire":
                    ports[signal] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        else:
            master, instance = word, name(take())
            take("(")
            pins = {}
            while words[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if words[position] != ")" else []
                take(")")
                if words[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((master, instance, pins))
    if not instances:
        raise ValueError(f"{path}: module {module} has no instances")
    return module, ranges, ports, instances, aliases


def port_bits(ranges, ports, direction):
    found = []
    for port, kind in ports.items():
        if kind != direction:
            continue
        if port in ranges:
            high, low = ranges[port]
            step = -1 if high >= low else 1
            found += [f"{port}[{index}]" for index in range(high, low + step, step)]
        else:
            found.append(port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of one level")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell and macro in it")
    parser.add_argument("--max-sinks", type=int, default=20)
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        module, ranges, ports, instances, aliases = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    # nets joined by assign statements are one net
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)

    # drivers and loads of every net
    loads = defaultdict(list)
    driver = {}
    unknown = set()
    for master, instance, pins in instances:
        cell = library.get(master)
        if cell is None:
            # tap and fill cells have no signal pins and no Liberty
            if pins:
                unknown.add(master)
            continue
        for pin, nets in pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                unknown.add(f"{master}/{pin}")
                continue
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if direction == "output":
                    driver[net] = (instance, pin, master)
                else:
                    loads[net].append((instance, pin, master))
    for port in port_bits(ranges, ports, "output"):
        loads[root(port)].append(("port", port, None))
    if unknown:
        print(f"FAIL no Liberty for {', '.join(sorted(unknown)[:8])}")
        print("0 passed, 1 failed")
        return 1

    # a flop whose output reaches a clock pin, through buffers, inverters or
    # clock gates, is part of a clock tree and is left out
    def is_repeater(cell, pin):
        inputs = [name for name, direction in cell.pins.items() if direction == "input"]
        if len(inputs) != 1:
            return False
        return cell.function.get(pin, "").replace(" ", "").strip("()") in (inputs[0], f"!{inputs[0]}")

    by_name = {instance: (master, pins) for master, instance, pins in instances}
    clock_flops = set()
    for clock_net, sinks in list(loads.items()):
        if not any(master and pin in library[master].clocks for _, pin, master in sinks):
            continue
        trail = [clock_net]
        visited = set()
        while trail:
            net = trail.pop()
            source = driver.get(net)
            if source is None or net in visited:
                continue
            visited.add(net)
            instance, pin, master = source
            cell = library[master]
            inputs = by_name[instance][1]
            if cell.flop:
                clock_flops.add(instance)
            elif cell.clock_gate:
                trail += [root(net) for clock in cell.clocks for net in inputs.get(clock, []) if net]
            elif is_repeater(cell, pin):
                trail += [root(net) for input_pin, nets in inputs.items()
                          if cell.pins.get(input_pin) == "input" for net in nets if net]

    # every other flop is a data or enable flop, those of the reset pipeline too
    # each load pin on its Q or QN net is a sink, and so is an output port
    fanout = {}
    for master, instance, pins in instances:
        cell = library.get(master)
        if not cell or not cell.flop or instance in clock_flops:
            continue
        count = 0
        for pin, nets in pins.items():
            if cell.pins.get(pin) == "output":
                count += sum(len(loads[root(net)]) for net in nets if net)
        fanout[instance] = count
    if not fanout:
        print("FAIL no flops found in the netlist")
        print("0 passed, 1 failed")
        return 1

    worst = max(fanout.values())
    offenders = sorted(((count, instance) for instance, count in fanout.items() if count > args.max_sinks), reverse=True)
    print(f"{module}: {len(fanout)} data and enable flops, {len(clock_flops)} flops in clock trees left out")
    ranked = sorted(fanout.items(), key=lambda item: -item[1])
    for instance, count in ranked[:5]:
        print(f"  {count:4} sinks  {instance}")
    for count, instance in offenders:
        print(f"FAIL {instance} drives {count} sinks, at most {args.max_sinks}")
    print(f"FIGURE max_flop_fanout {worst}")
    print(f"{len(fanout) - len(offenders)} passed, {len(offenders)} failed")
    return 1 if offenders else 0


if __name__ == "__main__":
    sys.exit(main())
