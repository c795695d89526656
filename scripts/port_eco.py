#!/usr/bin/env python3
"""Edits of the port ECO, from facts of one mode at one corner a session.

Each facts file (flow/top/port_facts.tcl) lists the endpoints whose worst path
of one side (max: setup, min: hold) has less than the session's window of
slack, and each cell on that path with its delay. An endpoint that a session
does not list has at least the window there.

Two kinds of edit, judged against every session at once:
- setup: on an endpoint under the setup target, the cells that hold repair
  put on its path (delay cells and buffers named hold*, and this ECO's own,
  port_hold*) are swapped for smaller delay cells or taken out, the slowest
  first, while every endpoint behind each cell keeps the hold target in every
  hold session; where no single swap fits, two cells of the path are swapped,
  one down the ladder and one up it;
- hold: on an endpoint under the hold target in some session, a delay cell
  that hold repair put on its path is swapped for a larger one whose added
  delay covers the shortfall at every corner, while every endpoint behind the
  cell keeps the setup target; where no such swap exists, a delay cell is put
  before the endpoint whose delay covers the shortfall; where neither fits
  between the two targets, two cells on the path are swapped, each up or down
  the ladder. Of each kind, the one that costs least at the slow corner. A
  swap adds no cell and no net, so it also serves where the wires are
  crowded, as in the band over the partitions' pins.

- slew: on each net that the slew facts (flow/top/slew_facts.tcl, sign-off's
  timer) list over their share of the limit, a repeater after the driver,
  halfway to the load farthest from it.

With triggers under the targets (a dead band), an endpoint is edited only
once it falls under its trigger, and then brought to the target: an edit's
delay is a median's, a few picoseconds off the cell's own, and without the
band the rounds trade setup and hold on the same paths back and forth. For
the same reason a setup pair may be bound to a least gain: two swaps that
exchange an HB1 and an HB4 on one path were predicted to gain 1.2 ps at SS
and lost 1.0 ps.

A cell's delay at a corner, on a path of one side (setup paths take late
delays, hold paths early ones), where no path showed it is taken from the median
of its master there, over the hold cells of every path of the facts. Writes one edit a
line: 'remove INSTANCE', 'swap INSTANCE MASTER', 'insert PIN MASTER' or
'repeat NET MASTER X Y'.
Exits 0 with no edits when every endpoint meets both targets; fails on a file
that it cannot read, a session that is missing, or a shortfall it cannot
cover, after writing the edits it found.
"""
import argparse
import os
import collections
import statistics
import sys

# Delay cells, smallest first; setup swaps go down this list and hold swaps
# up it. BUFx2 is the kit's smallest buffer, which the hold repair uses too.
LADDER = ["BUFx2_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R",
          "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]
DELAY_CELLS = set(LADDER) | {"BUFx2_ASAP7_75t_L", "HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L",
                             "HB3xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L"}


class Session:
    def __init__(self, path):
        self.path = path
        self.ends = {}       # endpoint -> slack, the worst over its path groups
        self.cells = collections.defaultdict(list)  # endpoint -> [(inst, master, delay)] of its worst path
        ended, paths = False, 0
        with open(path) as stream:
            head = stream.readline().split()
            if len(head) != 5 or head[0] != "session":
                sys.exit(f"port eco: {path} has no session line")
            self.mode, self.corner, self.side, window = head[1:]
            # Delays are kept by corner and side: a cell's delay on a setup
            # path at SS (late, max) is not its delay on a hold path there
            self.view = (self.corner, self.side)
            self.window = float(window)
            for number, line in enumerate(stream, 2):
                words = line.rstrip("\n").split("\t")
                if words[0] == "path" and len(words) == 4:
                    paths += 1
                    worst = words[1] not in self.ends or float(words[2]) < self.ends[words[1]]
                    if worst:
                        self.ends[words[1]] = float(words[2])
                        self.cells[words[1]] = []
                elif words[0] == "cell" and len(words) == 5:
                    if worst:
                        self.cells[words[1]].append((words[2], words[3], float(words[4])))
                elif words[0].startswith("end ") and int(words[0].split()[1]) == paths:
                    ended = True
                else:
                    sys.exit(f"port eco: {path}:{number}: unread line: {line.strip()}")
        if not ended:
            sys.exit(f"port eco: {path} has no closing count: the session did not end")

    def slack(self, end):
        return self.ends.get(end, self.window)

    def name(self):
        return f"{self.mode} {self.corner} {self.side}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--setup-ps", type=float, required=True, help="setup target at the setup sessions")
    parser.add_argument("--hold-ps", type=float, required=True, help="hold target at the hold sessions")
    parser.add_argument("--setup-trigger-ps", type=float,
                        help="edit for setup only an endpoint under this (default: the setup target)")
    parser.add_argument("--hold-trigger-ps", type=float,
                        help="edit for hold only an endpoint under this (default: the hold target)")
    parser.add_argument("--pair-min-gain-ps", type=float, default=0.0,
                        help="least gain at the setup session's corner of a setup swap pair (default 0)")
    parser.add_argument("--edits", required=True, help="file that gets the edits")
    parser.add_argument("--slew", help="slew facts of sign-off's timer")
    parser.add_argument("--repeater", default="BUFx6f_ASAP7_75t_R", help="cell of the slew repeaters")
    parser.add_argument("facts", nargs="+")
    args = parser.parse_args()

    if args.setup_trigger_ps is None:
        args.setup_trigger_ps = args.setup_ps
    if args.hold_trigger_ps is None:
        args.hold_trigger_ps = args.hold_ps
    if args.setup_trigger_ps > args.setup_ps or args.hold_trigger_ps > args.hold_ps:
        sys.exit("port eco: a trigger lies above its target")
    if os.path.exists(args.edits):
        os.remove(args.edits)
    sessions = [Session(path) for path in args.facts]
    setups = [s for s in sessions if s.side == "max"]
    holds = [s for s in sessions if s.side == "min"]
    if not setups or not holds:
        sys.exit("port eco: needs at least one setup and one hold session")

    # Median delay of each master at each corner, over the hold cells of every
    # path shown: these drive one short net each, as a new one will
    seen = collections.defaultdict(list)
    for session in sessions:
        for cells in session.cells.values():
            for inst, master, delay in cells:
                if inst.startswith(("hold", "port_hold")):
                    seen[(master, session.view)].append(delay)
    table = {key: statistics.median(values) for key, values in seen.items()}

    # Delay of one instance at one session's corner: as a path there showed it,
    # else its master's median there
    shown = {}
    users = collections.defaultdict(set)  # instance -> endpoints whose paths pass it
    for session in sessions:
        for end, cells in session.cells.items():
            for inst, master, delay in cells:
                shown[(inst, session.view)] = delay
                users[inst].add(end)
    masters = {inst: master for session in sessions for cells in session.cells.values() for inst, master, _ in cells}

    def delay(inst, master, corner):
        if master == masters.get(inst) and (inst, corner) in shown:
            return shown[(inst, corner)]
        if (master, corner) in table:
            return table[(master, corner)]
        raise KeyError(f"no delay of {master} at {corner}")

    # Live slack, updated as edits are chosen
    slack = {(id(s), end): s.slack(end) for s in sessions for end in s.ends}

    def get(session, end):
        return slack.get((id(session), end), session.window)

    def put(session, end, value):
        slack[(id(session), end)] = value

    edits = []
    changed = {}  # instance -> master now (None: taken out)
    unmet = []

    corners = sorted({x.view for x in sessions})

    def swap_pair(setup, end, need):
        """Two swaps on one setup path, one down the ladder and one up it, where
        no single swap fits: the ladder's steps are coarse (HB4 to HB3 gives
        about 33 ps at SS for 10 ps at FF), and a step down on one cell with a
        smaller step up on another covers what lies between. Every endpoint
        behind either cell keeps the hold target in every hold session and
        the setup target in every other setup session. Returns the gain at
        this session's corner, 0 when no pair fits."""
        cells = [(inst, master) for inst, master, _ in setup.cells[end]
                 if inst.startswith(("hold", "port_hold")) and master in LADDER
                 and changed.get(inst, master) == master]
        now = {}
        for inst, master in cells:
            try:
                now[inst] = {c: delay(inst, master, c) for c in corners}
            except KeyError:
                pass
        best = None
        for down, down_master in cells:
            for up, up_master in cells:
                if down == up or down not in now or up not in now:
                    continue
                for new_down in LADDER[:LADDER.index(down_master)]:
                    for new_up in LADDER[LADDER.index(up_master) + 1:]:
                        if any((m, c) not in table for m in (new_down, new_up) for c in corners):
                            continue
                        d_down = {c: table[(new_down, c)] - now[down][c] for c in corners}
                        d_up = {c: table[(new_up, c)] - now[up][c] for c in corners}
                        gain = -(d_down[setup.view] + d_up[setup.view])
                        if gain <= max(0.0, args.pair_min_gain_ps):
                            continue
                        fits = True
                        for other in users[down] | users[up]:
                            change = {c: (d_down[c] if other in users[down] else 0.0)
                                      + (d_up[c] if other in users[up] else 0.0) for c in corners}
                            if any(get(h, other) + change[h.view] < args.hold_ps for h in holds):
                                fits = False
                                break
                            if other != end and any(get(s, other) - change[s.view] < args.setup_ps
                                                    for s in setups):
                                fits = False
                                break
                        if not fits:
                            continue
                        # the smallest gain that covers the need, else the largest
                        key = (0, gain) if gain >= need else (1, -gain)
                        if best is None or key < best[0]:
                            best = (key, down, down_master, new_down, d_down, up, up_master, new_up, d_up, gain)
        if best is None:
            return 0.0
        _, down, down_master, new_down, d_down, up, up_master, new_up, d_up, gain = best
        for inst, new, change in ((down, new_down, d_down), (up, new_up, d_up)):
            changed[inst] = new
            edits.append(f"swap {inst} {new}")
            for session in sessions:
                sign = -1.0 if session.side == "max" else 1.0
                for other in users[inst]:
                    put(session, other, get(session, other) + sign * change[session.view])
        return gain

    def hold_pair(hold, end):
        """Two swaps on one hold path where no swap up and no new cell fits
        between the hold target and the setup target: each cell may go up or
        down the ladder, and the pair is taken that brings the endpoint to the
        hold target in every hold session at least cost at the slow corner,
        while every endpoint behind either cell keeps the setup target and no
        other one falls under the hold target. Returns True when one fits."""
        cells = [(inst, master) for inst, master, _ in hold.cells[end]
                 if inst.startswith(("hold", "port_hold")) and master in LADDER
                 and changed.get(inst, master) == master]
        now = {}
        for inst, master in cells:
            try:
                now[inst] = {c: delay(inst, master, c) for c in corners}
            except KeyError:
                pass
        best = None
        for first, first_master in cells:
            for second, second_master in cells:
                if first >= second or first not in now or second not in now:
                    continue
                for new_first in LADDER:
                    for new_second in LADDER:
                        if new_first == first_master and new_second == second_master:
                            continue
                        if any((m, c) not in table for m in (new_first, new_second) for c in corners):
                            continue
                        d_first = {c: table[(new_first, c)] - now[first][c] for c in corners}
                        d_second = {c: table[(new_second, c)] - now[second][c] for c in corners}
                        fits = True
                        for other in users[first] | users[second]:
                            change = {c: (d_first[c] if other in users[first] else 0.0)
                                      + (d_second[c] if other in users[second] else 0.0) for c in corners}
                            if any(get(h, other) + change[h.view] < min(args.hold_ps, get(h, other)) for h in holds):
                                fits = False
                            elif other == end and any(get(h, end) + change[h.view] < args.hold_ps for h in holds):
                                fits = False
                            elif any(get(s, other) - change[s.view] < args.setup_ps for s in setups):
                                fits = False
                            if not fits:
                                break
                        if not fits:
                            continue
                        cost = max(d_first[s.view] + d_second[s.view] for s in setups)
                        if best is None or cost < best[0]:
                            best = (cost, first, new_first, d_first, second, new_second, d_second)
        if best is None:
            return False
        _, first, new_first, d_first, second, new_second, d_second = best
        for inst, new, change in ((first, new_first, d_first), (second, new_second, d_second)):
            changed[inst] = new
            edits.append(f"swap {inst} {new}")
            for session in sessions:
                sign = -1.0 if session.side == "max" else 1.0
                for other in users[inst]:
                    put(session, other, get(session, other) + sign * change[session.view])
        return True

    # Setup: delay cells on the worst setup paths, swapped down or taken out
    for setup in setups:
        for end in sorted(setup.ends, key=lambda e: get(setup, e)):
            need = args.setup_ps - get(setup, end)
            if need <= 0 or get(setup, end) >= args.setup_trigger_ps:
                continue
            cells = [(inst, master) for inst, master, _ in setup.cells[end]
                     if inst.startswith(("hold", "port_hold")) and (master in DELAY_CELLS or master.startswith("BUF"))
                     and changed.get(inst, master) == master]
            cells.sort(key=lambda c: -shown.get((c[0], setup.view), 0.0))
            for inst, master in cells:
                if need <= 0:
                    break
                try:
                    now = delay(inst, master, setup.view)
                    [delay(inst, master, hold.view) for hold in holds]
                except KeyError:
                    continue  # a master that no hold cell of the facts shows at some corner
                options = [(None, now)] + [(m, now - table[(m, setup.view)]) for m in LADDER
                                           if m != master and (m, setup.view) in table and table[(m, setup.view)] < now]
                feasible = []
                for new, gain in options:
                    if gain <= 0:
                        continue
                    fits = True
                    for hold in holds:
                        old_delay = delay(inst, master, hold.view)
                        new_delay = 0.0 if new is None else table.get((new, hold.view))
                        if new_delay is None:
                            fits = False
                            break
                        loss = old_delay - new_delay
                        for other in users[inst]:
                            if get(hold, other) - loss < args.hold_ps:
                                fits = False
                                break
                        if not fits:
                            break
                    if fits:
                        feasible.append((new, gain))
                if not feasible:
                    continue
                enough = [f for f in feasible if f[1] >= need]
                new, gain = min(enough, key=lambda f: f[1]) if enough else max(feasible, key=lambda f: f[1])
                for hold in holds:
                    loss = delay(inst, master, hold.view) - (0.0 if new is None else table[(new, hold.view)])
                    for other in users[inst]:
                        put(hold, other, get(hold, other) - loss)
                for other_setup in setups:
                    gain_there = delay(inst, master, other_setup.view) - (0.0 if new is None else table[(new, other_setup.view)])
                    for other in users[inst]:
                        put(other_setup, other, get(other_setup, other) + gain_there)
                need -= gain
                changed[inst] = new
                edits.append(f"remove {inst}" if new is None else f"swap {inst} {new}")
            if need > 0:
                need -= swap_pair(setup, end, need)
            if need > 0:
                unmet.append(f"setup {setup.name()} {end}: {args.setup_ps - need:.1f} ps after edits, target {args.setup_ps}")

    # Hold: a larger delay cell in place of one on the path, or a delay cell
    # before the endpoint, covering every session's shortfall
    inserted = set()
    for hold in holds:
        for end in sorted(hold.ends, key=lambda e: get(hold, e)):
            if end in inserted or get(hold, end) >= args.hold_trigger_ps:
                continue
            needs = {}
            for h in holds:
                if get(h, end) < args.hold_ps:
                    needs[h.view] = max(needs.get(h.view, 0.0), args.hold_ps - get(h, end))
            # Swaps up the ladder of cells that hold repair put on the path: the
            # one that covers the shortfall at least cost at the slow corner,
            # else the one that covers most of it, and again, up to three swaps
            for _ in range(3):
                if not needs:
                    break
                best = None
                for inst, master, _ in hold.cells[end]:
                    if not inst.startswith(("hold", "port_hold")) or master not in LADDER \
                            or changed.get(inst, master) != master:
                        continue
                    try:
                        now = {c: delay(inst, master, c) for c in {x.view for x in sessions}}
                    except KeyError:
                        continue
                    for bigger in LADDER[LADDER.index(master) + 1:]:
                        if any((bigger, c) not in table for c in now):
                            continue
                        added = {c: table[(bigger, c)] - now[c] for c in now}
                        if any(added[c] <= 0 for c in needs):
                            continue
                        if any(get(s, other) - added[s.view] < args.setup_ps for s in setups for other in users[inst]):
                            continue
                        cost = max(added[s.view] for s in setups)
                        covered = min(1.0, min(added[c] / need for c, need in needs.items()))
                        key = (-covered, cost)
                        if best is None or key < best[0]:
                            best = (key, inst, bigger, added)
                if best is None:
                    break
                _, inst, bigger, added = best
                changed[inst] = bigger
                edits.append(f"swap {inst} {bigger}")
                for h in holds:
                    for other in users[inst]:
                        put(h, other, get(h, other) + added[h.view])
                for s in setups:
                    for other in users[inst]:
                        put(s, other, get(s, other) - added[s.view])
                needs = {}
                for h in holds:
                    if get(h, end) < args.hold_ps:
                        needs[h.view] = max(needs.get(h.view, 0.0), args.hold_ps - get(h, end))
            if not needs:
                inserted.add(end)
                continue
            worst_setup = min(get(s, end) for s in setups)
            choice = None
            for master in LADDER:
                if all((master, corner) in table and table[(master, corner)] >= need for corner, need in needs.items()):
                    cost = max(table.get((master, s.view), 0.0) for s in setups)
                    if worst_setup - cost >= args.setup_ps and (choice is None or cost < choice[1]):
                        choice = (master, cost)
            if choice is None and hold_pair(hold, end):
                inserted.add(end)
                continue
            if choice is None:
                unmet.append(f"hold {hold.name()} {end}: {get(hold, end):.1f} ps, no delay cell covers "
                             f"{', '.join(f'{v:.1f} ps at {c[0]}' for c, v in needs.items())} within the setup target "
                             f"(setup {worst_setup:.1f} ps)")
                continue
            master = choice[0]
            inserted.add(end)
            edits.append(f"insert {end} {master}")
            for h in holds:
                put(h, end, get(h, end) + table[(master, h.view)])
            for s in setups:
                put(s, end, get(s, end) - table[(master, s.view)])

    # Slew: a repeater halfway along each net over its share of the limit
    slews = 0
    if args.slew:
        ended = False
        with open(args.slew) as stream:
            for number, line in enumerate(stream, 1):
                words = line.rstrip("\n").split("\t")
                if words[0] == "slew" and len(words) == 8:
                    dx, dy, fx, fy = map(float, words[4:8])
                    edits.append(f"repeat {words[1]} {args.repeater} {(dx + fx) / 2:.3f} {(dy + fy) / 2:.3f}")
                    slews += 1
                elif words[0].startswith("end ") and int(words[0].split()[1]) == slews:
                    ended = True
                else:
                    sys.exit(f"port eco: {args.slew}:{number}: unread line: {line.strip()}")
        if not ended:
            sys.exit(f"port eco: {args.slew} has no closing count: the session did not end")
        print(f"port eco: slew: {slews} nets over their share of the limit")

    with open(args.edits, "w") as stream:
        stream.write("".join(edit + "\n" for edit in edits))
    counts = collections.Counter(edit.split()[0] for edit in edits)
    for session in sessions:
        under = [e for e in session.ends if session.slack(e) < (args.setup_ps if session.side == "max" else args.hold_ps)]
        print(f"port eco: {session.name()}: {len(session.ends)} endpoints under {session.window:g} ps, "
              f"{len(under)} under the target, worst {min(session.ends.values(), default=session.window):.1f} ps")
    print(f"port eco: {len(edits)} edits ({', '.join(f'{n} {k}' for k, n in sorted(counts.items())) or 'none'})")
    for line in unmet:
        print(f"port eco: unmet {line}")
    if unmet:
        sys.exit(1)


if __name__ == "__main__":
    main()
