#!/usr/bin/env python3
"""Holds the top's measured share of each partition port group to the
partition's committed budget.

The report comes from flow/top/partition_budgets.tcl (make budgets-top): one
line per group with its worst top-side delay over the eight partitions and
the outside budget that this delay calls for. The committed budgets are the
partition's [[timing.port]] entries in its sign-off configuration: for each
group, the tightest entry that names one of the group's ports. rst_n has no
port entry; its share of the one-cycle bound is given with --reset-budget-ps
(Bittern-EAP specification, Partition port budgets) and is held against the
worst delay itself, without uncertainty.

Exit 0 only if every group is found, parsed and within its budget.
"""
import argparse
import fnmatch
import re
import sys
import tomllib

# Group of the report, direction, a port of the group as the partition names it
GROUPS = {
    "lookup_req": ("output", "lookup_req_valid"),
    "counter_req": ("output", "counter_req_valid"),
    "cfg_out": ("output", "cfg_ack"),
    "mbist_out": ("output", "mbist_done"),
    "lookup_rsp": ("input", "lookup_rsp_valid"),
    "counter_rsp": ("input", "counter_rsp_valid"),
    "cfg_in": ("input", "cfg_req"),
    "mbist_in": ("input", "mbist_start"),
    "rst_n": ("input", "rst_n"),
    "ctx_in": ("input", "ctx_in_valid"),
    "ctx_out": ("output", "ctx_out_valid"),
}

LINE = re.compile(r"^(\w+)\s+(in|out)\s+((?:-?\d+\s+){8})\s*(-?[\d.]+)\s+(-?\d+)\s+(-?\d+)\s+(.*)$")


def committed(config, direction, port):
    """Budget (ps) that binds the port: entries after the catch-all can only
    raise the outside delay that the partition must stand, so the largest of
    the entries whose names match the port binds."""
    key = f"{direction}_ns"
    found = []
    for entry in config.get("timing", {}).get("port", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if key in entry and "modes" not in entry and any(fnmatch.fnmatch(port, name) for name in names):
            found.append(round(entry[key][1] * 1000))
    return max(found) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--reset-budget-ps", type=float, required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    rows = {}
    with open(args.report) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("group"):
        print(f"check budgets FAIL: {args.report} has no header line")
        return 1
    for line in lines[1:]:
        if line.startswith(("north:", "context:")) or not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            print(f"check budgets FAIL: line not understood: {line}")
            return 1
        rows[match.group(1)] = (float(match.group(4)), int(match.group(5)), match.group(7))

    failures = 0
    for group, (direction, port) in GROUPS.items():
        if group not in rows:
            print(f"check budgets {group} FAIL: not in the report")
            failures += 1
            continue
        worst, outside, where = rows[group]
        if group == "rst_n":
            budget = args.reset_budget_ps
            measured = worst
        else:
            budget = committed(config, direction, port)
            measured = outside
            if budget is None:
                print(f"check budgets {group} FAIL: no [[timing.port]] entry names {port}")
                failures += 1
                continue
        verdict = "pass" if measured <= budget else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"check budgets {group} {verdict}: top share {measured:g} ps against {budget:g} ps ({where})")
    extra = sorted(set(rows) - set(GROUPS))
    for group in extra:
        print(f"check budgets {group} FAIL: a group that the check does not know")
        failures += 1
    print(f"check budgets: {len(GROUPS) - failures} of {len(GROUPS)} groups within budget" if not extra else
          f"check budgets: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
