"""Cones of the metal-only change, as a patch over the routed design's nets.

The patched RTL's netlist and the routed netlist are written into one
network over registers, macros, ports and constants, and equal nets are
merged by SAT (the functional comparison of release 1.1's ECO). An endpoint
whose function differs, and every input of a register that the routed design
lacks, is an output of the patch. Its cone is taken from the patched
netlist back to the first nets whose function, in either polarity, a net of
the routed design already has; those nets and the new registers' outputs are
the patch's inputs. The patch is written as plain logic for mapping onto the
spare cells.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mec_top_eco1"))
import cones as base  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    directions = base.read_directions(arguments.lef)
    functions = base.read_functions(arguments.lib)
    new = base.Netlist(arguments.new, directions)
    routed = base.Netlist(arguments.routed, directions)
    function_of = base.classes({"n": new, "r": routed}, functions, arguments.folder)

    new_ends = base.endpoints(new)
    routed_ends = base.endpoints(routed)

    def same(new_net, routed_net):
        return function_of[("n", new_net)] == function_of[("r", routed_net)]

    # the scan outputs are tied low in the RTL and driven by the chains here
    changed = [key for key, net in sorted(new_ends.items())
               if not (key[0] == "port" and key[1].startswith("scan_out"))
               and (key not in routed_ends or not same(net, routed_ends[key]))]
    routed_registers = {base.register_key(instance): instance
                        for instance in routed.cells if base.is_boundary(routed, instance)}

    # routed nets by function and polarity, registers' outputs included, and
    # a logic cell's output before a buffer's; the spare prefix is left out,
    # since those nets are ties
    by_function = {}
    for net, (instance, pin) in sorted(routed.drivers.items()):
        master = routed.master(instance)
        if base.TIE.match(master) or instance.startswith("spare_"):
            continue
        name, polarity = function_of[("r", net)]
        buffered = bool(BUFFER.match(master))
        entry = by_function.setdefault(name, {})
        if polarity not in entry or (entry[polarity][1] and not buffered):
            entry[polarity] = (net, buffered)

    inputs = {}
    outputs = {}
    lines = []
    built = {}
    new_registers = {}

    def port_name(prefix, net):
        return prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    def register_output(instance, pin):
        """a new register's output, as an input of the patch"""
        key = base.register_key(instance)
        new_registers.setdefault(key, instance)
        name = port_name("q_", f"{key}_{pin}")
        inputs[name] = ("register", key, pin)
        return name

    # a routed net's complement, where the routed design has one, stands in
    # for an inverter
    complement_of = {}

    def negate(signal, inverted):
        if not inverted:
            return signal
        if signal.startswith("~"):
            return signal[1:]
        if signal in complement_of:
            other = port_name("r_", complement_of[signal])
            inputs[other] = ("net", complement_of[signal])
            return other
        return "~" + signal

    def build(net):
        """the patch's signal for a net of the patched netlist"""
        if net in built:
            return built[net]
        name, polarity = function_of[("n", net)]
        if name == "constant":
            built[net] = "1'b1" if polarity == "1" else "1'b0"
            return built[net]
        kind = base.leaf(new, net)
        if kind is not None and kind.startswith("port|"):
            signal = port_name("p_", kind[5:])
            inputs[signal] = ("port", kind[5:])
            built[net] = signal
            return signal
        if kind is not None and kind.startswith("register|"):
            _, key, pin = kind.split("|")
            if key not in routed_registers:
                built[net] = register_output(new.drivers[net][0], pin)
                return built[net]
        match = by_function.get(name, {})
        other = "0" if polarity == "1" else "1"
        if polarity in match:
            signal = port_name("r_", match[polarity][0])
            inputs[signal] = ("net", match[polarity][0])
            if other in match:
                complement_of[signal] = match[other][0]
            built[net] = signal
            return signal
        if other in match:
            signal = port_name("r_", match[other][0])
            inputs[signal] = ("net", match[other][0])
            built[net] = f"~{signal}"
            return built[net]
        if kind is not None:
            raise SystemExit(f"{net}: {kind} has no net in the routed design")
        instance, pin = new.drivers[net]
        master = new.master(instance)
        terms = functions[master][pin]
        cell_inputs = new.inputs(instance)
        signal = port_name("w_", net)
        built[net] = signal
        products = []
        for term in terms:
            literals = [negate(build(cell_inputs[key]), not value) for key, value in sorted(term.items())]
            products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
        lines.append(f"  assign {signal} = " + (" | ".join(products) if products else "1'b0") + ";")
        return signal

    # patch outputs: the changed inputs of routed registers, and every input
    # of a new register but its clock and scan pins
    for key in changed:
        if key[0] == "port":
            raise SystemExit(f"output port {key[1]} changes; a metal-only change keeps the ports")
        register, pin = key
        if register in routed_registers:
            signal = port_name("d_", f"{register}_{pin}")
            outputs[signal] = ("pin", routed_registers[register], pin, build(new_ends[key]))
        else:
            instance = next(name for name in new.cells if base.register_key(name) == register)
            new_registers.setdefault(register, instance)
    for register, instance in sorted(new_registers.items()):
        for pin, net in sorted(new.inputs(instance).items()):
            if pin in ("CLK", "SE", "SI"):
                continue
            signal = port_name("d_", f"{register}_{pin}")
            outputs[signal] = ("new", register, pin, build(net))

    folder = arguments.folder
    with open(os.path.join(folder, "patch.v"), "w") as patch:
        patch.write("module mec_eco2_patch (\n")
        ports = [f"  input  {name}" for name in sorted(inputs)] + [f"  output {name}" for name in sorted(outputs)]
        patch.write(",\n".join(ports) + "\n);\n\n")
        for name in sorted(built.values()):
            if name.startswith("w_"):
                patch.write(f"  wire {name};\n")
        patch.write("\n" + "\n".join(lines) + "\n\n")
        for name, (_, _, _, signal) in sorted(outputs.items()):
            patch.write(f"  assign {name} = {signal};\n")
        patch.write("\nendmodule\n")

    # what each port of the patch stands for in the routed design
    with open(os.path.join(folder, "ports.txt"), "w") as ports:
        for name, what in sorted(inputs.items()):
            ports.write(f"input {name} {' '.join(what)}\n")
        for name, (kind, owner, pin, _) in sorted(outputs.items()):
            ports.write(f"output {name} {kind} {owner} {pin}\n")
        for register, instance in sorted(new_registers.items()):
            master = new.master(instance)
            pins = " ".join(f"{pin}={base.leaf(new, net) if pin in ('CLK', 'SE') else net}"
                            for pin, net in sorted(new.inputs(instance).items()))
            ports.write(f"register {register} {master} {pins}\n")

    # the complement of each input net, where the routed design has one, for
    # the hand-mapped part of the patch
    with open(os.path.join(folder, "complements.txt"), "w") as complements:
        for name, what in sorted(inputs.items()):
            if what[0] != "net":
                continue
            cls, polarity = function_of[("r", what[1])]
            other = by_function.get(cls, {}).get("0" if polarity == "1" else "1")
            if other:
                complements.write(f"{name} {port_name('r_', other[0])} {other[0]}\n")

    with open(os.path.join(folder, "summary.txt"), "w") as summary:
        summary.write(f"endpoints changed {len(changed)}\n")
        summary.write(f"new registers {len(new_registers)}\n")
        summary.write(f"patch inputs {len(inputs)}, outputs {len(outputs)}, logic terms {len(lines)}\n")
        summary.write("endpoints:\n")
        for key in changed:
            summary.write(f"  {key[0]} {key[1]}\n")
    print(open(os.path.join(folder, "summary.txt")).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
