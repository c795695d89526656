#!/usr/bin/env python3
"""Verdicts on the flat timing sessions.

  judge.py session LOG REPORT     the session ran to its end, with no unexpected warning
  judge.py flat REPORT...         no negative slack, and a path across a level boundary
  judge.py boundaries REPORT      hold into and out of the lockup latches of each group boundary
"""

import re
import sys
from pathlib import Path

# Warnings that the timer gives on the kit's views, each with the reason it
# may stand. Any other warning or error fails the session.
EXPECTED_WARNINGS = [
    # The kit's Liberty puts timing groups on some output pins of the
    # simple cells; the reader skips them, and the cells keep their arcs.
    (re.compile(r"^Warning 1212: \S+asap7sc7p5t_SIMPLE_\w+_nldm_211120\.lib\.gz line \d+, "
                r"timing group from output port\.$"), "timing group on an output pin in the kit's Liberty"),
]

LINES = {
    "head": re.compile(r"^flat-timing mode (\S+) corner (\S+) check (\S+) top (\S+)$"),
    "worst": re.compile(r"^worst (setup|hold) (-?[\d.]+) ps at (\S+) \((\S+)\)$"),
    "violators": re.compile(r"^violating endpoints (\d+)$"),
    "crossing": re.compile(r"^crossing (\d+) (-?[\d.]+) ps from (\S+) \((\S+)\) to (\S+) \((\S+)\)$"),
    "boundary": re.compile(r"^boundary (\d) (into|from) latches (\d+) timed (\d+) elsewhere (\d+) "
                           r"worst (none|(-?[\d.]+) ps from (\S+) to (\S+))$"),
    "complete": re.compile(r"^complete in (\d+) s$"),
    "annotation": re.compile(r"^annotation (.*)$"),
}


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"{path}: no report (the session did not end)")
    found = {"crossings": [], "boundaries": [], "file": str(path)}
    for line in path.read_text().splitlines():
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if not match:
                continue
            if key == "crossing":
                found["crossings"].append(match.groups())
            elif key == "boundary":
                found["boundaries"].append(match.groups())
            else:
                found[key] = match.groups()
    for key in ("head", "worst", "violators", "complete", "annotation"):
        if key not in found:
            raise ValueError(f"{path}: no '{key}' line")
    return found


def session(log, report):
    log = Path(log)
    if not log.is_file():
        print(f"session FAIL {log}: no log")
        return 1
    unexpected = []
    expected = {}
    for line in log.read_text(errors="replace").splitlines():
        if not re.match(r"^(Warning|Error)\b", line):
            continue
        for pattern, reason in EXPECTED_WARNINGS:
            if pattern.match(line):
                expected[reason] = expected.get(reason, 0) + 1
                break
        else:
            unexpected.append(line)
    try:
        found = read_report(report)
    except ValueError as error:
        print(f"session FAIL {error}")
        return 1
    for reason, count in expected.items():
        print(f"session note: {count} warnings let pass ({reason})")
    if unexpected:
        for line in unexpected[:20]:
            print(f"session unexpected: {line}")
        print(f"session FAIL {log}: {len(unexpected)} unexpected warnings or errors")
        return 1
    print(f"session PASS {report}: {' '.join(found['head'])}, {found['complete'][0]} s")
    return 0


def flat(reports):
    failures = []
    print(f"{'mode':8} {'corner':6} {'check':6} {'worst ps':>9} {'failing':>7} {'crossing ps':>11}  worst crossing path")
    for path in reports:
        try:
            found = read_report(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        mode, corner, check, top = found["head"]
        worst = float(found["worst"][1])
        violators = int(found["violators"][0])
        crossings = found["crossings"]
        if crossings:
            rank, slack, begin, begin_level, end, end_level = crossings[0]
            cross = f"{float(slack):11.1f}  {begin} ({begin_level}) -> {end} ({end_level})"
        else:
            cross = f"{'none':>11}"
            failures.append(f"{mode} {corner}: no path across a level boundary")
        print(f"{mode:8} {corner:6} {check:6} {worst:9.1f} {violators:7d} {cross}")
        if worst < 0 or violators:
            failures.append(f"{mode} {corner} {check}: worst {worst:.1f} ps, {violators} failing endpoints "
                            f"(worst at {found['worst'][2]})")
        for rank, slack, begin, begin_level, end, end_level in crossings:
            if float(slack) < 0:
                failures.append(f"{mode} {corner} {check}: crossing path {slack} ps from {begin} to {end}")
                break
    for failure in failures:
        print(f"flat-timing FAIL {failure}")
    print("flat-timing FAIL" if failures else "flat-timing PASS")
    return 1 if failures else 0


def boundaries(report):
    failures = []
    try:
        found = read_report(report)
    except ValueError as error:
        print(f"shift-hold FAIL {error}")
        return 1
    mode, corner, check, top = found["head"]
    if (mode, check) != ("shift", "hold"):
        print(f"shift-hold FAIL {report} is {mode} {check}, not shift hold")
        return 1
    seen = set()
    print(f"shift hold at {corner}, flat ({report})")
    print(f"{'boundary':>8} {'side':5} {'latches':>7} {'timed':>5} {'worst ps':>9}  path")
    for group, side, latches, timed, elsewhere, worst, slack, begin, end in found["boundaries"]:
        seen.add((group, side))
        latches, timed, elsewhere = int(latches), int(timed), int(elsewhere)
        label = f"{2 * int(group) + 1}->{2 * int(group) + 2}"
        path = f"{begin} -> {end}" if slack is not None else ""
        print(f"{label:>8} {side:5} {latches:7d} {timed:5d} {worst if slack is None else float(slack):>9}  {path}")
        if latches == 0:
            failures.append(f"boundary {label}: no lockup latch found")
        elif timed < latches:
            failures.append(f"boundary {label} {side}: {latches - timed} of {latches} latches without a timed path")
        if elsewhere:
            failures.append(f"boundary {label} {side}: {elsewhere} paths end or start outside the two partitions")
        if slack is not None and float(slack) < 0:
            failures.append(f"boundary {label} {side}: hold slack {slack} ps")
    for group in "012":
        for side in ("into", "from"):
            if (group, side) not in seen:
                failures.append(f"boundary {2 * int(group) + 1}->{2 * int(group) + 2} {side}: not reported")
    for failure in failures:
        print(f"shift-hold FAIL {failure}")
    print("shift-hold FAIL" if failures else "shift-hold PASS")
    return 1 if failures else 0


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "session" and len(arguments) == 2:
        return session(*arguments)
    if command == "flat":
        return flat(arguments)
    if command == "boundaries" and len(arguments) == 1:
        return boundaries(arguments[0])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
