#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_tree.tcl")


def latency_report(text):
    clocks = {}
    for match in re.finditer(r"^Clock (\S+)\nrise -> rise\n(.*?)^\s+(\S+) skew$", text, re.S | re.M):
        body = match.group(2)
        total = re.search(r"^\s*(\S+)\s+(\S+) latency$", body, re.M)
        if not total:
            continue
        first = last = "?"
        # the early sink stands in the first column, the late one in the second
        for line in body.splitlines():
            sink = re.match(r"^(\s*)\S+\s+network latency (\S+)$", line)
            if sink:
                if len(sink.group(1)) < 8:
                    first = sink.group(2)
                else:
                    last = sink.group(2)
        clocks[match.group(1)] = {
            "min": float(total.group(1)), "max": float(total.group(2)), "skew": float(match.group(3)),
            "first": first, "last": last,
        }
    return clocks


def run_session(args, mode, corner, libs):
    environment = dict(os.environ)
    environment.pop("TIMING_VIEW", None)
    environment.update({
        "SIGNOFF_MODE": mode,
        "CLOCK_LEFS": " ".join(args.lef),
        "CLOCK_LIBS": " ".join(libs),
        "CLOCK_DEF": args.def_file,
        "CLOCK_SDC": args.sdc,
        "CLOCK_RC": args.rc,
    })
    command = shlex.split(args.openroad) + [SESSION]
    log = os.path.join(args.work, f"clock_tree_{mode}_{corner}.log")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {args.timeout} s"
    except OSError as error:
        return None, str(error)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not re.search(r"^DONE \d+$", result.stdout, re.M):
        return None, f"session ended with exit {result.returncode}, see {log}"
    return result.stdout, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of one level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="extraction rules")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--openroad", default="openroad -exit -no_init -no_splash -threads 4")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    faults = []
    passed = 0
    missing = [path for path in [args.def_file, args.sdc, args.rc] + args.lef + args.slow_libs + args.fast_libs
               if not os.path.isfile(path)]
    if missing:
        print(f"FAIL missing {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.work, exist_ok=True)

    print(f"{'mode':6} {'corner':6} {'clock':6} {'sinks':>6} {'insertion':>17} {'skew':>7}   "
          f"{'port registers':>14} {'insertion':>17} {'skew':>7}   {'clock slew':>10} {'limit':>6}")
    for mode in args.modes:
        for corner, libs in (("slow", args.slow_libs), ("fast", args.fast_libs)):
            text, error = run_session(args, mode, corner, libs)
            if error:
                faults.append(f"{mode} {corner}: {error}")
                print(f"FAIL {mode} {corner}: {error}")
                continue
            latency = latency_report(text)
            sinks = {match[0]: match[1:] for match in re.findall(r"^SINKS (\S+) (\d+) (\d+)$", text, re.M)}
            ports = {match[0]: match[1:] for match in re.findall(r"^PORTS (\S+) (\d+) (\S+) (\S+) (\S+) (\d+)$", text, re.M)}
            slews = {match[0]: match[1:] for match in re.findall(r"^SLEW (\S+) (\S+) (\S+) (\S+)$", text, re.M)}
            for clock in sorted(sinks):
                tree = latency.get(clock)
                count, unclocked = sinks[clock]
                if int(count) == 0 or tree is None or clock not in slews:
                    faults.append(f"{mode} {corner} {clock}: no sinks or no latency report")
                    print(f"FAIL {faults[-1]}")
                    continue
                if int(unclocked):
                    faults.append(f"{mode} {corner} {clock}: {unclocked} of {count} register clock pins see no clock")
                    print(f"FAIL {faults[-1]}")
                    continue
                registers, low, high, spread, macros = ports.get(clock, ("0", "0", "0", "0", "0"))
                slew, pin, limit = slews[clock]
                print(f"{mode:6} {corner:6} {clock:6} {count:>6} {tree['min']:7.1f} to {tree['max']:7.1f} "
                      f"{tree['skew']:7.1f}   {registers:>14} {float(low):7.1f} to {float(high):7.1f} {float(spread):7.1f}   "
                      f"{float(slew):10.1f} {limit:>6}")
                print(f"{'':21}earliest {tree['first']}, latest {tree['last']}")
                if int(macros):
                    print(f"{'':21}{macros} block clock pins on port paths are left to their own level")
                print(f"FIGURE clock_skew_{clock}_{mode}_{corner}_ps {tree['skew']:.1f}")
                print(f"FIGURE clock_insertion_{clock}_{mode}_{corner}_ps {tree['max']:.1f}")
                passed += 1
                if limit != "none" and float(slew) > float(limit):
                    over = re.findall(rf"^OVER {re.escape(clock)} (\S+) (\S+) (\S+)$", text, re.M)
                    for name, value, _ in sorted(over, key=lambda entry: -float(entry[1]))[:10]:
                        print(f"  {name} {float(value):.1f} ps")
                    faults.append(f"{mode} {corner} {clock}: {len(over)} clock pins over {limit} ps, worst {float(slew):.1f} at {pin}")
                    print(f"FAIL {faults[-1]}")
                else:
                    passed += 1
    print("insertion in ps from the clock port to the rising edge at each register and block clock pin, the earliest "
          "of the early analysis to the latest of the late one, with a block's own insertion delay added and no "
          "on-chip variation derates; skew is their difference")
    print(f"{passed} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
