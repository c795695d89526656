#!/usr/bin/env python3
"""Judges one level's shift IR run from the layout tool's log and voltage files.

Static IR drop is linear in the current, so the drop at the measured power is
scaled by the workload factor. Anything that is missing or does not read as
expected fails the check.
"""
import argparse
import csv
import json
import math
import re
import sys
import tomllib

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
IR_FIELDS = {
    "Net": r"(\S+)",
    "Corner": r"(\S+)",
    "Total power": rf"({NUMBER}) W",
    "Supply voltage": rf"({NUMBER}) V",
    "Worstcase voltage": rf"({NUMBER}) V",
    "Average voltage": rf"({NUMBER}) V",
    "Average IR drop": rf"({NUMBER}) V",
    "Worstcase IR drop": rf"({NUMBER}) V",
    "Percentage drop": rf"({NUMBER}) %",
}


class Problem(Exception):
    pass


def read_log(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise Problem(f"cannot read the log: {error}")


def one(lines, pattern, what):
    found = [match for match in (re.fullmatch(pattern, line) for line in lines) if match]
    if len(found) != 1:
        raise Problem(f"{what}: expected one line, found {len(found)}")
    return found[0]


def activity(lines):
    start = one(lines, r"Annotated (\d+) pin activities\.", "activity annotation")
    index = lines.index(start.group(0)) + 1
    counts = {}
    while index < len(lines) and lines[index].strip():
        match = re.fullmatch(r"(\w+)\s+(\d+)", lines[index].strip())
        if not match:
            if counts:
                break
            raise Problem(f"activity annotation: cannot read '{lines[index]}'")
        counts[match.group(1)] = int(match.group(2))
        index += 1
    if "vcd" not in counts:
        raise Problem("activity annotation: no pins from the VCD")
    return counts


def power_table(lines):
    heads = [index for index, line in enumerate(lines) if re.match(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", line)]
    if len(heads) != 1:
        raise Problem(f"power report: expected one table, found {len(heads)}")
    table = {}
    for line in lines[heads[0] + 2:heads[0] + 2 + len(POWER_GROUPS) + 2]:
        if re.fullmatch(r"-+", line.strip()):
            continue
        match = re.fullmatch(rf"(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})%", line.strip())
        if not match or match.group(1) not in POWER_GROUPS or match.group(1) in table:
            raise Problem(f"power report: cannot read '{line}'")
        table[match.group(1)] = [float(match.group(column)) for column in range(2, 6)]
    missing = [group for group in POWER_GROUPS if group not in table]
    if missing:
        raise Problem(f"power report: no {', '.join(missing)} row")
    return table


def ir_report(lines, net):
    heads = [index for index, line in enumerate(lines) if line.strip() == "########## IR report #################"]
    for head in heads:
        fields = {}
        index = head + 1
        while index < len(lines) and not lines[index].startswith("######"):
            line = lines[index]
            if ":" not in line:
                raise Problem(f"IR report: cannot read '{line}'")
            key, value = (part.strip() for part in line.split(":", 1))
            if key not in IR_FIELDS:
                raise Problem(f"IR report: unknown line '{line}'")
            match = re.fullmatch(IR_FIELDS[key], value)
            if not match:
                raise Problem(f"IR report: cannot read '{line}'")
            fields[key] = match.group(1)
            index += 1
        if fields.get("Net") != net:
            continue
        missing = [key for key in IR_FIELDS if key not in fields]
        if missing:
            raise Problem(f"IR report of {net}: no {', '.join(missing)}")
        return {key: value if key in ("Net", "Corner") else float(value) for key, value in fields.items()}
    raise Problem(f"no IR report for {net}")


def worst_from_voltages(path, net, supply):
    worst = None
    rows = 0
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle)
            for row in reader:
                try:
                    volts = float(row["Voltage"])
                    place = (row["Instance"], float(row["X location"]), float(row["Y location"]))
                except (KeyError, TypeError, ValueError):
                    raise Problem(f"{path}: cannot read row {reader.line_num}")
                drop = supply - volts if net == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, place)
                rows += 1
    except OSError as error:
        raise Problem(f"cannot read the voltages of {net}: {error}")
    if rows == 0:
        raise Problem(f"{path}: no instance pin voltages")
    return worst, rows


def limit_pct(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Problem(f"cannot read ir_drop_pct from {path}: {error}")


def judge(arguments):
    lines = read_log(arguments.log)
    errors = [line for line in lines if re.match(r"(\[ERROR|Error:)", line)]
    if errors:
        raise Problem(f"the layout tool failed: {errors[0]}")
    one(lines, r"shift ir: done", "end of the run")
    level = one(lines, r"shift ir: level (\S+), database (\S+)", "level").groups()
    parasitics = one(lines, r"shift ir: parasitics (.+)", "parasitics").group(1)
    result = {"level": level[0], "database": level[1], "parasitics": parasitics}
    notes = []

    # Activity
    counts = activity(lines)
    pins = sum(counts.values())
    share = counts["vcd"] / pins if pins else 0.0
    if share < arguments.min_annotated:
        raise Problem(f"activity: {counts['vcd']} of {pins} pins from the VCD ({share:.1%}), "
                      f"at least {arguments.min_annotated:.0%} needed")
    registers = one(lines, rf"shift ir: register outputs (\d+), toggles a shift cycle ({NUMBER})", "register toggles")
    outputs, toggles = int(registers.group(1)), float(registers.group(2))
    if outputs == 0 or toggles < arguments.min_toggles:
        raise Problem(f"activity empty: {outputs} register outputs toggle {toggles:.3f} times a shift cycle, "
                      f"at least {arguments.min_toggles} expected with random fill")
    result.update(pins=pins, pins_from_vcd=counts["vcd"], register_outputs=outputs, register_toggles=toggles)

    # Power: the cells' from the activity, the macros' as given
    table = power_table(lines)
    cells_w = table["Total"][3] - table["Macro"][3]
    if not cells_w > 0:
        raise Problem(f"power: the cells draw {cells_w} W")
    macros_w = 0.0
    for entry in arguments.macro:
        master, count, watts = entry.split(":")
        given = [line for line in lines if re.fullmatch(rf"shift ir: macro power \S+ {re.escape(master)} \S+ W", line)]
        values = {float(line.split()[-2]) for line in given}
        if len(given) != int(count) or values != {float(watts)}:
            raise Problem(f"macro power: {len(given)} instances of {master} at {sorted(values)} W, "
                          f"expected {count} at {watts} W")
        macros_w += int(count) * float(watts)
    total_w = cells_w + macros_w
    result.update(cells_mw=cells_w * 1e3, macros_mw=macros_w * 1e3, power_mw=total_w * 1e3)

    # Drop on each rail, scaled to the workload factor
    scaled_limit = limit_pct(arguments.limits) * arguments.factor
    partition = None
    if arguments.partition_result:
        try:
            with open(arguments.partition_result) as handle:
                partition = json.load(handle)
        except (OSError, ValueError) as error:
            raise Problem(f"cannot read the partition's result: {error}")
        if "rails" not in partition:
            raise Problem(f"the partition's result has no drop: {partition.get('problem', 'no figures')}")
        if partition.get("verdict") != "PASS":
            notes.append("the partition's own shift IR check did not pass")
    verdict = "PASS"
    rails = {}
    for net in ("VDD", "VSS"):
        fed = one(lines, rf"shift ir: {net} fed (.+)", f"feed points of {net}").group(1)
        one(lines, rf"\[INFO PSM-0040\] All shapes on net {net} are connected\.", f"connectivity of {net}")
        try:
            with open(f"{arguments.folder}/{net}.errors") as handle:
                fault = handle.readline().strip()
            raise Problem(f"{net}: the grid check wrote faults: {fault}")
        except FileNotFoundError:
            pass
        report = ir_report(lines, net)
        if net == "VDD" and not math.isclose(report["Supply voltage"], arguments.supply, rel_tol=1e-3):
            raise Problem(f"{net}: supply {report['Supply voltage']} V, expected {arguments.supply} V")
        if not math.isclose(report["Total power"], total_w, rel_tol=0.02):
            raise Problem(f"{net}: the grid drew {report['Total power']:.3e} W, the cells and macros "
                          f"{total_w:.3e} W")
        voltages = f"{arguments.folder}/{net}.voltage.csv"
        (csv_worst, place), csv_rows = worst_from_voltages(voltages, net, arguments.supply)
        worst = max(report["Worstcase IR drop"], csv_worst)
        scaled = worst * arguments.factor
        pct = scaled / arguments.supply * 100
        rail = {"fed": fed, "worst_pin": f"{place[0]} at ({place[1]:.1f}, {place[2]:.1f}) um",
                "drop_mv": worst * 1e3, "scaled_mv": scaled * 1e3, "pct": pct, "limit_pct": scaled_limit,
                "pins": csv_rows}
        status = "PASS" if pct <= scaled_limit else "FAIL"
        line = (f"{net} drop: {worst * 1e3:.3f} mV at the measured power, {scaled * 1e3:.3f} mV at "
                f"{arguments.factor}x = {pct:.3f}% of {arguments.supply} V (limit {scaled_limit:.2f}%)")
        if partition:
            below = partition["rails"][net]["pct"]
            rail.update(partition_pct=below, total_pct=pct + below, total_limit_pct=arguments.total_limit)
            if pct + below > arguments.total_limit:
                status = "FAIL"
            line += (f", with the partition's {below:.3f}% {pct + below:.3f}% "
                     f"(limit {arguments.total_limit:.2f}%)")
        rail["verdict"] = status
        if status != "PASS":
            verdict = "FAIL"
        rails[net] = rail
        rail["line"] = f"{line} {status}"
    result.update(rails=rails, verdict=verdict, notes=notes, factor=arguments.factor, supply_v=arguments.supply)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--folder", required=True, help="the run's folder, with NET.voltage.csv")
    parser.add_argument("--log", required=True)
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct at the measured power")
    parser.add_argument("--factor", type=float, required=True, help="workload factor on the measured power")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER:COUNT:WATTS")
    parser.add_argument("--partition-result", help="the partition's result, for the sum of both levels")
    parser.add_argument("--total-limit", type=float)
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--min-toggles", type=float, default=0.25)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    if arguments.partition_result and arguments.total_limit is None:
        parser.error("--partition-result needs --total-limit")

    try:
        result = judge(arguments)
    except Problem as problem:
        result = {"verdict": "FAIL", "problem": str(problem)}
        print(f"shift IR {arguments.name}: {problem}")
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
    if "problem" not in result:
        print(f"shift IR {arguments.name}: {result['power_mw']:.3f} mW ({result['cells_mw']:.3f} mW cells from "
              f"{result['pins_from_vcd']} of {result['pins']} pins' activity, register outputs "
              f"{result['register_toggles']:.3f} toggles a cycle; {result['macros_mw']:.3f} mW macros), "
              f"parasitics {result['parasitics']}")
        for net, rail in result["rails"].items():
            print(f"shift IR {arguments.name} {net} fed {rail['fed']}, worst cell pin {rail['worst_pin']}")
        for net, rail in result["rails"].items():
            print(f"shift IR {arguments.name} {rail['line']}")
        for note in result["notes"]:
            print(f"shift IR {arguments.name}: note: {note}")
    print(f"shift IR {arguments.name} {result['verdict']}")
    sys.exit(0 if result["verdict"] == "PASS" else 1)


if __name__ == "__main__":
    main()
