#!/usr/bin/env python3
"""Scan chain list of the top from the chain trace of the final netlists."""

import argparse
import json
import re

import notes

# Shift groups (Bittern-EAP specification, Clocks): partitions 2g and 2g+1
# shift on scan_clk<g>, and the top's own flops on scan_clk0.
TOP = "bittern_eap"
TOP_GROUP = 0


def group_of(part):
    if part == TOP:
        return TOP_GROUP
    match = re.fullmatch(r"u_partition(\d+)", part)
    if not match:
        notes.fail(f"the chain trace names {part!r}, which is neither a partition nor the top")
    return int(match.group(1)) // 2


def chain_table(path):
    """{chain: (scan_in group, scan_out group)} from the shift constraints."""
    text = notes.read_text(path, "the shift constraints")
    match = re.search(r"foreach\s*\{\s*first\s+last\s+in_group\s+out_group\s*\}\s*\{([^}]*)\}", text)
    if not match:
        notes.fail(f"{path} holds no chain table (foreach {{first last in_group out_group}})")
    words = match.group(1).split()
    if not words or len(words) % 4 or not all(word.isdigit() for word in words):
        notes.fail(f"{path}: the chain table is not rows of four numbers")
    table = {}
    for row in range(0, len(words), 4):
        first, last, in_group, out_group = (int(word) for word in words[row:row + 4])
        for chain in range(first, last + 1):
            if chain in table:
                notes.fail(f"{path}: chain {chain} stands twice in the chain table")
            table[chain] = (in_group, out_group)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chains.json of make scan-shift-top")
    parser.add_argument("--trace-stamp", required=True, help="the stamp of the netlist that the trace read")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--hashes", required=True, help="sha256sum listing of the trace and the netlist")
    parser.add_argument("--constraints", required=True, help="the top's shift constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The trace must be of the final netlist
    listing = notes.hashes(args.hashes)
    netlist = notes.hash_of(listing, args.netlist)
    stamp = notes.read_text(args.trace_stamp, "the chain trace's input stamp").split()
    if len(stamp) < 2 or len(stamp[1]) != 64:
        notes.fail(f"{args.trace_stamp} is no input stamp")
    if stamp[1] != netlist:
        notes.fail(f"the chain trace read another netlist (SHA-256 {notes.short(stamp[1])}) than "
                   f"{args.netlist} (SHA-256 {notes.short(netlist)}): run make scan-shift-top")

    try:
        trace = json.loads(notes.read_text(args.chains, "the chain trace"))
        summary = trace["summary"]
        chains = trace["chains"]
        count = int(summary["chains"])
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        notes.fail(f"{args.chains} is not a chain trace: {error}")
    if summary.get("top") != TOP:
        notes.fail(f"{args.chains} traces {summary.get('top')!r}, not {TOP}")
    if summary.get("problems"):
        notes.fail(f"the chain trace found problems: {summary['problems'][:3]}")
    if summary.get("chained_flops") != summary.get("scan_flops") or summary.get("clean_ports") != count:
        notes.fail("the chain trace leaves scan flops off the chains or scan ports unclean")
    if [chain.get("chain") for chain in chains] != list(range(count)):
        notes.fail(f"{args.chains} does not list chains 0 to {count - 1} in order")
    table = chain_table(args.constraints)
    if sorted(table) != list(range(count)):
        notes.fail(f"the shift constraints' chain table does not cover chains 0 to {count - 1} once each")

    rows = []
    for chain in chains:
        number = chain["chain"]
        route = chain["route"]
        if not route or any(len(step) != 2 for step in route):
            notes.fail(f"chain {number} has no route that parses")
        parts = []
        groups = []
        latches = 0
        for name, flops in route:
            if name.startswith("latch "):
                latches += 1
                parts.append("lockup latch")
                continue
            groups.append(group_of(name))
            parts.append("the top's flops" if name == TOP else f"partition {name[len('u_partition'):]}")
        if not groups:
            notes.fail(f"chain {number} runs through no flop")
        crossings = sum(1 for before, after in zip(groups, groups[1:]) if before != after)
        if crossings != latches or latches != len(chain["latches"]):
            notes.fail(f"chain {number} crosses from one group to another {crossings} times, through {latches} lockup latches")
        if int(chain["length"]) > int(summary["max_flops"]):
            notes.fail(f"chain {number} holds {chain['length']} flops, more than {summary['max_flops']}")
        ends = (groups[0], groups[-1])
        if ends != table[number]:
            notes.fail(f"chain {number} runs from group {ends[0]} to group {ends[1]}, but the shift constraints "
                       f"time it from group {table[number][0]} to group {table[number][1]}")
        rows.append([str(number), f"scan_clk{ends[0]}", ", ".join(parts), f"{int(chain['length']):,}",
                     "yes" if chain["inverted"] else "no", f"scan_clk{ends[1]}"])

    source = [
        f"The chain list comes from the chain trace of the final netlists in this release's build (the top's "
        f"netlist with SHA-256 ``{notes.short(netlist)}``). It holds {count} chains and "
        f"{int(summary['chained_flops']):,} scan flops, {int(summary['min_length'])} to "
        f"{int(summary['max_length'])} flops a chain, with {int(summary['latches'])} lockup latches, and on every "
        f"chain the scan input reaches only the first flop and the scan output carries only the last.",
        "",
    ]
    lines = notes.head("integration-notes", "scripts/integration/scan_notes.py",
                       "the chain trace of make scan-shift-top and the shift constraints")
    lines += notes.section("source", source)
    lines += notes.section("chains", notes.csv_table(
        ["Chain", "scan_in timed to", "Path", "Flops", "Inverted", "scan_out timed to"], rows, [8, 14, 40, 8, 10, 14]))
    notes.write(args.out, lines)
    print(f"integration notes: {count} chains in {args.out}")


if __name__ == "__main__":
    notes.run("scan", main)
