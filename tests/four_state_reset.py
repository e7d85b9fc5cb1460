#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from scan_shift import shim_cells

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fourstate_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models of the kit")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--replace", nargs="*", default=[], metavar="FILE=COPY", help="run a copy in place of an RTL file")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        root = os.path.dirname(os.path.abspath(args.design))
        sources = [os.path.join(root, path) for path in design["files"]]
        replacements = dict(entry.split("=", 1) for entry in args.replace)
        for original, copy in replacements.items():
            original = os.path.join(root, original)
            if original not in sources or not os.path.isfile(copy):
                raise ValueError(f"cannot put {copy} in place of {original}")
            sources[sources.index(original)] = os.path.abspath(copy)
        masters = set()
        for path in sources:
            masters |= set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", open(path).read()))
        os.makedirs(args.work, exist_ok=True)
        shims = os.path.join(args.work, "cells.sv")
        shim_cells(args.cells, masters, shims)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot set up the run: {error}")
        print("0 passed, 1 failed")
        return 1
    for path in replacements.values():
        print(f"with {path}")

    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([shims] + args.cells + [os.path.abspath(path) for path in args.models]
                               + sources + [TESTBENCH]) + "\n")

    passed = 0
    failed = 0
    for seed in args.seeds:
        command = [word.format(files=files, top="fourstate_tb", seed=seed) for word in shlex.split(args.simulate)]
        log = os.path.join(args.work, f"seed_{seed}.log")
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output, code = "", f"a time-out after {args.timeout} s"
        except OSError as error:
            output, code = "", str(error)
        with open(log, "w") as handle:
            handle.write(output)
        for line in output.splitlines():
            if line.startswith(("hclk phase", "FOURSTATE unknown")):
                print(f"seed {seed}: {line}")
        if code == 0 and re.search(r"^FOURSTATE PASS", output, re.M):
            passed += 1
            print(f"seed {seed}: every output known from edge S on")
        else:
            failed += 1
            print(f"FAIL seed {seed}: outputs unknown after reset, or the run ended with exit {code}, see {log}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
