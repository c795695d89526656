#!/usr/bin/env python3
"""Copy of a Liberty view with every value of one arc's table moved, for the comparison's self-test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--port', required=True)
    parser.add_argument('--timing-type', required=True)
    parser.add_argument('--related-pin', required=True)
    parser.add_argument('--table', required=True, help='such as rise_constraint or cell_fall')
    parser.add_argument('--shift', type=float, required=True, help='ps added to every value')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(arguments.liberty) as channel:
        lines = channel.read().split('\n')

    # The pin's group, then its timing group of that type and clock, then the table
    start = next((n for n, line in enumerate(lines) if line.strip() == f'pin("{arguments.port}") {{'), None)
    if start is None:
        sys.exit(f"no pin {arguments.port}")
    depth = 0
    timing = None
    edited = 0
    for number in range(start, len(lines)):
        line = lines[number]
        if line.strip() == 'timing() {':
            timing = {'first': number, 'type': None, 'related': None}
        elif timing is not None and line.strip() == f'timing_type : {arguments.timing_type};':
            timing['type'] = arguments.timing_type
        elif timing is not None and line.strip() == f'related_pin : "{arguments.related_pin}";':
            timing['related'] = arguments.related_pin
        elif timing and timing['type'] and timing['related'] and line.strip().startswith(f'{arguments.table}('):
            row = number + 1
            while True:
                values = re.search(r'"([^"]*)"', lines[row])
                if not values:
                    sys.exit(f"no values under line {number + 1}")
                moved = ','.join(f'{float(value) + arguments.shift:g}' for value in values.group(1).split(','))
                lines[row] = lines[row][:values.start(1)] + moved + lines[row][values.end(1):]
                edited += 1
                if lines[row].rstrip().endswith(');'):
                    break
                row += 1
            print(f"{arguments.port} {arguments.timing_type} {arguments.table}: {edited} rows from line {row - edited + 2} "
                  f"moved by {arguments.shift:+g} ps")
            break
        depth += line.count('{') - line.count('}')
        if depth == 0 and number > start:
            break
    if not edited:
        sys.exit(f"no {arguments.timing_type} arc to {arguments.related_pin} with a {arguments.table} table at {arguments.port}")
    with open(arguments.out, 'w') as channel:
        channel.write('\n'.join(lines))


if __name__ == '__main__':
    main()
