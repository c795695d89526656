"""Bump pitch check of the top"""

import argparse
import math
import re
import sys
import tomllib

# Coordinates are written to the nanometre
EPSILON = 0.0015
NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or fields[0] not in NETS:
                raise InputError(f"{path}:{number}: not 'NET X Y': {text}")
            try:
                bumps.append((fields[0], float(fields[1]), float(fields[2])))
            except ValueError:
                raise InputError(f"{path}:{number}: not 'NET X Y': {text}")
    if not bumps:
        raise InputError(f"{path}: no bumps")
    return bumps


def read_sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    try:
        sources = data["power"]["sources"]
    except KeyError:
        raise InputError(f"{path}: no [power] sources")
    points = []
    for net, entries in sources.items():
        if net not in NETS:
            raise InputError(f"{path}: sources of an unknown net {net}")
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise InputError(f"{path}: source {entry} is not [LAYER, X, Y]")
            points.append((net, entry[0], float(entry[1]), float(entry[2])))
    for net in NETS:
        if not any(point[0] == net for point in points):
            raise InputError(f"{path}: no sources for {net}")
    return points


def read_def(path):
    """Die box and M9 straps {net: [(x0, y0, x1, y1)]} in microns."""
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                header = re.match(r"\s*-\s+(\S+)", line)
                if header:
                    net = header.group(1)
                    continue
                wire = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
                if wire and net in straps:
                    width = float(wire.group(1))
                    x0, y0 = float(wire.group(2)), float(wire.group(3))
                    x1 = x0 if wire.group(4) == "*" else float(wire.group(4))
                    y1 = y0 if wire.group(5) == "*" else float(wire.group(5))
                    half = width / 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    elif y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        raise InputError(f"{path}: diagonal M9 wire: {line.strip()}")
                    straps[net].append(box)
    if units is None or die is None:
        raise InputError(f"{path}: no units or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for net in NETS:
        if not straps[net]:
            raise InputError(f"{path}: no M9 straps of {net}")
        straps[net] = [tuple(value * scale for value in box) for box in straps[net]]
    return die, straps


def on_grid(value, origin, pitch):
    steps = (value - origin) / pitch
    return abs(steps - round(steps)) * pitch <= EPSILON, round(steps)


def check(bumps, points, die, straps, pitch, pad):
    results = []

    def rule(name, failures, summary):
        results.append((name, failures, summary))

    # one grid
    x0 = min(bump[1] for bump in bumps)
    y0 = min(bump[2] for bump in bumps)
    sites = {}
    off_grid = []
    for net, x, y in bumps:
        fits_x, column = on_grid(x, x0, pitch)
        fits_y, row = on_grid(y, y0, pitch)
        if not (fits_x and fits_y):
            off_grid.append(f"{net} bump at ({x:.3f}, {y:.3f}) is off the grid from ({x0:.3f}, {y0:.3f})")
        elif (column, row) in sites:
            off_grid.append(f"two bumps on site ({column}, {row})")
        else:
            sites[(column, row)] = net
    rule("grid", off_grid, f"{len(bumps)} bumps on one {pitch:g} um grid from ({x0:.3f}, {y0:.3f})")

    # spacing
    closest = math.inf
    too_close = []
    for index, (net, x, y) in enumerate(bumps):
        for other_net, other_x, other_y in bumps[index + 1:]:
            distance = math.hypot(x - other_x, y - other_y)
            closest = min(closest, distance)
            if distance < pitch - EPSILON:
                too_close.append(f"{net} ({x:.3f}, {y:.3f}) and {other_net} ({other_x:.3f}, {other_y:.3f}) are {distance:.1f} um apart")
    rule("spacing", too_close, f"closest bumps {closest:.1f} um apart, at least {pitch:g}")

    # checkerboard, which needs the grid
    crossed = []
    if off_grid:
        crossed.append("no grid to alternate on")
    else:
        even = {net for (column, row), net in sites.items() if (column + row) % 2 == 0}
        odd = {net for (column, row), net in sites.items() if (column + row) % 2 == 1}
        if len(even) != 1 or len(odd) != 1 or even == odd:
            for (column, row), net in sorted(sites.items()):
                for neighbour in ((column + 1, row), (column, row + 1)):
                    if sites.get(neighbour) == net:
                        crossed.append(f"site ({column}, {row}) and its neighbour {neighbour} are both {net}")
            if not crossed:
                crossed.append(f"even sites hold {sorted(even)}, odd sites {sorted(odd)}")
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in NETS}
    rule("checkerboard", crossed, f"VDD and VSS alternate, {counts['VDD']} VDD and {counts['VSS']} VSS")

    # count against the die
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    columns = int(math.floor((die_width - pad) / pitch + EPSILON)) + 1
    rows = int(math.floor((die_height - pad) / pitch + EPSILON)) + 1
    miscounted = []
    if len(bumps) != columns * rows:
        miscounted.append(f"{len(bumps)} bumps, but the {die_width:.3f} x {die_height:.3f} um die has {columns} x {rows} = {columns * rows} sites")
    if abs(counts["VDD"] - counts["VSS"]) > 1:
        miscounted.append(f"{counts['VDD']} VDD against {counts['VSS']} VSS")
    half = pad / 2
    for net, x, y in bumps:
        if x - half < die[0] - EPSILON or x + half > die[2] + EPSILON or y - half < die[1] - EPSILON or y + half > die[3] + EPSILON:
            miscounted.append(f"{net} pad at ({x:.3f}, {y:.3f}) leaves the die")
    rule("count", miscounted, f"{len(bumps)} bumps, {columns} x {rows} sites on the {die_width:.3f} x {die_height:.3f} um die")

    # feed points
    misplaced = []
    fed = {index: 0 for index in range(len(bumps))}
    for net, layer, x, y in points:
        if layer != "M9":
            misplaced.append(f"{net} feed point ({x:.3f}, {y:.3f}) is on {layer}, not M9")
            continue
        owners = [index for index, bump in enumerate(bumps)
                  if bump[0] == net and abs(x - bump[1]) <= half + EPSILON and abs(y - bump[2]) <= half + EPSILON]
        if not owners:
            misplaced.append(f"{net} feed point ({x:.3f}, {y:.3f}) is inside no {net} pad")
        for index in owners:
            fed[index] += 1
        if not any(box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON for box in straps[net]):
            misplaced.append(f"{net} feed point ({x:.3f}, {y:.3f}) is on no M9 strap of {net}")
    for index, count in fed.items():
        if count == 0:
            net, x, y = bumps[index]
            misplaced.append(f"{net} bump at ({x:.3f}, {y:.3f}) has no feed point")
    rule("feed", misplaced, f"{len(points)} feed points inside their bumps' pads on M9 straps of their nets")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bumps", required=True, help="bump list of the power grid stage")
    parser.add_argument("--sources", required=True, help="sign-off power configuration with the feed points")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the power grid stage or later")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
    arguments = parser.parse_args()
    try:
        bumps = read_bumps(arguments.bumps)
        points = read_sources(arguments.sources)
        die, straps = read_def(arguments.def_file)
    except (OSError, InputError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"check bumps FAIL: {error}")
        return 1
    failed = False
    for name, failures, summary in check(bumps, points, die, straps, arguments.pitch, arguments.pad):
        if failures:
            failed = True
            print(f"check bumps {name} FAIL: {len(failures)} faults")
            for failure in failures[:10]:
                print(f"  {failure}")
            if len(failures) > 10:
                print(f"  and {len(failures) - 10} more")
        else:
            print(f"check bumps {name} PASS: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
