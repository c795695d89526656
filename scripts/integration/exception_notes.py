#!/usr/bin/env python3
"""Timing exceptions of the top's constraints, with their reasons and proofs."""

import argparse
import json
import os
import re
import tomllib

import notes

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing")
BLOCKS = ("foreach", "for", "while", "proc")
MODE_PINS = ("test_mode", "scan_en", "mbist_mode")
FLOW = "flow"


def words(text, offset, path, line):
    """Tcl words of one command as (text, offset), a braced word without its braces."""
    found = []
    position = 0
    while position < len(text):
        if text[position].isspace() or text[position] == "\\" and text[position + 1:position + 2] == "\n":
            position += 1
            continue
        start = position
        if text[position] == "{":
            depth = 0
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            if depth:
                notes.fail(f"{path} line {line}: a brace never closes")
            found.append((text[start + 1:position - 1], offset + start + 1))
            continue
        depth = 0
        quoted = False
        while position < len(text):
            character = text[position]
            if character == "\\":
                position += 2
                continue
            if character == '"':
                quoted = not quoted
            elif character in "[{":
                depth += 1
            elif character in "]}":
                depth -= 1
            elif character.isspace() and depth == 0 and not quoted:
                break
            position += 1
        found.append((text[start:position], offset + start))
    return found


def commands(text, path, first_line):
    """(line, text, offset, comment) of each command at the top of text, with the comment lines just
    above it."""
    found = []
    comment = []
    buffer = []
    start_line = first_line
    start_offset = 0
    offset = 0
    for number, line in enumerate(text.split("\n"), first_line):
        stripped = line.strip()
        if not buffer:
            if not stripped:
                comment = []
            elif stripped.startswith("#"):
                comment.append(stripped.lstrip("#").strip())
            else:
                buffer = [line]
                start_line = number
                start_offset = offset
        else:
            buffer.append(line)
        offset += len(line) + 1
        if buffer:
            joined = "\n".join(buffer)
            if balanced(joined) and not joined.rstrip().endswith("\\"):
                found.append((start_line, joined, start_offset, comment))
                buffer = []
                comment = []
    if buffer:
        notes.fail(f"{path} line {start_line}: the command never ends (a brace or bracket is left open)")
    return found


def balanced(text):
    depth = 0
    position = 0
    while position < len(text):
        if text[position] == "\\":
            position += 2
            continue
        depth += {"{": 1, "[": 1, "}": -1, "]": -1}.get(text[position], 0)
        position += 1
    return depth <= 0


class Constraints:
    def __init__(self, paths):
        self.paths = [os.path.normpath(path) for path in paths]
        self.texts = {path: notes.read_text(path, "the constraints") for path in self.paths}
        self.variables = {}
        self.found = {}
        self.order = []

    def walk(self, path, mode, state):
        self.block(self.texts[path], path, 1, mode, state)

    def block(self, text, path, first_line, mode, state):
        for line, command, offset, comment in commands(text, path, first_line):
            parts = words(command, 0, path, line)
            name = parts[0][0]
            if name == "if":
                self.condition(parts, command, path, line, mode, state)
            elif name in BLOCKS:
                body, body_offset = parts[-1]
                self.forbid(body, path, line + command[:body_offset].count("\n"))
            elif name == "set" and len(parts) == 3:
                if parts[1][0] == "sdc_mode":
                    state["sdc_mode"] = parts[2][0]
                else:
                    self.variables[parts[1][0]] = parts[2][0]
            elif name == "source":
                self.source(parts, path, line, mode, state)
            elif name in EXCEPTIONS:
                comment = reason_lines(comment)
                if not comment:
                    notes.fail(f"{path} line {line}: {name} has no written reason above it")
                key = (path, line)
                if key not in self.found:
                    self.found[key] = dict(path=path, line=line, command=" ".join(command.split()),
                                           comment=" ".join(comment), modes=[])
                    self.order.append(key)
                if mode not in self.found[key]["modes"]:
                    self.found[key]["modes"].append(mode)

    def condition(self, parts, command, path, line, mode, state):
        if len(parts) != 3:
            notes.fail(f"{path} line {line}: only 'if {{condition}} {{body}}' is read, without else")
        condition = parts[1][0].strip()
        if condition == "![info exists sdc_mode]":
            holds = state.get("sdc_mode") is None
        elif condition == "[llength [info procs ::flat_port_reference]]":
            # Only a flat session across both levels (scripts/sta/flat_timing.tcl)
            # defines the proc; the body names the ports' reference register
            # there and may hold no exception.
            self.forbid(parts[2][0], path, line)
            holds = False
        elif match := re.fullmatch(r'\$sdc_mode (eq|ne) "?(\w+)"?', condition):
            if state.get("sdc_mode") is None:
                notes.fail(f"{path} line {line}: sdc_mode is read before it is set")
            holds = (state["sdc_mode"] == match.group(2)) == (match.group(1) == "eq")
        else:
            notes.fail(f"{path} line {line}: the condition {condition!r} cannot be judged")
        if holds:
            body, body_offset = parts[2]
            self.block(body, path, line + command[:body_offset].count("\n"), mode, state)

    def forbid(self, body, path, line):
        for inner_line, command, offset, comment in commands(body, path, line):
            name = words(command, 0, path, inner_line)[0][0]
            if name in EXCEPTIONS:
                notes.fail(f"{path} line {inner_line}: {name} inside a loop or procedure cannot be listed")
            if name in BLOCKS + ("if",):
                self.forbid(words(command, 0, path, inner_line)[-1][0], path, inner_line)

    def source(self, parts, path, line, mode, state):
        if len(parts) != 2:
            notes.fail(f"{path} line {line}: a source command that cannot be read")
        target = os.path.normpath(parts[1][0])
        if target in self.texts:
            self.walk(target, mode, state)
        elif not os.path.isfile(target):
            notes.fail(f"{path} line {line}: {parts[1][0]} is missing")
        elif target.startswith("constraints" + os.sep):
            notes.fail(f"{path} line {line}: {target} is a constraint file that was not given")

    def shown(self, command):
        """The command with each variable that names ports or clocks replaced by its value."""
        def value(match):
            text = self.variables.get(match.group(1))
            if text and re.fullmatch(r"\[get_(ports|clocks) [^\[\]]*\]", text.replace("[*]", "")):
                return text
            return match.group(0)
        return re.sub(r"(?<!\})\$(\w+)", value, command)


def reason_lines(comment):
    """The comment without the labels of the group it opens (a few words, no full stop)."""
    comment = list(comment)
    while len(comment) > 1 and len(comment[0].split()) <= 5 and not comment[0].endswith((".", ":", ",")):
        comment.pop(0)
    return comment


# What each scheme of the sign-off configuration's crossings means, in the
# order in which they are listed
SCHEMES = {
    "reset": "reset synchronizer",
    "synchroniser": "two-flop synchronizer",
    "qualified": "held, and taken on a synchronized level",
    "other": "a path reviewed by hand",
}


def crossings(signoff):
    try:
        with open(signoff, "rb") as handle:
            entries = tomllib.load(handle).get("crossing", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        notes.fail(f"the sign-off configuration {signoff} cannot be read: {error}")
    if not entries:
        notes.fail(f"{signoff} lists no crossings")
    return entries


def scheme(entry):
    if entry.get("scheme") not in SCHEMES:
        notes.fail(f"a crossing of the sign-off configuration has the unknown scheme {entry.get('scheme')!r}")
    return SCHEMES[entry["scheme"]]


def proof(command, modes, context):
    """Where the exception is proven. A command that no rule knows fails."""
    entries = context["crossings"]
    ports = re.findall(r"\b(rst_n|reg_rst_n|mbist_start)\b", command)
    if re.search(r"scan_(in|out)\[", command) and not command.startswith("set_case_analysis"):
        summary = context["chains"]
        count = summary["chains"]
        if summary["clean_ports"] != count or summary["problems"]:
            notes.fail("the chain trace does not show every scan port clean, so the scan port exceptions lack their proof")
        return (f"The chain trace of the final netlists (Scan shift simulation, How the check works), rerun by "
                f"make scan-shift-top: in this build all {count} scan inputs reach nothing but their chain's first "
                f"scan flop, and all {count} scan outputs carry nothing but its last.")
    if "get_clocks reg_clk" in command and "get_clocks clk" in command:
        bridge = [entry for entry in entries if any(name.startswith("u_register_bridge.") for name in entry.get("from", []))]
        if not bridge:
            notes.fail("the sign-off configuration lists no crossing of the register bridge")
        listed = "; ".join(", ".join(f"``{name.split('.', 1)[1]}``" for name in entry["from"]) +
                           f" ({scheme(entry)})" for entry in bridge)
        return (f"Sign-off's clock-domain crossing check, with the register bridge's crossings in the top's sign-off "
                f"configuration: {listed}.")
    if ports:
        listed = []
        for port in dict.fromkeys(ports):
            schemes = [scheme(entry) for entry in entries if port in entry.get("from", [])]
            if not schemes:
                notes.fail(f"the sign-off configuration lists no crossing from {port}")
            schemes = sorted(set(schemes), key=list(SCHEMES.values()).index)
            listed.append(f"``{port}`` ({', and '.join(schemes)})")
        return (f"Sign-off's clock-domain crossing check, with the synchronizers in the top's sign-off configuration: "
                f"{'; '.join(listed)}. Each partition's own reset synchronizer is signed off with the partition.")
    pins = re.findall(r"\b(test_mode|scan_en|mbist_mode)\b", command)
    if command.startswith("set_case_analysis") and pins:
        return "Static pins, held by the tester or the chip for the whole mode (Modes, above)."
    if command.startswith("set_case_analysis") and re.search(r"\bscan_clk[0-3]\b", command):
        return "The shift clocks are held low outside shift mode (Modes, above)."
    if command.startswith("set_case_analysis") and re.search(r"\b(clk|reg_clk)\b", command):
        return "The tester stops ``clk`` and ``reg_clk`` low while shifting (Modes, above)."
    if modes == [FLOW] and (pins or "clock_mux" in command):
        return ("Flow only, for synthesis, layout and the timing views, where the mode pins are free. Sign-off times "
                "each mode with its own case analysis instead.")
    notes.fail(f"no proof is known for {command!r}: add a rule to {os.path.basename(__file__)}")


def sentence(text):
    text = text.strip()
    if not text:
        return text
    text = text[0].upper() + text[1:]
    return text if text.endswith(".") else text + "."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", action="append", required=True, help="a constraint file of the top")
    parser.add_argument("--chains", required=True, help="chains.json of make scan-shift-top")
    parser.add_argument("--signoff", required=True, help="the top's sign-off configuration")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        summary = json.loads(notes.read_text(args.chains, "the chain trace"))["summary"]
        summary = dict(chains=int(summary["chains"]), clean_ports=int(summary["clean_ports"]),
                       problems=summary["problems"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        notes.fail(f"{args.chains} is not a chain trace: {error}")
    context = dict(chains=summary, crossings=crossings(args.signoff))
    constraints = Constraints(args.constraints)

    # Modes: one for each file, and the names that the conditions test, read
    # from the file that tests them
    modes = {}
    ranks = {name: rank for rank, name in enumerate(("func", "shift", "capture", "bist"))}
    for path in sorted(constraints.paths, key=lambda path: ranks.get(os.path.basename(path).split(".")[1], len(ranks))):
        match = re.fullmatch(r"bittern_eap\.(\w+)\.sdc", os.path.basename(path))
        if not match:
            notes.fail(f"{path} is not named bittern_eap.MODE.sdc")
        modes[match.group(1)] = (path, None)
    for path in constraints.paths:
        for name in re.findall(r'\$sdc_mode\s+(?:eq|ne)\s+"?(\w+)"?', constraints.texts[path]):
            modes.setdefault(name, (path, name))
    for mode, (path, preset) in modes.items():
        constraints.walk(path, mode, dict(sdc_mode=preset))
    if not constraints.order:
        notes.fail("the constraints hold no exception")

    # One row for each exception. One that is 'as above', or has the same
    # reason as the one before, joins its row
    rows = []
    previous = None
    for key in sorted(constraints.order):
        entry = constraints.found[key]
        entry["modes"] = [mode for mode in modes if mode in entry["modes"]]
        shown = constraints.shown(entry["command"])
        comment = entry["comment"]
        reason = proof(shown, entry["modes"], context)
        joins = previous is not None and previous["path"] == entry["path"] and previous["modes"] == entry["modes"] \
            and (comment.lower().startswith("as above") or comment == previous["comment"]) and rows[-1]["proof"] == reason
        if comment.lower().startswith("as above") and not joins:
            notes.fail(f"{entry['path']} line {entry['line']}: 'as above' follows no exception of the same modes and proof")
        if joins:
            row = rows[-1]
            row["commands"].append(shown)
            extra = re.sub(r"^as above[,.]?\s*", "", comment, flags=re.IGNORECASE)
            if extra and comment != previous["comment"]:
                row["reasons"].append(sentence(extra))
        else:
            rows.append(dict(modes=entry["modes"], commands=[shown], reasons=[sentence(comment)],
                             proof=reason, path=entry["path"], line=entry["line"]))
        previous = entry

    table = []
    for row in rows:
        mode_text = ", ".join(f"``{mode}``" for mode in row["modes"])
        table.append([mode_text, "\n\n".join(f"``{command}``" for command in row["commands"]),
                      " ".join(row["reasons"]), row["proof"]])
    count = sum(len(row["commands"]) for row in rows)
    lines = notes.head("integration-notes", "scripts/integration/exception_notes.py",
                       "constraints/bittern_eap.*.sdc, the chain trace and the top's sign-off configuration")
    lines += notes.section("exceptions", notes.list_table(
        ["Modes", "Constraint", "Reason, as the constraints give it", "Proof"], table, [12, 34, 30, 24]))
    notes.write(args.out, lines)
    print(f"integration notes: {count} exceptions in {len(rows)} rows in {args.out}")


if __name__ == "__main__":
    notes.run("exceptions", main)
