#!/usr/bin/env python3
"""SLVT share of cells, hold-buffer share of cell area and utilization, per level and for the chip.

Reads each level's DEF and the LEF views of every master it places.

Counted cells are the placed standard cells other than fill, decap and tap
cells; macros and hardened partitions are not cells. A cell is SLVT when its
master ends in _ASAP7_75t_SL.

A hold buffer is an instance that hold repair put in or resized: one named
hold<N> (the name that the repair gives every buffer it inserts), or any
instance of a delay cell HB*. The flow bars the HB cells everywhere except
during hold repair, so an HB cell elsewhere (a port buffer or a rebuffer) is
one that hold repair resized, and its whole area counts.

Utilization is the area of the counted cells plus the macros, over the core
area, which is the bounding box of the placement rows.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d")


class Failure(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                SITE_HEIGHT[name] = float(size.group(1))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Failure(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            sizes[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1) if kind else "CORE")
    if not sizes:
        raise Failure("no LEF macro read")
    return sizes


def def_unescape(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    text = read_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise Failure(f"{path}: no DESIGN or UNITS line")
    dbu = int(units.group(1))

    # Core: the bounding box of the rows
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                      text, re.M)
    if len(rows) != len(re.findall(r"^ROW\s", text, re.M)) or not rows:
        raise Failure(f"{path}: ROW lines that do not parse")
    site = re.search(r"^ROW\s+\S+\s+(\S+)", text, re.M).group(1)
    if site not in SITE_HEIGHT:
        raise Failure(f"{path}: rows of unknown site {site}")
    left = min(int(x) for x, y, nx, ny, sx, sy in rows)
    bottom = min(int(y) for x, y, nx, ny, sx, sy in rows)
    right = max(int(x) + int(nx) * int(sx) for x, y, nx, ny, sx, sy in rows)
    top = max(int(y) + round(SITE_HEIGHT[site] * dbu) for x, y, nx, ny, sx, sy in rows)
    core_area = (right - left) * (top - bottom) / dbu / dbu

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared}, {len(statements)} found")
    instances = []
    for statement in statements:
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Failure(f"{path}: component that does not parse: {statement[:80]}")
        name, master = def_unescape(match.group(1)), match.group(2)
        if master not in sizes:
            raise Failure(f"{path}: master {master} of {name} is in no LEF given")
        instances.append((name, master))
    return design.group(1), core_area, instances


# Row heights of the sites, in microns, from the LEF views
SITE_HEIGHT = {}


def census(instances, sizes):
    figures = dict(cells=0, slvt=0, cell_area=0.0, hold_count=0, hold_area=0.0, hold_inserted=0,
                   hold_resized=0, hold_resized_area=0.0, macro_area=0.0, physical=0, blocks={})
    for name, master in instances:
        area, kind = sizes[master]
        if kind.startswith("BLOCK") or kind == "RING" or kind == "PAD" or kind == "COVER":
            figures["macro_area"] += area
            figures["blocks"][master] = figures["blocks"].get(master, 0) + 1
            continue
        if PHYSICAL.match(master):
            figures["physical"] += 1
            continue
        figures["cells"] += 1
        figures["cell_area"] += area
        if SLVT.search(master):
            figures["slvt"] += 1
        inserted = bool(HOLD_NAME.match(name))
        if inserted or DELAY_CELL.match(master):
            figures["hold_count"] += 1
            figures["hold_area"] += area
            figures["hold_inserted" if inserted else "hold_resized"] += 1
            if not inserted:
                figures["hold_resized_area"] += area
    if not figures["cells"]:
        raise Failure("no standard cell counted")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", required=True, help="the partition's final DEF")
    parser.add_argument("--top", help="the top's DEF; without it only the partition is judged")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every placed master")
    parser.add_argument("--slvt-max-pct", type=float, default=25.0)
    parser.add_argument("--hold-max-pct", type=float, default=8.0)
    parser.add_argument("--utilization-pct", type=float, default=52.0)
    parser.add_argument("--utilization-tolerance", type=float, default=0.5,
                        help="points around the target, so that the figure rounds to it")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        levels = []
        name, core_area, instances = read_def(args.partition, sizes)
        partition = census(instances, sizes)
        partition.update(core_area=core_area, design=name)
        levels.append(("partition " + name, args.partition, partition, 1))
        if args.top:
            top_name, top_core, top_instances = read_def(args.top, sizes)
            top = census(top_instances, sizes)
            top.update(core_area=top_core, design=top_name)
            copies = top["blocks"].get(name, 0)
            if copies == 0:
                raise Failure(f"{args.top} places no {name}")
            levels.append(("top " + top_name, args.top, top, 1))
    except (Failure, OSError) as error:
        print(f"shares ERROR {error}")
        return 1

    failures = []
    print(f"{'level':28} {'cells':>8} {'SLVT':>7} {'SLVT %':>7} {'cell um2':>10} {'hold':>6} "
          f"{'hold um2':>9} {'hold %':>7}")

    def line(label, figures):
        slvt_pct = 100.0 * figures["slvt"] / figures["cells"]
        hold_pct = 100.0 * figures["hold_area"] / figures["cell_area"]
        print(f"{label:28} {figures['cells']:8d} {figures['slvt']:7d} {slvt_pct:7.2f} {figures['cell_area']:10.1f} "
              f"{figures['hold_count']:6d} {figures['hold_area']:9.1f} {hold_pct:7.2f}")
        if slvt_pct > args.slvt_max_pct:
            failures.append(f"{label}: SLVT {slvt_pct:.2f}% of cells, limit {args.slvt_max_pct}%")
        if hold_pct >= args.hold_max_pct:
            failures.append(f"{label}: hold buffers {hold_pct:.2f}% of cell area, limit under {args.hold_max_pct}%")
        return slvt_pct, hold_pct

    for label, path, figures, count in levels:
        line(label, figures)
    if args.top:
        chip = {key: partition[key] * copies + top[key] for key in ("cells", "slvt", "cell_area", "hold_count", "hold_area")}
        line(f"chip (top + {copies} x partition)", chip)

    print()
    for label, path, figures, count in levels:
        print(f"{label}: hold buffers {figures['hold_inserted']} inserted (hold<N>), "
              f"{figures['hold_resized']} resized to delay cells ({figures['hold_resized_area']:.1f} um2); "
              f"{figures['physical']} fill and tap cells left out; from {path}")

    utilization = 100.0 * (partition["cell_area"] + partition["macro_area"]) / partition["core_area"]
    print(f"partition utilization {utilization:.2f}%: cells {partition['cell_area']:.1f} um2 + macros "
          f"{partition['macro_area']:.1f} um2 over core {partition['core_area']:.1f} um2 "
          f"(target {args.utilization_pct}% +- {args.utilization_tolerance})")
    if abs(utilization - args.utilization_pct) > args.utilization_tolerance:
        failures.append(f"partition utilization {utilization:.2f}%, target {args.utilization_pct}% "
                        f"+- {args.utilization_tolerance}")
    if not args.top:
        print("note: no top DEF given, so the top and the chip are not judged")

    for failure in failures:
        print(f"shares FAIL {failure}")
    print("shares FAIL" if failures else "shares PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
