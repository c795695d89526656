#!/usr/bin/env python3
"""Run-time copy of a sequential Liberty file without the clock gates' condition.

The kit's integrated clock gates (ICG*) carry a 'when' condition on their
clock-to-output arc, (ENA) + (!ENA * SE). OpenROAD's timer then passes no
clock edge through a gate whose SE is held at 1 by case analysis, which in
shift mode is every gate: the registers behind the gates go untimed, and the
port budgets count from another register than sign-off's, which times them.
The copy drops that condition from the arcs to the gates' output GCLK
alone (their pulse width checks and power groups keep it), in the cells
named ICG*, and says at its head that it is a copy. It fails unless it
dropped exactly --expect conditions, so that a kit file of another kind is
never copied unchanged.
"""
import argparse
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
GROUP = re.compile(r'^\s*(timing|internal_power|leakage_power)\s*\(')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--expect", type=int, required=True, help="conditions the source must hold")
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.readlines()
    kept, dropped, cell, pin, group = [], 0, None, None, None
    for line in lines:
        match = CELL.match(line)
        if match:
            cell, pin, group = match.group(1), None, None
        match = PIN.match(line)
        if match:
            pin, group = match.group(1), None
        match = GROUP.match(line)
        if match:
            group = match.group(1)
        if CONDITION.match(line) and pin == "GCLK" and group == "timing":
            if cell is None or not cell.startswith("ICG"):
                sys.exit(f"ungate: {args.source}: the clock gate's condition stands in cell {cell}, not a clock gate")
            dropped += 1
            continue
        kept.append(line)
    if dropped != args.expect:
        sys.exit(f"ungate: {args.source}: {dropped} clock gate conditions found, {args.expect} expected")
    with open(args.copy, "w") as stream:
        stream.write(f"/* Run-time copy of {args.source}, written by scripts/ungate_liberty.py: "
                     f"the {dropped} clock gates' 'when' conditions on the clock arc dropped, "
                     f"as sign-off times them. Not for the repository. */\n")
        stream.writelines(kept)
    print(f"ungate: {args.copy}: {dropped} conditions dropped")


if __name__ == "__main__":
    main()
