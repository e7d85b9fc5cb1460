import argparse
import re
import sys
from collections import defaultdict

# wiring of every signal net of a routed DEF, by layer: each point-to-point
# segment and each via as one shape, in DEF units


def read_wiring(path):
    shapes = defaultdict(set)
    inside = False
    net = None
    layer = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            net = words[1]
            continue
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", line):
            match = re.match(r"\s*(\w+)\s+(.*)", statement)
            if not match or net is None:
                continue
            if match.group(1) in ("ROUTED", "FIXED", "COVER"):
                continue
            rest = match.group(2)
            head = match.group(1)
            if not re.match(r"^[A-Za-z]+\d", head):
                continue
            layer = head
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", rest)
            via = re.findall(r"\)\s*([A-Za-z]\w*)\s*;?\s*$", rest)
            key = " ".join(f"{x},{y}" for x, y in points)
            shapes[layer].add((net, "wire", key))
            if via:
                shapes[via[0]].add((net, "via", key))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--other-def", required=True)
    args = parser.parse_args()
    base = read_wiring(args.base_def)
    other = read_wiring(args.other_def)
    if not base or not other:
        print("FAIL no signal wiring read")
        return 1
    print(f"signal wiring of {args.other_def} against {args.base_def}, by layer or via")
    print(f"{'layer':<12} {'base':>9} {'other':>9} {'removed':>9} {'added':>9}")
    differing = []
    for layer in sorted(set(base) | set(other)):
        removed = len(base[layer] - other[layer])
        added = len(other[layer] - base[layer])
        print(f"{layer:<12} {len(base[layer]):>9} {len(other[layer]):>9} {removed:>9} {added:>9}")
        if removed or added:
            differing.append(layer)
    print(f"layers that differ: {' '.join(differing) if differing else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
