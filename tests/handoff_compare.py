#!/usr/bin/env python3
import argparse
import math
import re
import sys

FIGURES = ('slack_max', 'slack_min', 'arrival_max', 'arrival_min')


def read_figures(path):
    """{port: (kind, {figure: value})}, with None for a figure that is not timed."""
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 + len(FIGURES) or words[1] not in ('input', 'output', 'clock'):
                raise ValueError(f'{path}:{number}: cannot read "{line.strip()}"')
            values = {}
            for figure, word in zip(FIGURES, words[2:]):
                value = None if word == '-' else float(word)
                values[figure] = None if value is None or math.isinf(value) else value
            ports[words[0]] = (words[1], values)
    if not ports:
        raise ValueError(f'{path} holds no port')
    return ports


def port_times(kind, values):
    """The times that the block presents at a port, from the clock edge at its clock pin.

    For an input the latest and earliest arrival that meet setup and hold,
    for an output the latest and earliest arrival.
    """
    if kind == 'input':
        late = values['arrival_max'] + values['slack_max'] if values['slack_max'] is not None else None
        early = values['arrival_min'] - values['slack_min'] if values['slack_min'] is not None else None
        return {'setup requirement': late, 'hold requirement': early}
    return {'latest arrival': values['arrival_max'] if values['slack_max'] is not None else None,
            'earliest arrival': values['arrival_min'] if values['slack_min'] is not None else None}


def group(port):
    return re.sub(r'\[\d+\]$', '', port)


def compare(corner, flat, chip, bound, unbounded):
    """(rows, faults): the worst difference per port group and figure, chip less flat."""
    faults = []
    worst = {}
    for port in sorted(set(flat) | set(chip)):
        if port not in chip or port not in flat:
            faults.append(f'{corner}: {port} is only in the {"flat" if port in flat else "chip"} figures')
            continue
        kind, flat_values = flat[port]
        if chip[port][0] != kind:
            faults.append(f'{corner}: {port} is {kind} in flat timing, {chip[port][0]} in the chip load')
            continue
        if kind == 'clock':
            continue
        chip_values = chip[port][1]
        times = [(name, value, port_times(kind, chip_values)[name]) for name, value in port_times(kind, flat_values).items()]
        times += [(name, flat_values[name], chip_values[name]) for name in ('slack_max', 'slack_min')]
        for name, flat_time, chip_time in times:
            if (flat_time is None) != (chip_time is None):
                faults.append(f'{corner}: {port} {name} is timed only in the {"flat" if chip_time is None else "chip"} load')
                continue
            if flat_time is None:
                continue
            difference = chip_time - flat_time
            bounded = not name.startswith('slack') and port not in unbounded
            if bounded and abs(difference) > bound:
                faults.append(f'{corner}: {port} {name} {chip_time:.2f} ps against {flat_time:.2f} ps flat, '
                              f'{difference:+.2f} ps')
            key = (group(port) if port not in unbounded else port, name)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port, flat_time, chip_time, bounded)
    return worst, faults


def main():
    parser = argparse.ArgumentParser(description='port timing of the chip load of the hand-off set against flat timing')
    parser.add_argument('--corner', nargs=3, action='append', required=True, metavar=('NAME', 'FLAT', 'CHIP'))
    parser.add_argument('--bound', type=float, required=True, help='largest difference allowed, in ps')
    parser.add_argument('--unbounded', action='append', default=[], help='a port that is reported but not bounded')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    lines = []
    faults = []
    largest = (0.0, '')
    for corner, flat_path, chip_path in args.corner:
        try:
            flat, chip = read_figures(flat_path), read_figures(chip_path)
        except (OSError, ValueError) as error:
            print(f'FAIL {error}')
            return 1
        worst, found = compare(corner, flat, chip, args.bound, args.unbounded)
        faults += found
        lines.append(f'{corner}: {len(flat)} ports')
        lines.append(f'  {"ports":<16} {"figure":<18} {"flat ps":>10} {"chip ps":>10} {"chip - flat":>11}  port')
        for (name, figure), (difference, port, flat_time, chip_time, bounded) in sorted(worst.items()):
            mark = '' if bounded else '  (not bounded)'
            lines.append(f'  {name:<16} {figure:<18} {flat_time:>10.2f} {chip_time:>10.2f} {difference:>+11.2f}  {port}{mark}')
            if bounded and abs(difference) > abs(largest[0]):
                largest = (difference, f'{port} {figure} at {corner}')

    lines.append(f'largest bounded difference: {largest[0]:+.2f} ps, {largest[1]} (bound {args.bound:.1f} ps)')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(lines[-1])
    if faults:
        for fault in faults[:20]:
            print(f'FAIL {fault}')
        if len(faults) > 20:
            print(f'FAIL and {len(faults) - 20} more')
        return 1
    print(f'PASS chip load within {args.bound:.1f} ps of flat timing at every port, see {args.report}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
