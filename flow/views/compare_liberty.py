#!/usr/bin/env python3
"""Liberty view of a block against a timing run of its routed netlist, arc by arc at the ports."""

import argparse
import re
import sys


class ParseError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith('/*') or word == '\\\n'):
            yield word, line
        line += word.count('\n')
        position = match.end()


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError("the file ends inside a group")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise ParseError(f"line {line}: {expected!r} expected, {word!r} found")
        index += 1
        return word, line

    def arguments():
        values = []
        take('(')
        while True:
            word, line = take()
            if word == ')':
                return values
            if word == ',':
                continue
            if word in '{};:(':
                raise ParseError(f"line {line}: {word!r} in a list of values")
            values.append(word.strip('"'))

    def body(group):
        nonlocal index
        while True:
            word, line = take()
            if word == '}':
                return
            if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_.]*', word):
                raise ParseError(f"line {line}: {word!r} is no attribute or group")
            following, _ = stream[index] if index < len(stream) else ('', 0)
            if following == ':':
                take(':')
                value, _ = take()
                if value in '{}();:,':
                    raise ParseError(f"line {line}: no value for {word}")
                take(';')
                group.attributes[word] = value.strip('"')
            elif following == '(':
                values = arguments()
                after, _ = stream[index] if index < len(stream) else ('', 0)
                if after == '{':
                    take('{')
                    child = Group(word, values, line)
                    body(child)
                    group.groups.append(child)
                elif after == ';':
                    take(';')
                    group.attributes.setdefault(word, values)
                else:
                    raise ParseError(f"line {line}: {word}(...) ends neither a group nor an attribute")
            else:
                raise ParseError(f"line {line}: {word!r} is followed by {following!r}")

    word, line = take()
    if word != 'library':
        raise ParseError(f"line {line}: the file does not begin with a library group")
    library = Group('library', arguments(), line)
    take('{')
    body(library)
    if index != len(stream):
        raise ParseError(f"line {stream[index][1]}: text after the library group")
    return library


def numbers(values, line):
    try:
        return [float(item) for value in values for item in value.split(',') if item.strip()]
    except ValueError:
        raise ParseError(f"line {line}: a table value is no number")


class Table:
    def __init__(self, group, templates):
        self.line = group.line
        template = group.args[0] if group.args else ''
        self.values = numbers(group.attributes.get('values', []), group.line)
        if template == 'scalar':
            self.variables = []
            self.indices = []
        else:
            if template not in templates:
                raise ParseError(f"line {group.line}: unknown table template {template!r}")
            variables, indices = templates[template]
            own = [group.attributes.get(f'index_{n}') for n in (1, 2)]
            self.variables = variables
            self.indices = [numbers(own[n], group.line) if own[n] else indices[n] for n in range(len(variables))]
        size = 1
        for index in self.indices:
            size *= len(index)
        if size != len(self.values) or size == 0:
            raise ParseError(f"line {group.line}: {len(self.values)} values for a table of {size}")

    def at(self, point):
        """Bilinear interpolation, extrapolated linearly past the ends, as timers do."""
        def bracket(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(index) - 1 and index[upper] < x:
                upper += 1
            lower = upper - 1
            return lower, upper, (x - index[lower]) / (index[upper] - index[lower])

        if not self.variables:
            return self.values[0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            lower, upper, fraction = bracket(self.indices[0], coordinates[0])
            return self.values[lower] + fraction * (self.values[upper] - self.values[lower])
        row0, row1, rows = bracket(self.indices[0], coordinates[0])
        column0, column1, columns = bracket(self.indices[1], coordinates[1])
        width = len(self.indices[1])

        def value(row, column):
            return self.values[row * width + column]

        low = value(row0, column0) + columns * (value(row0, column1) - value(row0, column0))
        high = value(row1, column0) + columns * (value(row1, column1) - value(row1, column0))
        return low + rows * (high - low)


# Groups that the views hold, by the group above them; any other stops the comparison
GROUPS = {'library': {'lu_table_template', 'type', 'cell'}, 'cell': {'pin', 'bus', 'pg_pin'}, 'bus': {'pin'},
          'pin': {'timing'}, 'pg_pin': set(), 'type': set(), 'lu_table_template': set(),
          'timing': {'cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint'}}


def check_groups(group):
    for child in group.groups:
        if child.kind not in GROUPS.get(group.kind, set()) or (group.kind in ('timing',) and child.groups):
            raise ParseError(f"line {child.line}: a {child.kind} group in a {group.kind} group is not known to the comparison")
        if group.kind != 'timing':
            check_groups(child)


TEMPLATE_VARIABLES = {'input_net_transition', 'total_output_net_capacitance', 'related_pin_transition',
                      'constrained_pin_transition'}
COMPARED = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling', 'rising_edge', 'falling_edge'}
NOT_COMPARED = {'min_pulse_width', 'minimum_period', 'min_clock_tree_path', 'max_clock_tree_path'}


def liberty_arcs(library, slew, load):
    """{(port, clock pin, check, clock edge, port edge, side): (value, line)} at the slew and load"""
    check_groups(library)
    if library.attributes.get('time_unit') != '1ps':
        raise ParseError("the library's time unit is not 1ps")
    if library.attributes.get('capacitive_load_unit') != ['1', 'fF']:
        raise ParseError("the library's load unit is not 1 fF")
    templates = {}
    for template in library.children('lu_table_template'):
        variables = [template.attributes.get(f'variable_{n}') for n in (1, 2) if f'variable_{n}' in template.attributes]
        for variable in variables:
            if variable not in TEMPLATE_VARIABLES:
                raise ParseError(f"line {template.line}: unknown table variable {variable}")
        indices = [numbers(template.attributes.get(f'index_{n}', []), template.line) for n in range(1, len(variables) + 1)]
        templates[template.args[0]] = (variables, indices)
    cells = library.children('cell')
    if len(cells) != 1:
        raise ParseError(f"the library holds {len(cells)} cells, not one")
    pins = cells[0].children('pin') + [pin for bus in cells[0].children('bus') for pin in bus.children('pin')]
    arcs = {}
    skipped = 0
    for pin in pins:
        name = pin.args[0]
        capacitance = float(pin.attributes.get('capacitance', 'nan'))
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            if kind in NOT_COMPARED:
                skipped += 1
                continue
            if kind not in COMPARED:
                raise ParseError(f"line {timing.line}: timing type {kind} at {name} is not known to the comparison")
            related = timing.attributes.get('related_pin')
            if related is None:
                raise ParseError(f"line {timing.line}: no related pin at {name}")
            if kind.endswith('_edge'):
                if capacitance != capacitance:
                    raise ParseError(f"line {pin.line}: output {name} has no capacitance")
                side = 'early' if 'sdf_cond' in timing.attributes else 'late'
                check = 'delay'
                clock_edge = kind.split('_')[0].replace('rising', 'rise').replace('falling', 'fall')
                tables = {'cell_rise': 'rise', 'cell_fall': 'fall'}
                point = {'input_net_transition': slew, 'total_output_net_capacitance': capacitance + load}
            else:
                check, clock_edge = kind.split('_')
                clock_edge = clock_edge.replace('rising', 'rise').replace('falling', 'fall')
                side = 'late' if check == 'setup' else 'early'
                tables = {'rise_constraint': 'rise', 'fall_constraint': 'fall'}
                point = {'related_pin_transition': slew, 'constrained_pin_transition': slew}
            for table_group in timing.groups:
                if table_group.kind in ('rise_transition', 'fall_transition'):
                    continue
                if table_group.kind not in tables:
                    raise ParseError(f"line {table_group.line}: a {table_group.kind} table in a {kind} arc at {name}")
                table = Table(table_group, templates)
                for variable in table.variables:
                    if variable not in point:
                        raise ParseError(f"line {table.line}: table variable {variable} does not fit a {kind} arc")
                key = (name, related, check, clock_edge, tables[table_group.kind], side)
                if key in arcs:
                    raise ParseError(f"line {table.line}: a second {kind} arc at {name}")
                arcs[key] = (table.at(point), table.line)
    return arcs, skipped


# Timing report

NUMBER = r'-?\d+\.\d+'
HEADER = re.compile(r'# Generated by .*input slew (\d+(?:\.\d+)?) ps, output load (\d+(?:\.\d+)?) fF$')
QUERY = re.compile(r'query (from|to) (\S+) (rise|fall) (\S+)$')
ENDS = re.compile(r'(Startpoint|Endpoint): (\S+) \((.*)\)$')
STEP = re.compile(rf'\s*({NUMBER})\s+({NUMBER}) ([\^v ]) (.*)$')
TIME = re.compile(rf'\s+({NUMBER}) ([\^v ]) (.*)$')
EDGE = {'^': 'rise', 'v': 'fall'}
SLACK = re.compile(rf'\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$')
FIXED = {'Delay     Time   Description'}
DESCRIPTIONS = re.compile(
    r'clock (\S+) \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock source latency'
    r'|clock uncertainty|clock reconvergence pessimism|input external delay|output external delay'
    r'|library (setup|hold|recovery|removal) time|data (arrival|required) time|\S+ \((in|out)\)|\S+ \(\S+\)')


def parse_report(text):
    """Paths of the report, each a dict; any line that fits no pattern stops it"""
    lines = text.split('\n')
    match = HEADER.match(lines[0]) if lines else None
    if not match:
        raise ParseError("report line 1: no header with the input slew and output load")
    slew, load = float(match.group(1)), float(match.group(2))
    paths = []
    path = None
    query = None
    for number, line in enumerate(lines[1:], start=2):
        where = f"report line {number}"
        if not line.strip() or set(line.strip()) == {'-'} or line.strip() in FIXED:
            continue
        match = QUERY.match(line)
        if match:
            if path is not None and 'slack' not in path:
                raise ParseError(f"{where}: the path before has no slack")
            query = match.groups()
            path = None
            continue
        if line == 'No paths found.':
            if query is None or path is not None:
                raise ParseError(f"{where}: 'No paths found.' out of place")
            continue
        if query is None:
            raise ParseError(f"{where}: text before the first query: {line!r}")
        match = ENDS.match(line)
        if match:
            if match.group(1) == 'Startpoint':
                if path is not None and 'slack' not in path:
                    raise ParseError(f"{where}: the path before has no slack")
                path = {'line': number, 'steps': [], 'query': query}
                paths.append(path)
            elif path is None or 'end' in path:
                raise ParseError(f"{where}: an endpoint out of place")
            path['start' if match.group(1) == 'Startpoint' else 'end'] = (match.group(2), match.group(3))
            continue
        if path is None:
            raise ParseError(f"{where}: text outside a path: {line!r}")
        if line.startswith('Path Group: '):
            path['group'] = line.split(': ', 1)[1]
            continue
        if line.startswith('Path Type: '):
            kind = line.split(': ', 1)[1]
            if kind not in ('max', 'min'):
                raise ParseError(f"{where}: path type {kind!r}")
            path['type'] = kind
            continue
        match = SLACK.match(line)
        if match:
            path['slack'] = float(match.group(1))
            continue
        match = STEP.match(line)
        if match:
            delay, time, edge, description = match.groups()
        else:
            match = TIME.match(line)
            if not match:
                raise ParseError(f"{where}: cannot read {line!r}")
            delay = None
            time, edge, description = match.groups()
        if not DESCRIPTIONS.fullmatch(description):
            raise ParseError(f"{where}: unknown step {description!r}")
        path['steps'].append((None if delay is None else float(delay), float(time), edge, description))
    if path is not None and 'slack' not in path:
        raise ParseError("the report ends inside a path")
    return slew, load, paths


def path_figure(path):
    """(port, related clock, check, clock edge, port edge, side, value) of one path"""
    where = f"report line {path['line']}"
    for field in ('start', 'end', 'type', 'steps'):
        if field not in path:
            raise ParseError(f"{where}: the path has no {field}")
    steps = path['steps']
    clocks = [(time, re.match(r'clock (\S+) \((rise|fall) edge\)', d)) for _, time, _, d in steps]
    clocks = [(time, match.group(1), match.group(2)) for time, match in clocks if match]
    arrival = [time for _, time, _, d in steps if d == 'data arrival time']
    required = [time for _, time, _, d in steps if d == 'data required time']
    if len(clocks) != 2 or len(arrival) != 2 or len(required) != 2:
        raise ParseError(f"{where}: a path needs a launch and a capture clock, an arrival and a required time")
    side = 'late' if path['type'] == 'max' else 'early'
    start, start_kind = path['start']
    end, end_kind = path['end']
    if start_kind.startswith('input port'):
        port_steps = [(time, edge) for _, time, edge, d in steps if d == f'{start} (in)']
        if len(port_steps) != 1:
            raise ParseError(f"{where}: the input {start} is not on the path once")
        port_time, port_edge = port_steps[0]
        data_delay = arrival[0] - port_time
        checks = [(delay, d) for delay, _, _, d in steps if d.startswith('library ')]
        uncertainty = sum(delay for delay, _, _, d in steps if d == 'clock uncertainty')
        if len(checks) != 1:
            raise ParseError(f"{where}: no library setup or hold time on the path")
        # The view holds recovery as setup and removal as hold.
        check = {'recovery': 'setup', 'removal': 'hold'}.get(checks[0][1].split()[1], checks[0][1].split()[1])
        if (check == 'setup') != (side == 'late'):
            raise ParseError(f"{where}: a {check} check on a {path['type']} path")
        capture_time, clock, clock_edge = clocks[1]
        capture = required[0] - capture_time - uncertainty
        value = data_delay - capture if check == 'setup' else capture - data_delay
        if path['query'] != ('from', start, EDGE.get(port_edge), clock):
            raise ParseError(f"{where}: the path does not answer the query {' '.join(path['query'])}")
        return start, clock, check, clock_edge, port_edge, side, value
    if end_kind.startswith('output port'):
        port_steps = [(time, edge) for _, time, edge, d in steps if d == f'{end} (out)']
        if len(port_steps) != 1:
            raise ParseError(f"{where}: the output {end} is not on the path once")
        port_time, port_edge = port_steps[0]
        launch_time, clock, clock_edge = clocks[0]
        if path['query'] != ('to', end, EDGE.get(port_edge), clock):
            raise ParseError(f"{where}: the path does not answer the query {' '.join(path['query'])}")
        return end, clock, 'delay', clock_edge, port_edge, side, port_time - launch_time
    raise ParseError(f"{where}: the path neither starts nor ends at a port")


def derates(sdc_text):
    """(early, late) delay derates of the constraints; cell and net derates must agree"""
    found = {}
    for line in sdc_text.split('\n'):
        words = line.split()
        if not words or words[0] != 'set_timing_derate':
            continue
        side = 'early' if '-early' in words else 'late' if '-late' in words else None
        kind = 'cell' if '-cell_delay' in words else 'net' if '-net_delay' in words else None
        if len(words) > 4 and words[4].startswith('['):
            # a derate on named cells, such as a macro with a typical view only
            continue
        if side is None or kind is None or len(words) != 4:
            raise ParseError(f"constraints: cannot read {line.strip()!r}")
        found[(side, kind)] = float(words[3])
    result = []
    for side in ('early', 'late'):
        cell, net = found.get((side, 'cell'), 1.0), found.get((side, 'net'), 1.0)
        if cell != net:
            raise ParseError(f"constraints: {side} cell and net derates differ")
        result.append(cell)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--constraints', required=True, help='the constraints the view was written from')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference, ps')
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as channel:
            slew, load, paths = parse_report(channel.read())
        with open(arguments.liberty) as channel:
            arcs, skipped = liberty_arcs(parse_liberty(channel.read()), slew, load)
        with open(arguments.constraints) as channel:
            early_derate, late_derate = derates(channel.read())
    except (OSError, ParseError) as error:
        print(f"compare views FAIL: {error}")
        return 1

    # The view's delays leave out the derates, which the next level's timer
    # applies; its checks hold them.
    measured = {}
    try:
        for path in paths:
            port, clock, check, clock_edge, port_edge, side, value = path_figure(path)
            key = (port, clock, check, clock_edge, EDGE.get(port_edge, port_edge), side)
            # A port may reach several path groups (registers, and reset pins
            # under recovery and removal checks); the view keeps the worst.
            if key in measured:
                earlier = measured[key][0]
                worse = value < earlier if (check == 'delay' and side == 'early') else value > earlier
                if not worse:
                    continue
            measured[key] = (value, path['line'])
    except ParseError as error:
        print(f"compare views FAIL: {error}")
        return 1

    if not arcs or not measured:
        print(f"compare views FAIL: {len(arcs)} arcs in the view, {len(measured)} port paths in the timing run")
        return 1

    faults = []
    worst = (0.0, None)
    # the largest difference of each kind: a check, or a delay's early or late side
    worst_of_kind = {}
    for key, (value, line) in sorted(arcs.items()):
        port, clock, check, clock_edge, port_edge, side = key
        if key not in measured:
            faults.append(f"{port} {check} {port_edge} ({side}, {clock} {clock_edge}): "
                          f"liberty line {line} has an arc, the timing run no path")
            continue
        expected = value * (late_derate if side == 'late' else early_derate) if check == 'delay' else value
        difference = measured[key][0] - expected
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        kind = f"{side} delay" if check == 'delay' else check
        if kind not in worst_of_kind or abs(difference) > abs(worst_of_kind[kind]):
            worst_of_kind[kind] = difference
        if abs(difference) > arguments.tolerance:
            faults.append(f"{port} {check} {port_edge} ({side}, {clock} {clock_edge}): liberty {expected:.2f} ps "
                          f"(line {line}), timing run {measured[key][0]:.2f} ps (report line {measured[key][1]}), "
                          f"difference {difference:+.2f} ps")
    for key, (value, line) in sorted(measured.items()):
        if key not in arcs:
            port, clock, check, clock_edge, port_edge, side = key
            faults.append(f"{port} {check} {port_edge} ({side}, {clock} {clock_edge}): "
                          f"report line {line} has a path, the liberty no arc")

    for fault in faults:
        print(f"compare views FAIL: {fault}")
    summary = (f"{len(arcs)} arcs at {slew:g} ps and {load:g} fF, {len(measured)} port paths, "
               f"{skipped} clock arcs not compared, worst difference {worst[0]:+.2f} ps"
               + (f" at {' '.join(worst[1])}" if worst[1] else ""))
    if faults:
        print(f"compare views FAIL: {len(faults)} faults; {summary}")
        return 1
    print(f"compare views PASS: {summary}, tolerance {arguments.tolerance:g} ps")
    print("compare views largest by kind: "
          + ", ".join(f"{kind} {worst_of_kind[kind]:+.2f} ps" for kind in sorted(worst_of_kind)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
