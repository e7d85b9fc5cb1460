#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# tap, fill and decap cells hold no logic and are not counted
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")


def def_masters(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise ValueError(f"{path}: {len(masters)} components read, {match.group(1)} declared")
    return [master for _, master in masters]


def verilog_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    masters = []
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S):
        for statement in body.split(";"):
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    if not masters:
        raise ValueError(f"{path}: no instances found")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist of one level")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    try:
        masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the design: {error}")
        print("0 passed, 1 failed")
        return 1

    # standard cells of this level only, without macros and hardened blocks
    cells = [master for master in masters if CELL.match(master) and not master.startswith(PHYSICAL)]
    others = Counter(master for master in masters if not CELL.match(master))
    physical = sum(1 for master in masters if CELL.match(master) and master.startswith(PHYSICAL))
    if not cells:
        print("FAIL no standard cells found")
        print("0 passed, 1 failed")
        return 1

    by_vt = Counter(CELL.match(master).group(1) for master in cells)
    share = 100.0 * by_vt["SL"] / len(cells)
    print(f"{len(cells)} standard cells counted, {physical} tap, fill and decap cells left out")
    for name, count in sorted(others.items()):
        print(f"not counted: {count} x {name}")
    for vt, count in sorted(by_vt.items()):
        print(f"  {vt:4} {count:7} {100.0 * count / len(cells):5.1f}%")
    print(f"FIGURE slvt_pct {share:.2f}")

    if share > args.max_percent:
        print(f"FAIL SLVT on {share:.2f}% of the cells, at most {args.max_percent:g}%")
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
