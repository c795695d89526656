#!/usr/bin/env python3
"""Judges the top's per-corner timing summary (make top-corners) against the
closing margins: every mode at every corner must have at least the given setup
and hold slack. Each line reads 'MODE CORNER setup|hold wns X tns Y violators N'.
A line that does not parse, or a mode, corner and check that has no line,
fails the judgement."""
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (\S+) (setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+) violators (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--setup-ps", type=float, required=True)
    parser.add_argument("--hold-ps", type=float, required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()
    found = {}
    failed = False
    with open(args.summary) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                print(f"judge corners FAIL: line {number} does not parse: {line}")
                failed = True
                continue
            mode, corner, check, wns = match.group(1), match.group(2), match.group(3), float(match.group(4))
            found[(mode, corner, check)] = wns
    for mode in args.modes.split():
        for corner in args.corners.split():
            for check, margin in (("setup", args.setup_ps), ("hold", args.hold_ps)):
                key = (mode, corner, check)
                if key not in found:
                    print(f"judge corners FAIL: {mode} {corner} {check} is missing")
                    failed = True
                    continue
                wns = found[key]
                verdict = "pass" if wns >= margin else "FAIL"
                failed |= verdict == "FAIL"
                print(f"judge corners {mode} {corner} {check} {verdict}: {wns:+.1f} ps against {margin:+.1f} ps")
    print("judge corners: " + ("FAIL" if failed else "all modes and corners within the margins"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
