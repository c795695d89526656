#!/usr/bin/env python3
"""Verdict on a scan shift log, or on a self-test run on a copy broken on purpose."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--broken", help="comma-separated chains that must fail")
    parser.add_argument("--shorter", type=int, help="flops that each broken chain must lose")
    parser.add_argument("--unknown", action="store_true", help="each broken chain must show unknown bits")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"scan shift {arguments.name}: FAIL, no log ({error})")

    passed, failed, measured, errors = set(), {}, {}, []
    for line in lines:
        found = re.match(r"chain (\d+) length (\d+) inverted (\d) compared (\d+) PASS$", line)
        if found:
            passed.add(int(found.group(1)))
            continue
        found = re.match(r"chain (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+) unknown (\d+) FAIL$", line)
        if found:
            failed[int(found.group(1))] = {"length": int(found.group(2)), "unknown": int(found.group(6))}
            continue
        found = re.match(r"chain (\d+) measured length (\d+) inverted (\d)$", line)
        if found:
            measured.setdefault(int(found.group(1)), []).append(int(found.group(2)))
            continue
        if "ERROR" in line:
            errors.append(line)
    final = next((line for line in reversed(lines) if line.startswith("SCAN SHIFT ")), "")
    summary = next((line for line in lines if line.startswith("scan shift: ") and "chains failed" in line), "")
    for line in lines:
        if line.startswith("scan shift: ") and "chains," in line:
            print(f"scan shift {arguments.name}: {line[len('scan shift: '):]}")
    if summary:
        print(f"scan shift {arguments.name}: {summary[len('scan shift: '):]}")
    judged = passed | set(failed)

    problems = []
    if judged != set(range(arguments.chains)):
        problems.append(f"{arguments.chains - len(judged & set(range(arguments.chains)))} of {arguments.chains} chains not judged")
    if arguments.broken is None:
        problems += errors[:5]
        for chain, result in sorted(failed.items()):
            lengths = ", ".join(str(length) for length in measured.get(chain, [])) or "none"
            problems.append(f"chain {chain}: traced {result['length']} flops, measured {lengths}, {result['unknown']} unknown bits")
        if final != "SCAN SHIFT PASS":
            problems.append(f"final line '{final}'")
        for problem in problems:
            print(f"scan shift {arguments.name}: {problem}")
        print(f"scan shift {arguments.name}: {'FAIL' if problems else 'PASS'}")
        sys.exit(1 if problems else 0)

    # The broken copy must fail on the broken chains alone, each shorter by
    # --shorter flops or with unknown bits where asked.
    broken = {int(chain) for chain in arguments.broken.split(",")}
    if final != "SCAN SHIFT FAIL":
        problems.append(f"the broken copy gave '{final}'")
    if set(failed) != broken:
        problems.append(f"failed chains {sorted(failed)}, expected {sorted(broken)}")
    unexpected = [line for line in errors if "clocked in shift" in line]
    if unexpected:
        problems.append(unexpected[0])
    for chain in sorted(broken & set(failed)):
        result = failed[chain]
        lengths = measured.get(chain, [])
        print(f"scan shift {arguments.name}: chain {chain} failed as it should: traced {result['length']} flops, "
              f"measured {', '.join(map(str, lengths)) or 'no length'}, {result['unknown']} unknown bits")
        if arguments.shorter is not None and lengths != [result["length"] - arguments.shorter]:
            problems.append(f"chain {chain} measured {lengths}, expected {result['length'] - arguments.shorter}")
        if arguments.unknown and result["unknown"] == 0:
            problems.append(f"chain {chain} shows no unknown bits")
    for problem in problems:
        print(f"scan shift {arguments.name}: self-test problem: {problem}")
    print(f"scan shift {arguments.name}: self-test {'FAIL' if problems else 'PASS (the broken copy fails)'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
