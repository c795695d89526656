#!/usr/bin/env python3
"""Writes a budget view of the partition: a copy of its slow-corner timing view
in which every port that has a budget of its own times as the budget says,
so that the top's layout closes against the budgets (Bittern-EAP
specification, Partition port budgets) and not against the room that the
partition happens to have.

The budgets are the partition's [[timing.port]] entries in its sign-off
configuration (outside delays, ps), other than the catch-all "*" and entries
limited to some modes. With I the partition's insertion delay (the view's
min_clock_tree_path at the clock pin, at the smallest slew), and the top's
flops balanced to the partition's registers, a north input's setup becomes
1000 - I - B and a north output's clock-to-output (1000 + I - B) / 1.05, so
that the top's share plus its 30 ps of uncertainty fits in the budget B with
the top's 5% late derate on the arc; on the context ports, whose budget counts
450 ps outside the top and no uncertainty, 970 takes the place of 1000. Hold arcs, transitions, capacitances and
all other pins are kept as they are. The view is for the layout flow's slow
corner only; sign-off times the partition by its real views.

Exit 1 on any pin, arc or table that it cannot find or read."""
import argparse
import fnmatch
import gzip
import re
import sys
import tomllib

PERIOD = 1000.0
UNCERTAINTY = 30.0
LATE_DERATE = 1.05


def fail(message):
    print(f"budget view: {message}")
    sys.exit(1)


def budgets(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    for entry in config.get("timing", {}).get("port", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if "modes" in entry or names == ["*"]:
            continue
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                found.append((names, direction, entry[key][1] * 1000.0))
    if not found:
        fail(f"{config_path} has no port budget")
    return found


def block_end(text, start):
    """Index just past the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a block does not close")


def insertion(text):
    match = re.search(r'timing_type\s*:\s*min_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"', text)
    if not match:
        fail("the view has no min_clock_tree_path at its clock pin")
    return float(match.group(1).split(",")[0])


def scalar(kind, value):
    return f'{kind}(scalar) {{\n          values("{value:.2f}");\n        }}'


def rewrite_timing(body, kinds, value):
    """Replaces each table of the given kinds in one timing() block by a scalar."""
    count = 0
    for kind in kinds:
        pattern = re.compile(rf"{kind}\([^)]*\)\s*\{{")
        while True:
            match = pattern.search(body)
            if not match or body[match.start():].startswith(f"{kind}(scalar)"):
                break
            end = block_end(body, match.start())
            body = body[:match.start()] + scalar(kind, value) + body[end:]
            count += 1
    return body, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="the partition's slow-corner Liberty view")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    opener = gzip.open if args.view.endswith(".gz") else open
    with opener(args.view, "rt") as handle:
        text = handle.read()
    entries = budgets(args.config)
    inner = insertion(text)

    pins = list(re.finditer(r'pin\("([^"]+)"\)\s*\{', text))
    if not pins:
        fail(f"{args.view} has no pins")
    pieces = []
    last = 0
    changed = {}
    untimed = []
    for pin in pins:
        name = pin.group(1)
        base = name.split("[")[0]
        chosen = None
        for names, direction, budget in entries:
            if any(fnmatch.fnmatch(name, pattern) or fnmatch.fnmatch(base, pattern) for pattern in names):
                chosen = (direction, budget)
        if chosen is None:
            continue
        direction, budget = chosen
        end = block_end(text, pin.start())
        body = text[pin.start():end]
        declared = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if not declared or declared.group(1) != direction:
            fail(f"pin {name} has a {direction} budget but is declared {declared.group(1) if declared else 'without direction'}")
        context = base.startswith("ctx_")
        lead = PERIOD - (UNCERTAINTY if context else 0.0)
        if direction == "input":
            wanted, kinds, arc = lead - inner - budget, ("rise_constraint", "fall_constraint"), "setup_rising"
        else:
            # the top's 5% late derate applies to the arc's delay
            wanted, kinds, arc = (lead + inner - budget) / LATE_DERATE, ("cell_rise", "cell_fall"), "rising_edge"
        count = 0
        new_body = body
        for timing in list(re.finditer(r"timing\(\)\s*\{", body))[::-1]:
            t_end = block_end(body, timing.start())
            block = body[timing.start():t_end]
            if not re.search(rf"timing_type\s*:\s*{arc}\s*;", block):
                continue
            block, replaced = rewrite_timing(block, kinds, wanted)
            count += replaced
            new_body = new_body[:timing.start()] + block + new_body[t_end:]
        if count == 0:
            # an input that reaches no register (unread bits) has no arc in
            # the real view either; a pin with other arcs but not this one
            # cannot be right
            if "timing()" in body:
                fail(f"pin {name} has arcs but no {arc} arc to rewrite")
            untimed.append(name)
            continue
        pieces.append(text[last:pin.start()])
        pieces.append(new_body)
        last = end
        changed[name] = (direction, budget, wanted)
    pieces.append(text[last:])
    out = "".join(pieces)
    out = out.replace("library (", "/* Budget view written by scripts/budget_view.py from "
                      f"{args.view} and {args.config}; for the layout flow only */\nlibrary (", 1)
    with open(args.out, "w") as handle:
        handle.write(out)
    groups = {}
    for name, (direction, budget, wanted) in changed.items():
        groups.setdefault((direction, budget, round(wanted, 2)), 0)
        groups[(direction, budget, round(wanted, 2))] += 1
    for names, direction, budget in entries:
        if not any(any(fnmatch.fnmatch(name, pattern) or fnmatch.fnmatch(name.split("[")[0], pattern) for pattern in names)
                   for name in changed):
            fail(f"no pin of the budget {names} ({direction}, {budget:.0f} ps) was rewritten")
    print(f"budget view: insertion {inner:.2f} ps; {len(changed)} pins rewritten, {len(untimed)} without arcs left as they are")
    for (direction, budget, wanted), count in sorted(groups.items()):
        arc = "setup" if direction == "input" else "clock-to-output"
        print(f"budget view: {count:5d} {direction} pins at a budget of {budget:.0f} ps: {arc} {wanted:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
