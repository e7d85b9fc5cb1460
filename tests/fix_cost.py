#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# the delay at SS that a metal fix adds to a path: a spare NAND2x1 taken
# into a net driven by an INVx1, with the level's reach of wire split
# between the tap and the return, against the same net without it
NETLIST = """module fix (input a, output y0, output y1);
  wire n1;
  INVx1_ASAP7_75t_L driver0 (.A(a), .Y(y0));
  INVx1_ASAP7_75t_L driver1 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_L spare (.A(n1), .B(n1), .Y(y1));
endmodule
"""

# signal wire per um, the platform's set_wire_rc -signal figures
OHM_PER_UM = 32.3151
FF_PER_UM = 0.173323
SEGMENTS = 10


def spef_net(name, driver, load, length):
    cap = FF_PER_UM * length
    res = OHM_PER_UM * length
    lines = [f"*D_NET {name} {cap:.4f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
    for index in range(SEGMENTS):
        lines.append(f"{index + 1} {name}:{index + 1} {cap / SEGMENTS:.5f}")
    lines.append("*RES")
    previous = driver
    for index in range(SEGMENTS):
        lines.append(f"{SEGMENTS + index + 1} {previous} {name}:{index + 1} {res / SEGMENTS:.4f}")
        previous = f"{name}:{index + 1}"
    lines.append(f"{2 * SEGMENTS + 1} {previous} {load} 0.001")
    lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reach", type=float, nargs="+", required=True, help="um of wire, the tap and the return together")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the LVT libraries at SS")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script given as its last argument")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "fix.v"), "w") as handle:
        handle.write(NETLIST)
    status = 0
    for reach in args.reach:
        name = f"reach_{reach:g}"
        spef = os.path.join(args.work, f"{name}.spef")
        with open(spef, "w") as handle:
            handle.write('*SPEF "IEEE 1481-1998"\n*DESIGN "fix"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n'
                         '*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n'
                         '*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
            handle.write(spef_net("n1", "driver1:Y", "spare:A", reach / 2))
            handle.write(spef_net("y1", "spare:Y", "y1", reach / 2))
        script = os.path.join(args.work, f"{name}.tcl")
        with open(script, "w") as handle:
            for lef in args.lef:
                handle.write(f"read_lef {lef}\n")
            for library in args.liberty:
                handle.write(f"read_liberty {library}\n")
            handle.write(f"read_verilog {args.work}/fix.v\nlink_design fix\n"
                         "create_clock -name v -period 1000\n"
                         "set_input_delay 0 -clock v [get_ports a]\n"
                         "set_input_transition 30 [get_ports a]\n"
                         "set_output_delay 0 -clock v [all_outputs]\n"
                         "set_load 0.6 [all_outputs]\n"
                         f"read_spef {spef}\n"
                         "set base [get_property [find_timing_paths -to [get_ports y0]] slack]\n"
                         "set fixed [get_property [find_timing_paths -to [get_ports y1]] slack]\n"
                         'puts [format "COST %.1f" [expr {$base - $fixed}]]\n')
        result = subprocess.run(args.timer.split() + [script], capture_output=True, text=True)
        found = re.search(r"^COST (\S+)", result.stdout, re.M)
        if result.returncode != 0 or not found:
            print(f"FAIL reach {reach:g} um: the timer gave no cost (exit {result.returncode})")
            print(result.stdout[-400:] + result.stderr[-400:])
            status = 1
            continue
        print(f"FIGURE fix_cost_{reach:g}um_ps {found.group(1)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
