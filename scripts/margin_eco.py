#!/usr/bin/env python3
"""Margin ECO on the routed top: one round of cell swaps on the paths whose
slack is under the targets, each swap timed before it is made.

The port ECO's rounds choose their edits from each master's median delay;
on the engine returns a swap's true cost differs from that by about 2 ps,
and up to 9 ps at the slow corner once slew and setup time move, so rounds
traded setup and hold on the same paths back and forth. This round instead
times every candidate swap in sign-off's extractor and timer (OpenROAD's),
with the extracted wires kept, in one session for each mode at each corner:

1. the stage's DEF is extracted (flow/top/extract_spef.tcl);
2. each session lists the endpoints under its target (flow/top/swap_facts.tcl);
3. each session times, for every listed endpoint, each delay cell or buffer
   that drives only the next pin of its path and touches no port, swapped in
   turn for every other master of the list;
4. for each endpoint the swap is kept that meets both targets in every
   session and leaves the most slack on the side that the endpoint did not
   miss (for an endpoint under both, the most over the nearer target); an
   endpoint with no such swap is reported and left as it is;
5. each net with a pin over the slew share of the kit's limit at the slow
   corner (flow/top/slew_facts.tcl) takes a repeater halfway from its driver
   to its farthest load, as in the port ECO;
6. the edits are made in the port ECO's edit session (flow/top/port_edit.tcl:
   legalisation of the edited and new cells alone, their nets routed again,
   no router marker or wiring fault allowed), and the result is extracted,
   listed and its slew read once more, for the log.

The tools' command lines come from the make include, so this file names no
tool.
"""
import argparse
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run(command, env, log):
    """Runs a command line with extra environment; True if it ended with 0."""
    with open(log, "w") as stream:
        done = subprocess.run(shlex.split(command), env=os.environ | env, stdout=stream, stderr=subprocess.STDOUT)
    return done.returncode == 0


def read_facts(path):
    """The lines of a facts file; it must end with its 'end' line."""
    lines = [line.split("\t") if "\t" in line else line.split() for line in Path(path).read_text().splitlines()]
    if not lines or lines[0][0] != "session" or lines[-1][0] != "end":
        sys.exit(f"margin eco: {path} is incomplete")
    return lines[1:-1]


def slack(word):
    return None if word == "none" else float(word)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--timer-tool", required=True, help="command line of a session in sign-off's timer, before the script")
    parser.add_argument("--edit-tool", required=True, help="command line of the edit session, before -log")
    parser.add_argument("--input", required=True, help="the routed stage's database; its DEF lies beside it")
    parser.add_argument("--output", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sessions", required=True,
                        help="MODE:CORNER:SIDE words, side max (setup) or min (hold)")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILES, one for each corner named")
    parser.add_argument("--masters", required=True, help="the masters that may take each other's place")
    parser.add_argument("--slew-share", type=float, required=True)
    parser.add_argument("--slew-limit-ps", type=float, required=True)
    parser.add_argument("--repeater", required=True, help="cell of the slew repeaters")
    parser.add_argument("--setup-ps", type=float, required=True)
    parser.add_argument("--hold-ps", type=float, required=True)
    args = parser.parse_args()

    libs = dict(entry.split("=", 1) for entry in args.libs)
    sessions = [tuple(word.split(":")) for word in args.sessions.split()]
    for session in sessions:
        if len(session) != 3 or session[1] not in libs or session[2] not in ("max", "min"):
            sys.exit(f"margin eco: session {':'.join(session)} is not MODE:CORNER:SIDE with a corner of --libs")
    target = {"max": args.setup_ps, "min": args.hold_ps}
    folder = Path(args.dir)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    source = Path(args.input)

    def timing(step_folder, database, endpoints, spef=None):
        """Extracts the database's DEF, unless its SPEF is given, and runs
        every session on it; with endpoints, each session times their swaps.
        Returns the facts by session."""
        step_folder.mkdir()
        if spef is None:
            spef = step_folder / "extracted.spef"
            env = {"TOP_EXTRACT_DEF": str(database.with_suffix(".def")), "TOP_EXTRACT_SPEF": str(spef)}
            if not run(f"{args.timer_tool} flow/top/extract_spef.tcl", env, step_folder / "extract.log"):
                sys.exit(f"margin eco: the extraction failed; see {step_folder / 'extract.log'}")
        if endpoints:
            (step_folder / "endpoints.txt").write_text("\n".join(endpoints) + "\n")

        def one(session):
            mode, corner, side = session
            name = f"{mode}_{corner}_{side}"
            env = {"TOP_MODE": mode, "TOP_CORNER_NAME": corner, "TOP_LIBS": libs[corner], "TOP_FACT_SIDE": side,
                   "TOP_FACT_WINDOW_PS": str(target[side]), "TOP_FACT_DEF": str(database.with_suffix(".def")),
                   "TOP_FACT_SPEF_IN": str(spef), "TOP_FACT_FILE": str(step_folder / f"{name}.tsv"),
                   "TOP_SWAP_ENDPOINTS": str(step_folder / "endpoints.txt") if endpoints else "",
                   "TOP_SWAP_MASTERS": args.masters}
            ok = run(f"{args.timer_tool} flow/top/swap_facts.tcl", env, step_folder / f"{name}.log")
            return session, ok

        with ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(one, sessions))
        failed = [":".join(session) for session, ok in results if not ok]
        if failed:
            sys.exit(f"margin eco: the sessions {', '.join(failed)} failed; see {step_folder}")
        return {session: read_facts(step_folder / f"{'_'.join(session)}.tsv") for session in sessions}

    def slew_nets(step_folder, database):
        """Nets with a pin over the slew share at the slow corner, as
        (net, pin, slew, driver x, driver y, far x, far y)."""
        env = {"TOP_LIBS": libs["SS"], "TOP_SLEW_DEF": str(database.with_suffix(".def")),
               "TOP_SLEW_SPEF": str(step_folder / "extracted.spef"), "TOP_SLEW_SHARE": str(args.slew_share),
               "TOP_SLEW_LIMIT_PS": str(args.slew_limit_ps), "TOP_SLEW_FILE": str(step_folder / "slew.tsv")}
        if not run(f"{args.timer_tool} flow/top/slew_facts.tcl", env, step_folder / "slew.log"):
            sys.exit(f"margin eco: the slew session failed; see {step_folder / 'slew.log'}")
        nets = []
        ended = False
        for number, line in enumerate((step_folder / "slew.tsv").read_text().splitlines(), 1):
            words = line.split("\t")
            if words[0] == "slew" and len(words) == 8 and not ended:
                nets.append(words[1:])
            elif words[0].startswith("end ") and int(words[0].split()[1]) == len(nets):
                ended = True
            else:
                sys.exit(f"margin eco: {step_folder / 'slew.tsv'}:{number}: unread line: {line}")
        if not ended:
            sys.exit(f"margin eco: {step_folder / 'slew.tsv'} has no closing count: the session did not end")
        bound = args.slew_share * args.slew_limit_ps
        for net, pin, value, *_ in nets:
            print(f"  slew: {pin} {float(value):.1f} ps on {net} (over {bound:.0f} ps)")
        if not nets:
            print(f"  slew: no pin over {bound:.0f} ps")
        return nets

    def listed(facts):
        """Endpoints under the target of each session, with their worst slack by side."""
        worst = {}
        for (mode, corner, side), lines in facts.items():
            for kind, endpoint, value in lines:
                if kind != "path":
                    sys.exit(f"margin eco: unread line {kind} in the {mode} {corner} {side} list")
                key = (endpoint, side)
                worst[key] = min(worst.get(key, float("inf")), float(value))
        return worst

    def view(title, worst):
        print(title)
        for side, word in (("max", "setup"), ("min", "hold")):
            values = sorted(value for (_, s), value in worst.items() if s == side)
            least = f"{values[0]:+.2f} ps" if values else "none listed"
            print(f"  {word}: {len(values)} endpoints under {target[side]:.1f} ps, worst {least}")

    before = listed(timing(folder / "before", source, None))
    view("margin eco: the stage before the edits", before)
    slews = slew_nets(folder / "before", source)
    endpoints = sorted({endpoint for endpoint, _ in before})
    if not endpoints and not slews:
        print("margin eco: every endpoint meets both targets and no slew is over its share; nothing to edit")
        shutil.copyfile(source, args.output)
        shutil.copyfile(source.with_suffix(".def"), Path(args.output).with_suffix(".def"))
        return

    # slack of each endpoint by side, before and with each swap, over all sessions
    facts = timing(folder / "swaps", source, endpoints, folder / "before" / "extracted.spef") if endpoints else {}
    base = {}
    swapped = {}
    masters = {}
    for (mode, corner, side), lines in facts.items():
        for words in lines:
            if words[0] == "base":
                value = slack(words[2])
                if value is not None:
                    key = (words[1], side)
                    base[key] = min(base.get(key, float("inf")), value)
            elif words[0] == "swap":
                endpoint, instance, master, other, value = words[1:]
                masters[instance] = master
                value = slack(value)
                if value is not None:
                    key = (endpoint, instance, other, side)
                    swapped[key] = min(swapped.get(key, float("inf")), value)
            else:
                sys.exit(f"margin eco: unread line {words[0]} in the {mode} {corner} {side} swaps")

    edits = []
    unmet = []
    for endpoint in endpoints:
        setup = base.get((endpoint, "max"), float("inf"))
        hold = base.get((endpoint, "min"), float("inf"))
        short = {side for side, value in (("max", setup), ("min", hold)) if value < target[side]}
        best = None
        for (end, instance, other, side) in swapped:
            if end != endpoint or side != "max":
                continue
            new_setup = swapped[(end, instance, other, "max")]
            new_hold = swapped.get((end, instance, other, "min"), hold)
            if new_setup < args.setup_ps or new_hold < args.hold_ps:
                continue
            over = {"max": new_setup - args.setup_ps, "min": new_hold - args.hold_ps}
            if short == {"min"}:
                score = over["max"]
            elif short == {"max"}:
                score = over["min"]
            else:
                score = min(over.values())
            if best is None or (score, instance, other) > best[:3]:
                best = (score, instance, other, new_setup, new_hold)
        if best is None:
            unmet.append(f"{endpoint} setup {setup:+.2f} hold {hold:+.2f}")
            continue
        _, instance, other, new_setup, new_hold = best
        edits.append(f"swap {instance} {other}")
        print(f"  {endpoint}: {instance} {masters[instance]} -> {other}, setup {setup:+.2f} -> {new_setup:+.2f}, "
              f"hold {hold:+.2f} -> {new_hold:+.2f} ps")
    for line in unmet:
        print(f"margin eco: unmet, no swap meets both targets: {line}")
    print(f"margin eco: {len(edits)} swaps on {len(endpoints)} endpoints, {len(unmet)} unmet")
    for net, pin, value, dx, dy, fx, fy in slews:
        edits.append(f"repeat {net} {args.repeater} {(float(dx) + float(fx)) / 2:.3f} {(float(dy) + float(fy)) / 2:.3f}")
    print(f"margin eco: {len(slews)} slew repeaters")
    if not edits:
        shutil.copyfile(source, args.output)
        shutil.copyfile(source.with_suffix(".def"), Path(args.output).with_suffix(".def"))
        return

    edit_folder = folder / "edit"
    edit_folder.mkdir()
    (edit_folder / "edits.txt").write_text("\n".join(edits) + "\n")
    output = edit_folder / "edited.odb"
    env = {"TOP_INPUT_DB": str(source), "TOP_OUTPUT_DB": str(output), "TOP_PORT_EDITS": str(edit_folder / "edits.txt"),
           "REPORTS_DIR": str(edit_folder)}
    if not run(f"{args.edit_tool} -log {edit_folder / 'edit.log'} flow/top/port_edit.tcl", env, edit_folder / "edit.out"):
        sys.exit(f"margin eco: the edit session failed; see {edit_folder / 'edit.log'}")
    view("margin eco: the stage after the edits", listed(timing(folder / "after", output, None)))
    slew_nets(folder / "after", output)
    shutil.copyfile(output, args.output)
    shutil.copyfile(output.with_suffix(".def"), Path(args.output).with_suffix(".def"))
    print(f"margin eco: {args.output} from {output}")


if __name__ == "__main__":
    main()
