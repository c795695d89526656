#!/usr/bin/env python3
"""Repeater spacing and delay of the top's long wires, from the kit's wire values and buffer tables."""

import argparse
import gzip
import math
import os
import re
import sys

# Layers of the spine: M4 and M6 horizontal, M5 and M7 vertical
LAYERS = ("M4", "M5", "M6", "M7")

# Candidate repeaters, each in RVT and LVT
BUFFERS = ("BUFx4", "BUFx6f", "BUFx8", "BUFx12f")
THRESHOLDS = (("RVT", "R"), ("LVT", "L"))

# Input slew (ps) at which drive resistance and intrinsic delay are read
TYPICAL_SLEW = 40.0

# The clock tree's slew target at the slow corner (ps), which the shift
# clock trunks keep as well
CLOCK_SLEW = 45.0

# Spine track budget (specification, Spine track budget)
SPINE_HEIGHT = 102.0
TRACK_USE = 0.70

# Partition pins and the crossbars along the spine (um): the pins of
# partition p lie about its middle, and the crossbars at mid-spine
PARTITION_STEP = 72.72
PARTITION_MIDDLE = 33.4
MID_SPINE = 290.0
PARTITION_RUNS = tuple((abs(PARTITION_MIDDLE + PARTITION_STEP * p - MID_SPINE), 50.0) for p in range(8))

# Engine ports along the north edge (um) and their register-to-middle runs
ENGINE_RUNS = tuple((abs(x - MID_SPINE), 50.0) for x in (70, 216, 363, 509))
COUNTER_RUNS = tuple((abs(x - MID_SPINE), 50.0) for x in (143, 435))

# Long-wire classes: horizontal and vertical layer; the longest run (um,
# across and down); every run as (wires, across, down) for the repeater
# count; wires at the busiest cut; the window (ps) and where it comes from
CLASSES = (
    dict(name="lookup returns", horizontal="M6", vertical="M7", longest=(290, 100),
         runs=[(139,) + run for run in PARTITION_RUNS], cut=4 * 139,
         window=735, source="budget of lookup_rsp"),
    dict(name="counter/meter returns", horizontal="M6", vertical="M7", longest=(290, 100),
         runs=[(75,) + run for run in PARTITION_RUNS], cut=4 * 75,
         window=500, source="budget of counter_rsp"),
    dict(name="lookup requests", horizontal="M4", vertical="M5", longest=(290, 100),
         runs=[(141,) + run for run in PARTITION_RUNS], cut=4 * 141,
         window=690, source="budget of lookup_req"),
    dict(name="counter/meter requests", horizontal="M6", vertical="M7", longest=(290, 100),
         runs=[(44,) + run for run in PARTITION_RUNS], cut=4 * 44,
         window=580, source="budget of counter_req"),
    dict(name="engine port buses", horizontal="M4", vertical="M5", longest=(270, 50),
         runs=[(286,) + run for run in ENGINE_RUNS] + [(126,) + run for run in COUNTER_RUNS], cut=330 + 362 + 6,
         window=970, source="one cycle, less uncertainty"),
    # down the spine from the north pin, each way along it, and a short branch to each pin
    dict(name="rst_n", horizontal="M6", vertical="M7", longest=(257, 102),
         runs=[(1, 0, 90), (1, 252, 0), (1, 257, 0), (8, 0, 12)], cut=1,
         window=500, source="the top's share of one cycle"),
    dict(name="test_mode, scan_en, mbist_mode", horizontal="M4", vertical="M5", longest=(522, 77),
         runs=[(3, 522, 0), (24, 0, 77)], cut=3,
         window=4000, source="budget of the mode pins"),
    # to the synchronizer at mid-spine, then from it each way and down
    dict(name="mbist_start", horizontal="M4", vertical="M5", longest=(277, 45),
         runs=[(1, 290, 32), (1, 277, 0), (1, 232, 0), (8, 0, 45)], cut=1,
         window=635, source="budget of mbist_start"),
)

# Other wires at the busiest cut, by layer
OTHER_WIRES = (
    ("config bus, without its selects", "M6", 76),
    ("config bus selects", "M4", 5),
    ("scan data (chains 40 to 99 and up to 88 of the top's)", "M4", 208),
    ("mbist_done and mbist_fail", "M4", 2),
)

# A class's repeated run may take this share of its window on the platform's
# values, and the whole window on the rules' dense-bus values
WINDOW_SHARE = 0.5

# Shift clock trunks, each from its west-edge port to its clock mux:
# horizontal and vertical length (um)
TRUNKS = (
    ("scan_clk0 to the group 0 mux", (70, 73)),
    ("scan_clk0 to the top's own mux", (288, 26)),
    ("scan_clk1 to the group 1 mux", (215, 73)),
    ("scan_clk2 to the group 2 mux", (361, 73)),
    ("scan_clk3 to the group 3 mux", (506, 73)),
)
TRUNK_LAYERS = ("M6", "M7")

SEARCH_STEP = 1.0
SEARCH_LONGEST = 1500.0


def fail(message):
    print(f"long_wires: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        fail(f"{where}: cannot read numbers from '{text.strip()[:60]}'")


# Liberty

def group_body(text, kind, name, where):
    """Text inside the braces of the first group KIND (NAME)."""
    match = re.search(r"\b%s\s*\(\s*\"?%s\"?\s*\)\s*\{" % (kind, re.escape(name)), text)
    if not match:
        fail(f"{where}: no {kind} ({name})")
    return text[match.end():closing_brace(text, match.end(), where)]


def closing_brace(text, start, where):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.start()
    fail(f"{where}: unbalanced braces")


def groups(text, kind):
    """Bodies of every group KIND (...) at any depth."""
    bodies = []
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % kind, text):
        bodies.append(text[match.end():closing_brace(text, match.end(), kind)])
    return bodies


def attribute(body, name, where):
    # some attributes in the kit's Liberty end at the line, without a semicolon
    match = re.search(r"\b%s\s*:\s*\"?([^\";\n]+)\"?\s*;?" % name, body)
    if not match:
        fail(f"{where}: no {name}")
    return match.group(1).strip()


def number_attribute(body, name, where):
    value = attribute(body, name, where)
    try:
        return float(value)
    except ValueError:
        fail(f"{where}: {name} is '{value}', not a number")


class Table:
    def __init__(self, slews, loads, values, where):
        if len(slews) < 2 or len(loads) < 2:
            fail(f"{where}: table needs two indices of two points or more")
        if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
            fail(f"{where}: {len(values)} rows for {len(slews)} x {len(loads)} indices")
        self.slews = slews
        self.loads = loads
        self.values = values

    @staticmethod
    def segment(index, value):
        position = 0
        while position < len(index) - 2 and value > index[position + 1]:
            position += 1
        low, high = index[position], index[position + 1]
        return position, (value - low) / (high - low)

    def __call__(self, slew, load):
        # bilinear, and linear beyond the last points, as the timer does
        row, slew_part = self.segment(self.slews, slew)
        column, load_part = self.segment(self.loads, load)
        corner = self.values
        near = corner[row][column] + load_part * (corner[row][column + 1] - corner[row][column])
        far = corner[row + 1][column] + load_part * (corner[row + 1][column + 1] - corner[row + 1][column])
        return near + slew_part * (far - near)


def read_table(library, timing, name, where):
    match = re.search(r"\b%s\s*\(\s*(\w*)\s*\)\s*\{" % name, timing)
    if not match:
        fail(f"{where}: no {name} table")
    body = timing[match.end():closing_brace(timing, match.end(), where)]
    where = f"{where} {name}"
    template = match.group(1)
    indices = {}
    for index in ("index_1", "index_2"):
        found = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"\s*\)" % index, body)
        if found:
            indices[index] = numbers(found.group(1), where)
    variables = ("input_net_transition", "total_output_net_capacitance")
    if template and template != "scalar":
        template_body = group_body(library, "lu_table_template", template, where)
        variables = (attribute(template_body, "variable_1", where), attribute(template_body, "variable_2", where))
        for index in ("index_1", "index_2"):
            if index not in indices:
                found = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"\s*\)" % index, template_body)
                if not found:
                    fail(f"{where}: no {index} in the table or its template {template}")
                indices[index] = numbers(found.group(1), where)
    if set(indices) != {"index_1", "index_2"}:
        fail(f"{where}: indices missing")
    found = re.search(r"\bvalues\s*\(((?:\s*\\?\s*\"[^\"]*\"\s*,?)+)\s*\\?\s*\)", body)
    if not found:
        fail(f"{where}: no values")
    rows = [numbers(row, where) for row in re.findall(r"\"([^\"]*)\"", found.group(1))]
    if variables == ("input_net_transition", "total_output_net_capacitance"):
        return Table(indices["index_1"], indices["index_2"], rows, where)
    if variables == ("total_output_net_capacitance", "input_net_transition"):
        columns = [list(column) for column in zip(*rows)]
        return Table(indices["index_2"], indices["index_1"], columns, where)
    fail(f"{where}: unexpected table variables {variables}")


class Buffer:
    def __init__(self, library, path, cell, threshold):
        where = f"{os.path.basename(path)}: {cell}"
        body = group_body(library, "cell", cell, os.path.basename(path))
        input_pin = group_body(body, "pin", "A", where)
        output_pin = group_body(body, "pin", "Y", where)
        self.name = cell.split("_")[0]
        self.threshold = threshold
        self.area = number_attribute(body, "area", where)
        self.input_capacitance = number_attribute(input_pin, "capacitance", f"{where} pin A")
        if re.search(r"\bmax_transition\s*:", input_pin):
            self.max_slew = number_attribute(input_pin, "max_transition", f"{where} pin A")
        else:
            self.max_slew = number_attribute(library, "default_max_transition", where)
        self.max_load = number_attribute(output_pin, "max_capacitance", f"{where} pin Y")
        arcs = [timing for timing in groups(output_pin, "timing")
                if re.search(r"\brelated_pin\s*:\s*\"A\"", timing)]
        if len(arcs) != 1:
            fail(f"{where}: {len(arcs)} timing arcs from A to Y, expected one")
        self.delay = {edge: read_table(library, arcs[0], f"cell_{edge}", where) for edge in ("rise", "fall")}
        self.slew = {edge: read_table(library, arcs[0], f"{edge}_transition", where) for edge in ("rise", "fall")}
        self.fit()

    def fit(self):
        """Drive resistance (kohm, ps per fF) and intrinsic delay (ps) from a
        straight line through the delay table at the typical input slew"""
        slopes, intercepts = [], []
        for edge in ("rise", "fall"):
            loads = self.delay[edge].loads
            delays = [self.delay[edge](TYPICAL_SLEW, load) for load in loads]
            mean_load = sum(loads) / len(loads)
            mean_delay = sum(delays) / len(delays)
            slope = sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, delays)) \
                / sum((load - mean_load) ** 2 for load in loads)
            slopes.append(slope)
            intercepts.append(mean_delay - slope * mean_load)
        self.resistance = sum(slopes) / 2
        self.intrinsic = sum(intercepts) / 2
        self.self_capacitance = self.intrinsic / self.resistance

    def stage(self, edge, wire, length):
        """Delay (ps) and input slew (ps) of one repeater and its wire segment
        in a long chain of equal stages. The cell sees the whole segment as
        its load, and the wire adds its Elmore delay; the slew at the next
        input is the cell's output slew widened by the wire's ln(9) Elmore."""
        resistance, capacitance = wire
        load = capacitance * length + self.input_capacitance
        elmore = 0.5 * resistance * capacitance * length ** 2 + resistance * length * self.input_capacitance
        slew = TYPICAL_SLEW
        for _ in range(200):
            cell = self.delay[edge](slew, load)
            arriving = math.hypot(self.slew[edge](slew, load), math.log(9) * elmore)
            if abs(arriving - slew) < 1e-4:
                break
            slew = arriving
        return cell + elmore, arriving, load


def read_buffers(paths):
    buffers = {}
    for threshold, suffix in THRESHOLDS:
        path = paths[threshold]
        library = read_text(path)
        for name in BUFFERS:
            cell = f"{name}_ASAP7_75t_{suffix}"
            buffers[(name, threshold)] = Buffer(library, path, cell, threshold)
    return buffers


# Wire values

def read_platform_rc(path):
    text = read_text(path)
    layers = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        layers[layer] = (float(resistance), float(capacitance))
    signal = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    for layer in LAYERS:
        if layer not in layers:
            fail(f"{path}: no set_layer_rc for {layer}")
    if not signal:
        fail(f"{path}: no set_wire_rc -signal")
    return layers, (float(signal.group(1)), float(signal.group(2)))


def read_lef_layers(path):
    text = read_text(path)
    layers = {}
    for layer in LAYERS:
        match = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (layer, layer), text, re.M | re.S)
        if not match:
            fail(f"{path}: no LAYER {layer}")
        body = match.group(1)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        if not (direction and pitch and width):
            fail(f"{path}: LAYER {layer} lacks a direction, pitch or width")
        layers[layer] = (direction.group(1).lower(), float(pitch.group(1)), float(width.group(1)))
    return layers


def read_rules_rc(path, lef):
    """Resistance and capacitance per um of a wire between neighbours at
    minimum spacing, with the layers below and above it filled"""
    text = read_text(path)
    layers = {}
    for layer in LAYERS:
        level = int(layer[1:])
        resistance = re.search(r"^Metal %d RESOVER 0\s*\nDIST count \d+ width \S+\s*\n\S+ \S+ \S+ (\S+)"
                               % level, text, re.M)
        table = re.search(r"^Metal %d OVER %d UNDER %d\s*\nDIST count \d+ width \S+\s*\n(.*?)^END DIST"
                          % (level, level - 1, level + 1), text, re.M | re.S)
        if not (resistance and table):
            fail(f"{path}: no resistance or no coupling table for {layer}")
        rows = [[float(value) for value in line.split()] for line in table.group(1).strip().splitlines()]
        _, pitch, width = lef[layer]
        spacing = pitch - width
        for low, high in zip(rows, rows[1:]):
            if low[0] <= spacing <= high[0]:
                part = (spacing - low[0]) / (high[0] - low[0])
                coupling = low[1] + part * (high[1] - low[1])
                fringe = low[2] + part * (high[2] - low[2])
                break
        else:
            fail(f"{path}: {layer} table does not cover a spacing of {spacing} um")
        # the rules give pF per um
        layers[layer] = (float(resistance.group(1)), (2 * coupling + fringe) * 1000)
    return layers


# Repeated wire

def best_spacing(buffer, wire):
    """Spacing (um) with the least delay per um, its delay (ps per mm) and the
    slew at the repeater inputs, within the input slew and output load limits"""
    best = None
    steps = int(SEARCH_LONGEST / SEARCH_STEP)
    for step in range(1, steps + 1):
        length = step * SEARCH_STEP
        stages = [buffer.stage(edge, wire, length) for edge in ("rise", "fall")]
        slew = max(stage[1] for stage in stages)
        if slew > buffer.max_slew or stages[0][2] > buffer.max_load:
            break
        per_mm = max(stage[0] for stage in stages) / length * 1000
        if best is None or per_mm < best[1]:
            best = (length, per_mm, slew)
    if best is None:
        fail(f"{buffer.name} {buffer.threshold}: no spacing within the slew limit")
    return best


def slew_spacing(buffer, wire, limit):
    """Longest spacing whose repeater inputs stay within LIMIT ps, and its delay (ps per mm)"""
    found = None
    steps = int(SEARCH_LONGEST / SEARCH_STEP)
    for step in range(1, steps + 1):
        length = step * SEARCH_STEP
        stages = [buffer.stage(edge, wire, length) for edge in ("rise", "fall")]
        if max(stage[1] for stage in stages) > limit:
            break
        found = (length, max(stage[0] for stage in stages) / length * 1000)
    if found is None:
        fail(f"{buffer.name} {buffer.threshold}: slew above {limit} ps at any spacing")
    return found


def classic_spacing(buffer, wire):
    resistance, capacitance = wire
    return math.sqrt(2 * buffer.resistance * (buffer.input_capacitance + buffer.self_capacitance)
                     / (resistance * capacitance))


# Choice per class

def run_delay(rates, horizontal, vertical):
    """Delay (ps) of a repeated run at the given rates (ps per mm)"""
    return (horizontal * rates[0] + vertical * rates[1]) / 1000


def choose(entry, buffers, results):
    """The smallest RVT buffer, then the smallest LVT one, whose longest run
    fits the class's share of its window, and all of it on the rules' values"""
    order = sorted(buffers, key=lambda key: (key[1] != "RVT", buffers[key].area))
    for key in order:
        platform = (results[key + (entry["horizontal"],)][1], results[key + (entry["vertical"],)][1])
        rules = (results[key + ("rules " + entry["horizontal"],)][1],
                 results[key + ("rules " + entry["vertical"],)][1])
        delay = run_delay(platform, *entry["longest"])
        bound = run_delay(rules, *entry["longest"])
        if delay <= WINDOW_SHARE * entry["window"] and bound <= entry["window"]:
            return key, platform, delay, bound
    fail(f"{entry['name']}: no repeater keeps the longest run within {WINDOW_SHARE:.0%} of {entry['window']} ps")


# Output

def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def section(lines, name, body):
    lines += [f".. begin {name}", ""] + body + ["", f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--rvt", required=True, help="slow-corner Liberty of the RVT buffers")
    parser.add_argument("--lvt", required=True, help="slow-corner Liberty of the LVT buffers")
    parser.add_argument("--clock-slew", type=float, default=CLOCK_SLEW, help="slew target of the clock trunks (ps)")
    parser.add_argument("--out", required=True, help="folder for the full figures")
    parser.add_argument("--rst", required=True, help="generated tables for the specification")
    args = parser.parse_args()

    lef = read_lef_layers(os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef"))
    platform, default = read_platform_rc(os.path.join(args.platform, "setRC.tcl"))
    rules = read_rules_rc(os.path.join(args.platform, "rcx_patterns.rules"), lef)
    buffers = read_buffers({"RVT": args.rvt, "LVT": args.lvt})

    for layer, (direction, _, _) in lef.items():
        expected = "horizontal" if layer in ("M4", "M6") else "vertical"
        if direction != expected:
            fail(f"{layer} is {direction} in the technology LEF, the spine plan takes it as {expected}")

    # Wire models: the platform's per layer, the flow's estimate, the rules' dense bus
    wires = {layer: platform[layer] for layer in LAYERS}
    wires["default"] = default
    for layer in LAYERS:
        wires[f"rules {layer}"] = rules[layer]

    results = {}
    for key, buffer in buffers.items():
        for wire_name, wire in wires.items():
            results[key + (wire_name,)] = best_spacing(buffer, wire)

    # Classes
    chosen = []
    for entry in CLASSES:
        key, rates, delay, bound = choose(entry, buffers, results)
        spacing = results[key + (entry["horizontal"],)][0]
        repeaters = sum(wires_in_run * math.ceil((across + down) / spacing)
                        for wires_in_run, across, down in entry["runs"])
        per_wire = math.ceil(sum(entry["longest"]) / spacing)
        chosen.append((entry, key, spacing, rates, delay, bound, per_wire, repeaters))

    # Shift clock trunks: the RVT buffer with the least delay at the spacing
    # that keeps the clock slew
    horizontal_layer, vertical_layer = TRUNK_LAYERS
    trunk = {}
    for key, buffer in buffers.items():
        if key[1] == "RVT":
            trunk[key] = {layer: slew_spacing(buffer, wires[layer], args.clock_slew) for layer in ("M5", "M6", "M7")}
    trunk_key = min(trunk, key=lambda key: trunk[key][horizontal_layer][1])
    trunk_figures = trunk[trunk_key]
    trunk_spacing = min(trunk_figures[horizontal_layer][0], trunk_figures[vertical_layer][0])

    # Tracks at the busiest cut
    cut = [(entry["name"], entry["horizontal"], entry["cut"]) for entry in CLASSES]
    cut.append(("shift clock trunks", horizontal_layer, 4))
    cut += list(OTHER_WIRES)
    tracks = {layer: SPINE_HEIGHT / lef[layer][1] for layer in ("M4", "M6")}
    used = {layer: sum(count for _, cut_layer, count in cut if cut_layer == layer) for layer in tracks}

    # Full figures
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "buffers.txt"), "w") as report:
        report.write("# buffer vt  Cin_fF  Rd_kohm  intrinsic_ps  Cself_fF  max_slew_ps  max_load_fF  area_um2\n")
        for (name, threshold), buffer in buffers.items():
            report.write(f"{name:8} {threshold} {buffer.input_capacitance:7.3f} {buffer.resistance:8.4f} "
                         f"{buffer.intrinsic:12.2f} {buffer.self_capacitance:9.2f} {buffer.max_slew:11.0f} "
                         f"{buffer.max_load:11.2f} {buffer.area:9.5f}\n")
    with open(os.path.join(args.out, "spacing.txt"), "w") as report:
        report.write("# buffer vt wire r_kohm_per_um c_fF_per_um classic_um best_um ps_per_mm slew_ps\n")
        for (name, threshold, wire_name), (length, per_mm, slew) in results.items():
            wire = wires[wire_name]
            classic = classic_spacing(buffers[(name, threshold)], wire)
            report.write(f"{name:8} {threshold} {wire_name:9} {wire[0]:.5f} {wire[1]:.4f} {classic:8.1f} "
                         f"{length:7.0f} {per_mm:8.1f} {slew:7.1f}\n")
    with open(os.path.join(args.out, "clock_trunks.txt"), "w") as report:
        report.write(f"# buffer vt layer spacing_um ps_per_mm at a slew of {args.clock_slew:.0f} ps\n")
        for (name, threshold), figures in trunk.items():
            for layer, (length, per_mm) in figures.items():
                report.write(f"{name:8} {threshold} {layer} {length:5.0f} {per_mm:7.1f}\n")
    with open(os.path.join(args.out, "classes.txt"), "w") as report:
        report.write("# class | buffer | spacing_um | ps_per_mm across, down | longest_run_ps | rules_ps | "
                     "window_ps | repeaters per wire | repeaters\n")
        for entry, key, spacing, rates, delay, bound, per_wire, repeaters in chosen:
            report.write(f"{entry['name']} | {key[0]} {key[1]} | {spacing:.0f} | {rates[0]:.1f}, {rates[1]:.1f} | "
                         f"{delay:.1f} | {bound:.1f} | {entry['window']} | {per_wire} | {repeaters}\n")

    # Tables for the specification
    lines = [
        ".. Generated by make long-wires (scripts/long_wires.py) from the kit's technology LEF, wire values,",
        "   extraction rules and slow-corner buffer Liberty. Change the script, not this file.",
        "",
    ]

    rows = []
    for layer in LAYERS:
        direction, pitch, _ = lef[layer]
        resistance, capacitance = platform[layer]
        rules_resistance, rules_capacitance = rules[layer]
        change = rules_resistance * rules_capacitance / (resistance * capacitance) - 1
        rows.append([layer, direction, f"{pitch:.3f}", f"{resistance * 1000:.1f}", f"{capacitance:.3f}",
                     f"{rules_resistance * 1000:.1f}", f"{rules_capacitance:.3f}", f"{100 * change:+.0f}%"])
    rows.append(["flow's estimate", "any", "", f"{default[0] * 1000:.1f}", f"{default[1]:.3f}", "", "", ""])
    section(lines, "wire values", list_table(
        ["Layer", "Direction", "Pitch (um)", "r (ohm/um)", "c (fF/um)", "r, rules (ohm/um)",
         "c, rules, dense bus (fF/um)", "r x c, rules against platform"], rows))

    rows = []
    for (name, threshold), buffer in buffers.items():
        rows.append([f"{name} {threshold}", f"{buffer.input_capacitance:.2f}", f"{buffer.resistance * 1000:.0f}",
                     f"{buffer.intrinsic:.1f}", f"{buffer.self_capacitance:.1f}",
                     f"{classic_spacing(buffer, platform['M4']):.0f}", f"{classic_spacing(buffer, platform['M6']):.0f}"])
    section(lines, "buffers", list_table(
        ["Buffer", "Input capacitance (fF)", "Drive resistance (ohm)", "Intrinsic delay (ps)",
         "Intrinsic delay over drive resistance (fF)", "Classic spacing, M4 (um)", "Classic spacing, M6 (um)"],
        rows))

    rows = []
    for (name, threshold), buffer in buffers.items():
        row = [f"{name} {threshold}"]
        slews = []
        for wire_name in ("M4", "M6", "M5", "M7", "default"):
            length, per_mm, slew = results[(name, threshold, wire_name)]
            row.append(f"{length:.0f} / {per_mm:,.0f}")
            slews.append(slew)
        row.append(f"{min(slews):.0f} to {max(slews):.0f}")
        rows.append(row)
    section(lines, "spacing", list_table(
        ["Buffer", "M4", "M6", "M5", "M7", "Flow's estimate", "Slew at the inputs (ps)"], rows))

    rows = []
    for entry, key, spacing, rates, delay, bound, per_wire, repeaters in chosen:
        rows.append([entry["name"], f"{entry['horizontal']}, {entry['vertical']}", f"{key[0]} {key[1]}",
                     f"{spacing:.0f}", f"{rates[0]:.0f}, {rates[1]:.0f}",
                     f"{entry['longest'][0]} + {entry['longest'][1]}", f"{delay:.0f} ({bound:.0f})",
                     f"{entry['window']:,} ({entry['source']})", f"{repeaters:,}"])
    section(lines, "classes", list_table(
        ["Class", "Layers, across and down", "Repeater", "Spacing (um)", "ps/mm across and down",
         "Longest run, across and down (um)", "Its delay (ps), on the rules' values in parentheses",
         "Window (ps)", "Repeaters in all"], rows))

    rows = [[name, layer, f"{count:,}"] for name, layer, count in cut]
    for layer in ("M4", "M6"):
        rows.append([f"{layer} in all, of {tracks[layer]:,.0f} tracks ({TRACK_USE * tracks[layer]:,.0f} at 70%)",
                     layer, f"{used[layer]:,} ({100 * used[layer] / tracks[layer]:.1f}%)"])
    total = sum(used.values())
    rows.append([f"both, of {sum(tracks.values()):,.0f} tracks ({TRACK_USE * sum(tracks.values()):,.0f} at 70%)",
                 "M4, M6", f"{total:,} ({100 * total / sum(tracks.values()):.1f}%)"])
    section(lines, "tracks", list_table(["Wires at the busiest cut", "Layer", "Tracks"], rows))

    rows = []
    for (name, threshold), figures in trunk.items():
        rows.append([f"{name} {threshold}"] + [f"{figures[layer][0]:.0f} / {figures[layer][1]:,.0f}"
                                               for layer in ("M6", "M7", "M5")])
    section(lines, "clock spacing", list_table(
        ["Buffer", "M6", "M7", "M5, as the flow estimates clock wires"], rows))

    rows = []
    for name, (across, down) in TRUNKS:
        routed = run_delay((trunk_figures[horizontal_layer][1], trunk_figures[vertical_layer][1]), across, down)
        estimated = run_delay((trunk_figures["M5"][1], trunk_figures["M5"][1]), across, down)
        rows.append([name, f"{across} + {down}", f"{math.ceil((across + down) / trunk_spacing)}",
                     f"{routed:.0f}", f"{estimated:.0f}"])
    section(lines, "trunks", [
        f"The trunks take {trunk_key[0]} {trunk_key[1]} every {trunk_spacing:.0f} um.", ""] + list_table(
        ["Trunk", "Across and down (um)", "Repeaters", f"Delay on {horizontal_layer} and {vertical_layer} (ps)",
         "Delay as estimated on M5 (ps)"], rows))

    text = "\n".join(lines)
    for path in (os.path.join(args.out, "long_wires.rst"), args.rst):
        with open(path, "w") as output:
            output.write(text)
    print(f"long_wires: {len(buffers)} buffers, {len(CLASSES)} classes, {len(TRUNKS)} clock trunks; "
          f"tables in {args.rst}, figures in {args.out}")


if __name__ == "__main__":
    main()
