"""The patch's cells: the hand-mapped part, and the mapped cones of the outputs
that it leaves, in one module with the ports of the patch."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bind  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True, help="the whole patch mapped onto the spare masters")
    parser.add_argument("--hand", required=True, help="the hand-mapped part")
    parser.add_argument("--complements", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--proof", required=True, help="the cells with the patch's own ports, for the proof")
    arguments = parser.parse_args()

    complement = {}
    original = {}
    for line in open(arguments.complements):
        name, other, _ = line.split()
        complement[f"n_{name}"] = other
        original[other] = name

    mapped, mapped_ports, mapped_assigns = bind.read_mapped(arguments.mapped)
    hand, hand_ports, hand_assigns = bind.read_mapped(arguments.hand)
    if hand_assigns:
        sys.exit("merge: the hand-mapped part has assignments")

    def hand_net(net):
        if net in complement:
            return complement[net]
        if net.startswith("n_"):
            sys.exit(f"merge: {net} has no complement in the routed design")
        if net in hand_ports or net.startswith("1'b"):
            return net
        return f"h_{net}"

    # cones of the outputs that the hand-mapped part does not drive
    driver = {}
    for instance, (master, pins) in mapped.items():
        for pin, net in pins.items():
            if pin in ("Y", "H", "L"):
                driver[net] = instance
    kept = set()

    def cone(net):
        net = mapped_assigns.get(net, net)
        instance = driver.get(net)
        if instance is None or instance in kept:
            return
        kept.add(instance)
        for pin, source in mapped[instance][1].items():
            if pin not in ("Y", "H", "L"):
                cone(source)

    outputs = [port for port, kind in mapped_ports.items() if kind == "output"]
    hand_outputs = {port for port, kind in hand_ports.items() if kind == "output"}
    if hand_outputs - set(outputs):
        sys.exit(f"merge: the hand-mapped part drives {sorted(hand_outputs - set(outputs))}, which the patch lacks")
    for port in outputs:
        if port not in hand_outputs:
            cone(port)

    def mapped_net(net):
        net = mapped_assigns.get(net, net)
        if net in mapped_ports or net.startswith("1'b"):
            return net
        return f"g_{net}"

    inputs = {port for port, kind in mapped_ports.items() if kind == "input"}
    inputs |= {hand_net(port) for port, kind in hand_ports.items() if kind == "input"}
    lines = ["module mec_eco2_patch ("]
    lines.append(",\n".join([f"  input  {port}" for port in sorted(inputs)] + [f"  output {port}" for port in sorted(outputs)]))
    lines.append(");\n")
    wires = set()
    body = []
    for instance, (master, pins) in sorted(hand.items()):
        body.append(f"  {master} hand_{instance} (" + ", ".join(f".{pin}({hand_net(net)})" for pin, net in pins.items()) + ");")
        wires |= {hand_net(net) for net in pins.values() if hand_net(net).startswith("h_")}
    for instance in sorted(kept):
        master, pins = mapped[instance]
        name = re.sub(r"[^A-Za-z0-9_]", "_", instance)
        body.append(f"  {master} mapped_{name} (" + ", ".join(f".{pin}({mapped_net(net)})" for pin, net in pins.items()) + ");")
        wires |= {mapped_net(net) for net in pins.values() if mapped_net(net).startswith("g_")}
    lines += [f"  wire {wire};" for wire in sorted(wires)]
    lines += [""] + body
    for port in outputs:
        source = mapped_assigns.get(port)
        if port not in hand_outputs and source is not None and source not in driver:
            lines.append(f"  assign {port} = {source};")
    lines.append("\nendmodule")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    # the proof's view: each complement net as the inverse of its original,
    # as the routed design has it (proved by the cones' comparison)
    gold_inputs = sorted(port for port, kind in mapped_ports.items() if kind == "input")
    lines = ["module mec_eco2_patch_proof ("]
    lines.append(",\n".join([f"  input  {port}" for port in gold_inputs] + [f"  output {port}" for port in sorted(outputs)]))
    lines.append(");\n")
    connections = []
    for port in sorted(inputs):
        if port in mapped_ports:
            connections.append(f".{port}({port})")
        elif port in original and original[port] in mapped_ports:
            connections.append(f".{port}(~{original[port]})")
        else:
            sys.exit(f"merge: input {port} is neither the patch's nor the complement of one of its inputs")
    connections += [f".{port}({port})" for port in sorted(outputs)]
    lines.append("  mec_eco2_patch cells (" + ", ".join(connections) + ");")
    lines.append("\nendmodule")
    with open(arguments.proof, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"cells: {len(hand)} hand-mapped, {len(kept)} mapped")


if __name__ == "__main__":
    sys.exit(main())
