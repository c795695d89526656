#!/usr/bin/env python3
"""Rounds of the port ECO on the routed top, one mode at one corner a session.

Each round times the current database in one session for each mode, corner
and side named (flow/top/port_facts.tcl, side by side), lets port_eco.py
choose the edits, and applies them in an edit session (flow/top/port_edit.tcl).
It stops when a round finds nothing left to edit or after the last round,
whose edits it times once more without editing, and copies the last database
to the output. The layout tool's command lines come
from the make include, so this file names no tool.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--facts-tool", required=True, help="command line of a timing session, before -log")
    parser.add_argument("--edit-tool", required=True, help="command line of the edit session, before -log")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sessions", required=True,
                        help="MODE:CORNER:SIDE:WINDOW words, side max or min, window in ps: the slack under which "
                             "endpoints are listed; it must exceed what an edit can cost there")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILES, one for each corner named")
    parser.add_argument("--slew-tool", help="command line of a session in sign-off's timer (OpenROAD's), before the "
                        "script: slew facts, and with --facts-in-signoff-timer the timing facts too")
    parser.add_argument("--facts-in-signoff-timer", action="store_true",
                        help="extract with sign-off's extractor and time every session in sign-off's timer (OpenROAD's)")
    parser.add_argument("--slew-share", type=float, default=0.9)
    parser.add_argument("--slew-limit-ps", type=float, default=320.0)
    parser.add_argument("--setup-ps", type=float, required=True)
    parser.add_argument("--hold-ps", type=float, required=True)
    parser.add_argument("--setup-trigger-ps", type=float, help="port_eco.py's trigger (default: the target)")
    parser.add_argument("--hold-trigger-ps", type=float, help="port_eco.py's trigger (default: the target)")
    parser.add_argument("--pair-min-gain-ps", type=float, help="port_eco.py's least gain of a setup pair (default 0)")
    args = parser.parse_args()

    libs = dict(entry.split("=", 1) for entry in args.libs)
    sessions = [word.split(":") for word in args.sessions.split()]
    for session in sessions:
        if len(session) != 4 or session[1] not in libs or session[2] not in ("max", "min") or float(session[3]) <= 0:
            sys.exit(f"port eco: session {':'.join(session)} is not MODE:CORNER:SIDE:WINDOW with a corner of --libs")
    # the slow corner's setup session writes the SPEF for the slew session
    spef_session = next(((m, c, s) for m, c, s, _ in sessions if s == "max" and c == "SS"), None)
    if args.slew_tool and spef_session is None:
        sys.exit("port eco: the slew session needs a setup session at SS")
    if args.facts_in_signoff_timer and not args.slew_tool:
        sys.exit("port eco: --facts-in-signoff-timer needs --slew-tool, the sign-off timer's command line")
    folder = Path(args.dir)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    current = Path(args.input)

    def facts(round_folder, database, number):
        def one(session):
            mode, corner, side, window = session
            name = f"{mode}_{corner}_{side}"
            env = {"TOP_MODE": mode, "TOP_CORNER_NAME": corner, "TOP_LIBS": libs[corner],
                   "TOP_INPUT_DB": str(database), "TOP_OUTPUT_DB": "", "TOP_THREADS": str(args.threads),
                   "REPORTS_DIR": str(round_folder), "TOP_FACT_SIDE": side,
                   "TOP_FACT_WINDOW_PS": window,
                   "TOP_FACT_FILE": str(round_folder / f"{name}.tsv"),
                   "TOP_FACT_SPEF": str(round_folder / "slow.spef") if args.slew_tool and (mode, corner, side) == spef_session else ""}
            log = round_folder / f"{name}.log"
            ok = run(f"{args.facts_tool} -log {log} flow/top/port_facts.tcl", env, round_folder / f"{name}.out")
            return name, ok

        def again(session):
            mode, corner, side, window = session
            name = f"{mode}_{corner}_{side}"
            env = {"TOP_MODE": mode, "TOP_CORNER_NAME": corner, "TOP_LIBS": libs[corner], "TOP_FACT_SIDE": side,
                   "TOP_FACT_WINDOW_PS": window, "TOP_FACT_DEF": str(database.with_suffix(".def")),
                   "TOP_FACT_SPEF_IN": str(round_folder / "slow.spef"),
                   "TOP_FACT_FILE": str(round_folder / f"{name}.signoff.tsv")}
            ok = run(f"{args.slew_tool} flow/top/port_facts.tcl", env, round_folder / f"{name}.signoff.log")
            return name, ok

        if not args.facts_in_signoff_timer:
            with ThreadPoolExecutor(args.jobs) as pool:
                results = list(pool.map(one, sessions))
            failed = [name for name, ok in results if not ok]
            if failed:
                sys.exit(f"port eco: the sessions {', '.join(failed)} failed; see {round_folder}")
            return [round_folder / f"{name}.tsv" for name, _ in results]
        # sign-off's extractor and timer: one extraction of the stage, then
        # every session on it
        env = {"TOP_EXTRACT_DEF": str(database.with_suffix(".def")), "TOP_EXTRACT_SPEF": str(round_folder / "slow.spef")}
        if not run(f"{args.slew_tool} flow/top/extract_spef.tcl", env, round_folder / "extract.log"):
            sys.exit(f"port eco: the extraction of round {number} failed; see {round_folder / 'extract.log'}")
        with ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(again, sessions))
        failed = [name for name, ok in results if not ok]
        if failed:
            sys.exit(f"port eco: the sessions {', '.join(failed)} in sign-off's timer failed; see {round_folder}")
        return [round_folder / f"{name}.signoff.tsv" for name, _ in results]

    def decide(round_folder, files, slew, edits):
        done = subprocess.run([sys.executable, str(Path(__file__).with_name("port_eco.py")),
                               "--setup-ps", str(args.setup_ps), "--hold-ps", str(args.hold_ps),
                               *(["--setup-trigger-ps", str(args.setup_trigger_ps)] if args.setup_trigger_ps is not None else []),
                               *(["--hold-trigger-ps", str(args.hold_trigger_ps)] if args.hold_trigger_ps is not None else []),
                               *(["--pair-min-gain-ps", str(args.pair_min_gain_ps)] if args.pair_min_gain_ps is not None else []),
                               "--edits", str(edits), *slew, *map(str, files)], capture_output=True, text=True)
        (round_folder / "decide.log").write_text(done.stdout + done.stderr)
        lines = (done.stdout + done.stderr).splitlines()
        print("\n".join(line for line in lines if not line.startswith("port eco: unmet"))[:4000])
        unmet = [line for line in lines if line.startswith("port eco: unmet")]
        if unmet:
            print(f"port eco: {len(unmet)} unmet, the first: {unmet[0]}")
        if not edits.exists():
            sys.exit(f"port eco: {round_folder.name} wrote no edits file; see {round_folder / 'decide.log'}")

    edited = False
    for number in range(1, args.rounds + 1):
        round_folder = folder / f"round_{number}"
        round_folder.mkdir()
        files = facts(round_folder, current, number)
        slew = []
        if args.slew_tool:
            env = {"TOP_LIBS": libs["SS"], "TOP_SLEW_DEF": str(current.with_suffix(".def")),
                   "TOP_SLEW_SPEF": str(round_folder / "slow.spef"), "TOP_SLEW_SHARE": str(args.slew_share),
                   "TOP_SLEW_LIMIT_PS": str(args.slew_limit_ps), "TOP_SLEW_FILE": str(round_folder / "slew.tsv")}
            if not run(f"{args.slew_tool} flow/top/slew_facts.tcl", env, round_folder / "slew.log"):
                sys.exit(f"port eco: the slew session of round {number} failed; see {round_folder / 'slew.log'}")
            slew = ["--slew", str(round_folder / "slew.tsv")]
        edits = round_folder / "edits.txt"
        print(f"port eco round {number}:")
        decide(round_folder, files, slew, edits)
        edited = bool(edits.read_text().strip())
        if not edited:
            print(f"port eco: round {number} finds nothing to edit")
            break
        output = round_folder / "edited.odb"
        env = {"TOP_INPUT_DB": str(current), "TOP_OUTPUT_DB": str(output), "TOP_PORT_EDITS": str(edits),
               "REPORTS_DIR": str(round_folder)}
        if not run(f"{args.edit_tool} -log {round_folder / 'edit.log'} flow/top/port_edit.tcl", env,
                   round_folder / "edit.out"):
            sys.exit(f"port eco: the edit session of round {number} failed; see {round_folder / 'edit.log'}")
        current = output
    # The last round's edits, timed once more and left as they are: the view
    # that the stage hands on
    if edited:
        round_folder = folder / "final"
        round_folder.mkdir()
        files = facts(round_folder, current, "final")
        print("port eco: the view after the last round's edits (not applied):")
        decide(round_folder, files, [], round_folder / "edits.txt")
    shutil.copyfile(current, args.output)
    shutil.copyfile(current.with_suffix(".def"), Path(args.output).with_suffix(".def"))
    print(f"port eco: {args.output} from {current}")


if __name__ == "__main__":
    main()
