#!/usr/bin/env python3
"""Hold ends of a layout by class, with the parts of their clock paths."""
import argparse
import collections
import csv
import re
import statistics


def end_class(row):
    end = row["end"]
    start = "port" if "/" not in row["start"] else "register"
    pin = end.rsplit("/", 1)[-1] if "/" in end else "port"
    if end.startswith("u_tile"):
        kind = "tile input"
    elif ".u_macro/" in end:
        kind = "SRAM input"
    elif "/" not in end:
        kind = "output port"
    elif pin in ("SI", "SE", "D"):
        kind = pin
    else:
        kind = "other " + pin
    return f"{start} to {kind}"


def number(text):
    return None if text == "NA" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--margin", type=float, default=10.0)
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    with open(args.table) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            groups[end_class(row)].append(row)
    if not groups:
        raise SystemExit(f"no ends in {args.table}")

    print(f"{'class':26s} {'ends':>5s} {'<0':>5s} {'slack':>7s} {'worst':>7s} {'skew':>6s} {'derate':>7s} "
          f"{'credit':>7s} {'launch':>7s} {'apart':>5s} {'leaf':>5s}")
    for name, rows in sorted(groups.items(), key=lambda item: -len(item[1])):
        slacks = [float(row["slack"]) for row in rows]
        skews, derates, credits, launches, apart = [], [], [], [], []
        same_leaf = 0
        for row in rows:
            lmin, lmax, cmin, cmax, kmin, kmax = (number(row[key]) for key in (
                "launch_min", "launch_max", "capture_min", "capture_max", "common_min", "common_max"))
            if lmin is None or cmin is None:
                continue
            credit = 0.0 if kmin is None else kmax - kmin
            skews.append((cmin + cmax) / 2 - (lmin + lmax) / 2)
            derates.append((cmax - cmin) / 2 + (lmax - lmin) / 2 - credit)
            credits.append(credit)
            launches.append(float(row["arrival"]) - lmin)
            shared, ldepth, cdepth = (int(row[key]) for key in ("shared", "launch_depth", "capture_depth"))
            apart.append(max(ldepth, cdepth) - shared)
            same_leaf += shared == ldepth == cdepth
        median = lambda values: f"{statistics.median(values):7.1f}" if values else "     NA"
        print(f"{name:26s} {len(rows):5d} {sum(s < 0 for s in slacks):5d} {statistics.median(slacks):7.1f} "
              f"{min(slacks):7.1f} {median(skews)[1:]} {median(derates)} {median(credits)} {median(launches)} "
              f"{median(apart)[2:]} {same_leaf:5d}")


if __name__ == "__main__":
    main()
