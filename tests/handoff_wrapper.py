#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path, block):
    """{name: direction} of the signal pins of the block's macro."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf'^MACRO {re.escape(block)}\s*$(.*?)^END {re.escape(block)}\s*$', text, re.M | re.S)
    if not macro:
        raise ValueError(f'{path} has no macro {block}')
    pins = {}
    for name, body in re.findall(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', macro.group(1), re.M | re.S):
        use = re.search(r'USE (\w+)', body)
        if use and use.group(1) in ('POWER', 'GROUND'):
            continue
        direction = re.search(r'DIRECTION (\w+)', body)
        if not direction or direction.group(1) not in ('INPUT', 'OUTPUT'):
            raise ValueError(f'pin {name} has no input or output direction')
        pins[name] = direction.group(1).lower()
    if not pins:
        raise ValueError(f'macro {block} in {path} has no signal pin')
    return pins


def buses(pins):
    """[(name, direction, width or None)] with each bus once, its bits 0 to width - 1."""
    bits = {}
    for pin, direction in pins.items():
        found = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
        name, index = (found.group(1), int(found.group(2))) if found else (pin, None)
        bits.setdefault(name, []).append((index, direction))
    ports = []
    for name, members in sorted(bits.items()):
        directions = {direction for _, direction in members}
        if len(directions) != 1:
            raise ValueError(f'bus {name} mixes directions')
        indices = sorted(index for index, _ in members)
        if indices == [None]:
            ports.append((name, directions.pop(), None))
        elif None in indices or indices != list(range(len(indices))):
            raise ValueError(f'bus {name} is not numbered 0 to {len(indices) - 1}')
        else:
            ports.append((name, directions.pop(), len(indices)))
    return ports


def main():
    parser = argparse.ArgumentParser(description='a chip-side wrapper that takes every pin of a block to a port')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--block', required=True)
    parser.add_argument('--wrapper', default='chip')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    try:
        ports = buses(read_pins(args.lef, args.block))
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1

    lines = [f'// written by tests/handoff_wrapper.py from {args.lef}', f'module {args.wrapper} (']
    declarations = [f'  {direction} {f"[{width - 1}:0] " if width else ""}{name}' for name, direction, width in ports]
    lines.append(',\n'.join(declarations))
    lines += [');', f'  {args.block} u_block (']
    lines.append(',\n'.join(f'    .{name}({name})' for name, _, _ in ports))
    lines += ['  );', 'endmodule', '']
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'{args.output}: {len(ports)} ports, {sum(width or 1 for _, _, width in ports)} bits')
    return 0


if __name__ == '__main__':
    sys.exit(main())
