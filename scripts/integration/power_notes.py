#!/usr/bin/env python3
"""Bump map, IR feed points and IR shares of the top."""

import argparse
import re
import tomllib

import notes

RAILS = ("VDD", "VSS")

# Static IR drop is signed off at the measured power, and the requirement
# holds at 1.25 times that power, so each limit stands for 1.25 times its
# value there (Bittern-EAP specification, IR budget).
WORKLOAD_FACTOR = 1.25


def read_toml(path, what):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except FileNotFoundError:
        notes.fail(f"{what} {path} is missing")
    except tomllib.TOMLDecodeError as error:
        notes.fail(f"{what} {path} does not parse: {error}")


def read_bumps(path):
    pad = None
    die = None
    bumps = []
    for number, line in enumerate(notes.read_text(path, "the bump list").splitlines(), 1):
        if match := re.fullmatch(r"# pad ([0-9.]+) um, die ([0-9.]+) x ([0-9.]+) um", line.strip()):
            pad = float(match.group(1))
            die = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("#") or not line.strip():
            continue
        elif match := re.fullmatch(r"(\w+) (-?[0-9.]+) (-?[0-9.]+)", line.strip()):
            if match.group(1) not in RAILS:
                notes.fail(f"{path} line {number}: {match.group(1)} is no supply rail")
            bumps.append((match.group(1), float(match.group(2)), float(match.group(3))))
        else:
            notes.fail(f"{path} line {number} does not parse: {line!r}")
    if pad is None:
        notes.fail(f"{path} does not give the pad size and the die")
    if not bumps:
        notes.fail(f"{path} lists no bump")
    return pad, die, bumps


def die_of(path):
    """The die of a DEF in um, read from its head."""
    units = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match.group(1))
            elif match := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                if not units:
                    notes.fail(f"{path} gives its die before its units")
                x0, y0, x1, y1 = (int(match.group(index)) / units for index in range(1, 5))
                return x1 - x0, y1 - y0
            elif number > 1000 or re.match(r"\s*(COMPONENTS|NETS|PINS) ", line):
                break
    notes.fail(f"{path} has no DIEAREA in its head")


def pitch(values, what):
    steps = {round(after - before, 3) for before, after in zip(values, values[1:])}
    if len(steps) != 1:
        notes.fail(f"the bump {what} are not evenly spaced: {sorted(steps)}")
    return steps.pop()


def limit(path):
    data = read_toml(path, "the limits")
    try:
        return float(data["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        notes.fail(f"{path} gives no [limits] ir_drop_pct")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="the bump list of the power grid stage")
    parser.add_argument("--def", dest="layout", required=True, help="the routed top's DEF, for its die")
    parser.add_argument("--hashes", required=True, help="sha256sum listing of the bump list")
    parser.add_argument("--sources", required=True, help="the IR analysis' feed points")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pad, die, bumps = read_bumps(args.bumps)
    digest = notes.hash_of(notes.hashes(args.hashes), args.bumps)
    try:
        layout = die_of(args.layout)
    except FileNotFoundError:
        notes.fail(f"the routed top's DEF {args.layout} is missing")
    if any(abs(one - other) > 0.001 for one, other in zip(die, layout)):
        notes.fail(f"the bump list is for a {die[0]} x {die[1]} um die, but the routed top is "
                   f"{layout[0]} x {layout[1]} um: the bump list is of another build")
    columns = sorted({x for rail, x, y in bumps})
    rows = sorted({y for rail, x, y in bumps}, reverse=True)
    sites = {}
    for rail, x, y in bumps:
        if (x, y) in sites:
            notes.fail(f"two bumps at ({x}, {y})")
        sites[(x, y)] = rail
    if len(sites) != len(columns) * len(rows):
        notes.fail(f"{len(sites)} bumps do not fill a grid of {len(columns)} columns and {len(rows)} rows")
    column_pitch = pitch(columns, "columns") if len(columns) > 1 else None
    row_pitch = pitch(sorted(rows), "rows") if len(rows) > 1 else None

    # Feed points: every one under the pad of a bump of its own rail
    power = read_toml(args.sources, "the feed points")
    try:
        sources = {rail: power["power"]["sources"][rail] for rail in RAILS}
    except (KeyError, TypeError):
        notes.fail(f"{args.sources} gives no [power] sources for both rails")
    half = pad / 2
    points = {site: 0 for site in sites}
    for rail, entries in sources.items():
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3):
                notes.fail(f"{args.sources}: a feed point of {rail} is not [layer, x, y]: {entry!r}")
            layer, x, y = entry
            under = [site for site in sites if abs(x - site[0]) <= half + 1e-6 and abs(y - site[1]) <= half + 1e-6]
            if len(under) != 1:
                notes.fail(f"the {rail} feed point ({x}, {y}) on {layer} lies under {len(under)} bumps")
            if sites[under[0]] != rail:
                notes.fail(f"the {rail} feed point ({x}, {y}) lies under a {sites[under[0]]} bump")
            points[under[0]] += 1
    empty = [site for site, count in points.items() if not count]
    if empty:
        notes.fail(f"{len(empty)} bumps have no feed point, the first at {empty[0]}")

    map_rows = [[f"{y:.2f}"] + [sites[(x, y)] for x in columns] for y in rows]
    map_table = notes.list_table(["y \\\\ x (um)"] + [f"{x:.2f}" for x in columns], map_rows)
    rail_rows = []
    for rail in RAILS:
        mine = [site for site in sites if sites[site] == rail]
        counts = sorted({points[site] for site in mine})
        each = f"{counts[0]}" if len(counts) == 1 else f"{counts[0]} to {counts[-1]}"
        rail_rows.append([rail, str(len(mine)), f"{len(sources[rail]):,}", each])
    rail_table = notes.list_table(["Rail", "Bumps", "Feed points", "Feed points a bump"], rail_rows)

    partition = limit(args.partition_limits)
    top = limit(args.top_limits)
    share_rows = [
        ["Partition", f"{partition:.1f}%", f"{partition * WORKLOAD_FACTOR:.2f}%"],
        ["Top", f"{top:.1f}%", f"{top * WORKLOAD_FACTOR:.2f}%"],
        ["Both, from the bump to a partition's cells", f"{partition + top:.1f}%",
         f"{(partition + top) * WORKLOAD_FACTOR:.2f}%"],
    ]
    share_table = notes.list_table(["Level", "Limit at the measured power", f"At {WORKLOAD_FACTOR} times the power"],
                                   share_rows)

    source = [
        f"The bump map comes from the bump list of the power grid stage in this release's build (SHA-256 "
        f"``{notes.short(digest)}``), on the die of the routed top. On that {die[0]:.3f} x {die[1]:.3f} um die, {len(sites)} bumps of {pad:.0f} um "
        f"stand in {len(columns)} columns and {len(rows)} rows" +
        (f" at a {column_pitch:.1f} um pitch" if column_pitch == row_pitch and column_pitch else "") +
        f", {sum(1 for rail in sites.values() if rail == 'VDD')} for VDD and "
        f"{sum(1 for rail in sites.values() if rail == 'VSS')} for VSS.",
        "",
    ]
    lines = notes.head("integration-notes", "scripts/integration/power_notes.py",
                       "the bump list of the power grid stage, the IR feed points and the limits of both levels")
    lines += notes.section("source", source)
    lines += notes.section("bumps", map_table)
    lines += notes.section("feed points", rail_table)
    lines += notes.section("shares", share_table)
    notes.write(args.out, lines)
    print(f"integration notes: {len(sites)} bumps and the IR shares in {args.out}")


if __name__ == "__main__":
    notes.run("power", main)
