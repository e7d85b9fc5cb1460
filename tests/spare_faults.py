#!/usr/bin/env python3
import argparse
import re
import sys


def split_section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    entries = [entry for entry in re.findall(r"[^;]*;", match.group(2)) if entry.strip()]
    return match, entries


def join_section(text, match, name, entries):
    body = "".join(entry if entry.startswith("\n") else "\n" + entry for entry in entries)
    return text[:match.start()] + f"{name} {len(entries)} ;{body}\n" + text[match.end(2):]


def entry_name(entry):
    match = re.match(r"\s*- (\S+)", entry)
    if not match:
        raise ValueError(f"cannot read entry: {entry.strip()[:80]}")
    return match.group(1)


def split_head(entry):
    # connections stand before the first '+' of the entry
    cut = entry.find(" + ")
    return (entry, "") if cut < 0 else (entry[:cut], entry[cut:])


def drop_pins(entry, pins):
    head, tail = split_head(entry)
    for instance, pin in pins:
        head = re.sub(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\) ?", "", head)
    return head + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF with spare islands")
    parser.add_argument("--output", required=True)
    parser.add_argument("--remove-island", action="append", default=[], metavar="NAME")
    parser.add_argument("--open-input", action="append", default=[], metavar="INST/PIN")
    args = parser.parse_args()
    if not args.remove_island and not args.open_input:
        parser.error("give --remove-island or --open-input")

    try:
        text = open(args.design).read()

        # islands: their cells, the pins of those cells on any net, and their tie nets
        match, components = split_section(text, "COMPONENTS")
        removed = set()
        kept = []
        for entry in components:
            name = entry_name(entry)
            if any(name.startswith(island + "_") for island in args.remove_island):
                removed.add(name)
            else:
                kept.append(entry)
        for island in args.remove_island:
            if not any(name.startswith(island + "_") for name in removed):
                raise ValueError(f"no cell of island {island}")
        text = join_section(text, match, "COMPONENTS", kept)

        match, nets = split_section(text, "NETS")
        ties = {island + "_low" for island in args.remove_island}
        opened = [tuple(item.rsplit("/", 1)) for item in args.open_input]
        if any(len(pin) != 2 for pin in opened):
            raise ValueError("--open-input takes INST/PIN")
        found = set()
        kept = []
        for entry in nets:
            name = entry_name(entry)
            if name in ties:
                ties.discard(name)
                continue
            head = split_head(entry)[0]
            pins = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if instance in removed or (instance, pin) in opened]
            if pins:
                entry = drop_pins(entry, pins)
                found.update(pin for pin in pins if pin in opened)
                if not re.search(r"\(\s*\S+\s+\S+\s*\)", split_head(entry)[0]):
                    continue
            kept.append(entry)
        if ties:
            raise ValueError(f"no tie net {' '.join(sorted(ties))}")
        missing = [f"{instance}/{pin}" for instance, pin in opened if (instance, pin) not in found]
        if missing:
            raise ValueError(f"{' '.join(missing)} is on no net")
        text = join_section(text, match, "NETS", kept)

        open(args.output, "w").write(text)
    except (OSError, ValueError) as error:
        print(f"spare_faults: {args.design}: {error}", file=sys.stderr)
        return 1

    for island in args.remove_island:
        print(f"removed island {island} and its tie net")
    for item in args.open_input:
        print(f"took {item} off its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
