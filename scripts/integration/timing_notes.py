#!/usr/bin/env python3
"""Clock arrival, port budgets and shift timing of the routed top."""

import argparse
import os
import re

import notes

SESSION = re.compile(r"^session (\S+) (\S+) (\S+)$")
CLOCK = re.compile(r"^clock (\S+) period ([0-9.]+) rise (-?[0-9.]+) fall (-?[0-9.]+)$")
PARTITION = re.compile(r"^partition (\S+) u_partition(\d+) (-?[0-9.]+) (-?[0-9.]+) ([0-9.]+) ([01])$")
REGISTERS = re.compile(r"^registers (\S+) (top|port) (\d+)(?: (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+))?$")
PORT_NONE = re.compile(r"^port \{([^}]*)\} (from|to) (setup|hold) none$")
PORT = re.compile(r"^port \{([^}]*)\} (from|to) (setup|hold) \{([^}]*)\} \{([^}]*)\} (-?[0-9.]+) (-?[0-9.]+|none) (\S+) (\S+)$")

# Path groups that are no clock
GROUP_NAMES = {"path delay": "one-cycle bound", "asynchronous": "recovery"}


class Session:
    def __init__(self, path, mode, corner):
        self.clocks = {}
        self.ports = []
        lines = notes.read_text(path, "the timing session output").splitlines()
        if not lines or lines[-1] != "end":
            notes.fail(f"{path} does not end with 'end': the session stopped early")
        match = SESSION.match(lines[0])
        if not match or match.group(1) != mode or match.group(2) != corner:
            notes.fail(f"{path} does not open with 'session {mode} {corner}'")
        for number, line in enumerate(lines[1:-1], 2):
            if match := CLOCK.match(line):
                name = match.group(1)
                if name in self.clocks:
                    notes.fail(f"{path} line {number}: clock {name} twice")
                self.clocks[name] = dict(period=float(match.group(2)), rise=float(match.group(3)),
                                         fall=float(match.group(4)), partitions=[], top=None, port=None)
            elif match := PARTITION.match(line):
                clock = self.clock(path, number, match.group(1))
                clock["partitions"].append(dict(index=int(match.group(2)), early=float(match.group(3)),
                                                late=float(match.group(4)), slew=float(match.group(5)),
                                                port=match.group(6) == "1"))
            elif match := REGISTERS.match(line):
                clock = self.clock(path, number, match.group(1))
                count = int(match.group(3))
                if count and match.group(4) is None:
                    notes.fail(f"{path} line {number}: {count} registers without their times")
                clock[match.group(2)] = (count, *(float(match.group(index)) for index in (4, 5, 6))) if count else (0,)
            elif match := PORT_NONE.match(line):
                self.ports.append(dict(group=match.group(1), side=match.group(2), check=match.group(3), path_group=None))
            elif match := PORT.match(line):
                external = None if match.group(7) == "none" else abs(float(match.group(7)))
                self.ports.append(dict(group=match.group(1), side=match.group(2), check=match.group(3),
                                       path_group=match.group(4), launch=match.group(5), slack=float(match.group(6)),
                                       external=external, port=match.group(8), register=match.group(9)))
            else:
                notes.fail(f"{path} line {number} does not parse: {line!r}")
        for name, clock in self.clocks.items():
            if clock["top"] is None or clock["port"] is None:
                notes.fail(f"{path}: clock {name} lacks its register lines")
        if not self.ports:
            notes.fail(f"{path} holds no port paths")

    def clock(self, path, number, name):
        if name not in self.clocks:
            notes.fail(f"{path} line {number}: clock {name} is not declared")
        return self.clocks[name]


def clock_tree_paths(path):
    """{'min': (index, values), 'max': ...} of the rising clock tree path at the view's clk pin."""
    text = notes.read_text(path, "the partition's timing view")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        body = match.group(2)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
        if variable and index:
            templates[match.group(1)] = (variable.group(1), [float(value) for value in index.group(1).split(",")])
    start = re.search(r'\bpin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if not start:
        notes.fail(f"{path} has no clk pin")
    pin = enclosed(text, start.end() - 1, path)
    found = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
        body = enclosed(pin, timing.end() - 1, path)
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", body)
        if not kind:
            continue
        table = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)', body)
        if not table or table.group(1) not in templates:
            notes.fail(f"{path}: the {kind.group(1)} clock tree path of clk has no rise table that parses")
        variable, index = templates[table.group(1)]
        values = [float(value) for value in table.group(2).split(",")]
        if variable != "input_net_transition" or len(index) != len(values) or len(index) < 2:
            notes.fail(f"{path}: the {kind.group(1)} clock tree path's table is not one of input transition")
        found[kind.group(1)] = (index, values)
    for side in ("min", "max"):
        if side not in found:
            notes.fail(f"{path}: clk has no {side}_clock_tree_path")
    return found


def enclosed(text, opening, path):
    """The text inside the braces that open at index opening."""
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    notes.fail(f"{path}: a group that opens at character {opening} never closes")


def interpolate(table, slew):
    index, values = table
    segment = 0
    while segment < len(index) - 2 and slew > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (slew - low) / (high - low)


def window(times):
    """The window that every (low, high) pair leaves, in ns."""
    low = max(pair[0] for pair in times)
    high = min(pair[1] for pair in times)
    return f"{low / 1000:.2f} to {high / 1000:.2f}" if low < high else "none"


def partition_names(indexes):
    indexes = sorted(indexes)
    if len(indexes) == 1:
        return f"partition {indexes[0]}"
    if len(indexes) == 2:
        return f"partitions {indexes[0]} and {indexes[1]}"
    if indexes == list(range(indexes[0], indexes[-1] + 1)):
        return f"partitions {indexes[0]} to {indexes[-1]}"
    return "partitions " + ", ".join(str(index) for index in indexes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder of the sessions' MODE_CORNER.txt")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--views", required=True, help="folder of the partition's eap_partition_CORNER.lib")
    parser.add_argument("--hashes", required=True, help="sha256sum listing of the database and the views")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    sessions = {(mode, corner): Session(os.path.join(args.sessions, f"{mode}_{corner}.txt"), mode, corner)
                for mode in modes for corner in corners}
    views = {corner: os.path.join(args.views, f"eap_partition_{corner}.lib") for corner in corners}
    trees = {corner: clock_tree_paths(views[corner]) for corner in corners}
    listing = notes.hashes(args.hashes)
    database = notes.hash_of(listing, args.database)
    view_hashes = [notes.short(notes.hash_of(listing, views[corner])) for corner in corners]

    # Each clock belongs to one mode, and every corner sees the same clocks
    owner = {}
    for mode in modes:
        names = list(sessions[(mode, corners[0])].clocks)
        for corner in corners[1:]:
            if list(sessions[(mode, corner)].clocks) != names:
                notes.fail(f"the {mode} sessions disagree on the clocks")
        for name in names:
            if name in owner:
                notes.fail(f"clock {name} is timed in both {owner[name]} and {mode} mode")
            owner[name] = mode

    source = [
        f"The figures below were measured on the layout of this release's build: the routed top "
        f"({os.path.basename(args.database)}, SHA-256 ``{notes.short(database)}``) with the partition's "
        f"timing views of the three corners (SHA-256 " + ", ".join(f"``{digest}``" for digest in view_hashes) +
        f"), in one timing session for each of the {' and '.join(modes)} modes at each corner, on extracted wires "
        f"with 5% OCV.",
        "",
    ]

    # Clocks at the ports
    stagger = []
    for name, mode in owner.items():
        clock = sessions[(mode, corners[0])].clocks[name]
        logic = []
        if clock["top"][0]:
            logic.append(f"the top's {clock['top'][0]:,} registers")
        if clock["partitions"]:
            logic.append(partition_names(partition["index"] for partition in clock["partitions"]))
        stagger.append([f"``{name}``", f"``{mode}``", f"{clock['period'] / 1000:.1f}", f"{clock['rise'] / 1000:.2f}",
                        f"{clock['fall'] / 1000:.2f}", " and ".join(logic) or "none"])

    # Insertion delay and skew at the port registers
    insertion = []
    references = {}
    for name, mode in owner.items():
        for corner in corners:
            clock = sessions[(mode, corner)].clocks[name]
            top = clock["top"]
            port_times = []
            if clock["port"][0]:
                port_times += [clock["port"][1], clock["port"][3]]
            partition_times = []
            for partition in clock["partitions"]:
                middle = (partition["early"] + partition["late"]) / 2
                low = middle + interpolate(trees[corner]["min"], partition["slew"])
                high = middle + interpolate(trees[corner]["max"], partition["slew"])
                partition_times += [low, high]
                if partition["port"]:
                    port_times += [low, high]
            references[(name, corner)] = top[2] if top[0] else 0.0
            if top[0]:
                top_text = f"{notes.plain(top[1])} to {notes.plain(top[3])}, mean {notes.plain(top[2])}"
            else:
                top_text = "none, so its budgets count from the port"
            partition_text = (f"{notes.plain(min(partition_times))} to {notes.plain(max(partition_times))}"
                              if partition_times else "none")
            if not port_times:
                notes.fail(f"clock {name} at {corner} reaches no register on a port path")
            insertion.append([f"``{name}``", corner, top_text, partition_text,
                              f"{notes.plain(min(port_times))} to {notes.plain(max(port_times))}",
                              notes.plain(max(port_times) - min(port_times))])

    # Port budgets: the worst path of each group and clock at every corner
    keys = []
    found = {}
    unchecked = set()
    for mode in modes:
        for corner in corners:
            for entry in sessions[(mode, corner)].ports:
                if entry["path_group"] is None:
                    unchecked.add((mode, entry["group"], entry["check"], corner))
                    continue
                key = (mode, entry["group"], entry["path_group"])
                if key not in keys:
                    keys.append(key)
                found[key + (entry["check"], corner)] = entry
    budgets = []
    for mode, group, path_group in keys:
        row = None
        externals = {}
        slacks = []
        for corner in corners:
            for check in ("setup", "hold"):
                entry = found.get((mode, group, path_group, check, corner))
                if entry is None:
                    if (mode, group, check, corner) not in unchecked:
                        notes.fail(f"{mode} {group} has no {check} path on {path_group} at {corner}")
                    slacks.append("no check")
                    continue
                row = row or entry
                if entry["external"] is not None and externals.setdefault(check, entry["external"]) != entry["external"]:
                    notes.fail(f"{mode} {group} on {path_group}: the {check} budget differs between corners")
                slacks.append(notes.picoseconds(entry["slack"]))
        if "setup" in externals and "hold" in externals:
            outside = f"{externals['hold']:,.0f} to {externals['setup']:,.0f}"
        else:
            outside = f"{externals.get('setup', 0.0):,.0f}"
        if row["side"] == "from" and row["launch"] not in (path_group, "none") and path_group not in GROUP_NAMES:
            outside += f" after ``{row['launch']}``"
        setup = found.get((mode, group, path_group, "setup", corners[0]), row)
        budgets.append([f"``{mode}``", group, GROUP_NAMES.get(path_group, f"``{path_group}``"), outside,
                        f"``{setup['port']}``"] + slacks)

    # Tester timing in shift. Each window is the port's budget counted from
    # its clock's reference, in ns after the edge of scan_clk0 at its port
    # that starts the shift cycle. An output is strobed in the cycle after
    # the one that launched it. The layout's own window also spends the
    # worst slack of every clock that checks the pins.
    tester = []
    if "shift" in modes:
        windows = {}
        for corner in corners:
            session = sessions[("shift", corner)]
            for entry in session.ports:
                if entry["path_group"] is None or entry["external"] is None:
                    continue
                clock = entry["path_group"] if entry["side"] == "to" else entry["launch"]
                if clock not in session.clocks:
                    notes.fail(f"shift {entry['group']} at {corner}: clock {clock} is not timed in shift mode")
                budget = windows.setdefault((entry["group"], entry["side"], clock), {}).setdefault(corner, {})
                if budget.setdefault(entry["check"], entry["external"]) != entry["external"]:
                    notes.fail(f"shift {entry['group']} on {clock}: the {entry['check']} budget differs between clocks")
                slack = budget.setdefault(entry["check"] + " slack", entry["slack"])
                budget[entry["check"] + " slack"] = min(slack, entry["slack"])
        for (group, side, clock), by_corner in windows.items():
            constrained = []
            layout = []
            for corner in corners:
                budget = by_corner.get(corner, {})
                if "setup" not in budget or "hold" not in budget:
                    notes.fail(f"shift {group} on {clock} at {corner} lacks its setup or hold budget")
                clock_data = sessions[("shift", corner)].clocks[clock]
                edge = clock_data["rise"] + references[(clock, corner)]
                if side == "to":
                    edge += clock_data["period"]
                    low, high = edge - budget["setup"], edge + budget["hold"]
                    constrained.append((low, high))
                    layout.append((low - budget["setup slack"], high + budget["hold slack"]))
                else:
                    low, high = edge + budget["hold"], edge + budget["setup"]
                    constrained.append((low, high))
                    layout.append((low - budget["hold slack"], high + budget["setup slack"]))
            tester.append([group, f"``{clock}``", "strobe" if side == "to" else "change"] +
                          [window([times]) for times in constrained] + [window(constrained), window(layout)])

    lines = notes.head("integration-notes", "scripts/integration/timing_notes.py",
                       "the timing sessions of scripts/integration/timing.tcl on the routed top")
    lines += notes.section("source", source)
    lines += notes.section("clocks", notes.list_table(
        ["Clock", "Mode", "Period (ns)", "Rises at (ns)", "Falls at (ns)", "Registers"], stagger))
    lines += notes.section("insertion", notes.list_table(
        ["Clock", "Corner", "Top's registers (ps)", "Partitions' registers (ps)", "Port registers (ps)",
         "Skew at the ports (ps)"], insertion))
    lines += notes.section("budgets", notes.list_table(
        ["Mode", "Ports", "Clock", "Outside (ps)", f"Worst setup at {corners[0]}"] +
        [f"{corner} {check} (ps)" for corner in corners for check in ("setup", "hold")], budgets))
    if tester:
        lines += notes.section("tester", notes.list_table(
            ["Pins", "Clock", "Tester"] + [f"{corner} (ns)" for corner in corners] +
            ["Every corner (ns)", "The layout's own margin, every corner (ns)"], tester))
    notes.write(args.out, lines)
    print(f"integration notes: timing tables of {len(owner)} clocks and {len(budgets)} port groups in {args.out}")


if __name__ == "__main__":
    notes.run("timing", main)
