#!/usr/bin/env python3
"""Hold buffer chains of a signed-off level: the buffers that hold needs and the padding."""

import argparse
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checks import ROOT, Tally, stop

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]
SCRIPT = Path(__file__).resolve().parent / "hold_chains.tcl"
HOLD_NAME = re.compile(r"^(eco_)?hold(_pad)?\d+$")
ADC_PORT = re.compile(r"^(adc_data\[\d+\]|adc_valid)$")
# Order of precedence where a chain's paths are of several types
TYPES = ["ADC input", "scan hop", "scan_clk crossing", "functional", "no timed path"]
PATH_KINDS = {"base", "bare", "through", "miss", "final"}
EPSILON = 0.0005
# Sign-off's scripts in its run folder whose settings the timing session takes over
# Each digest is of the script with the value of every 'set ::so::NAME' line at the
# start of a line left out, since those name the run's own files. Both were read off
# the sign-off runs of releases 1.1 and 1.2 (sign-off 1.6d), which all agree.
SIGNOFF_SCRIPTS = {
    "timing session": ("timing/{mode}/{corner}/sta.tcl",
                       "b3848f55c4a6f3f2d2bd43a08c8316c77cbee1357a948037712c1b8aa76593e8"),
    "layout export": ("layout/export.tcl", "e3b419a9db3c6d2d4a26a6642ddf7af14b9fa5c2e3749b07f4815ea9f10400be"),
}
SETTING = re.compile(r"^(set ::so::[A-Za-z_]+) .*$", re.M)


class ReportError(Exception):
    pass


class Session:
    """What one timing session wrote, read line by line with no line left unread."""

    def __init__(self, path):
        self.path = path
        self.buffers = {}
        self.delay = {}
        self.worst = {}
        self.registers = {}
        self.paths = defaultdict(list)
        self.untimed = set()
        self.rounds = []
        self.given = []
        self.ended = False
        if not path.is_file():
            raise ReportError(f"{path}: missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            try:
                self.read(line.split("\t"))
            except (ValueError, IndexError) as error:
                raise ReportError(f"{path}:{number}: cannot read '{line[:120]}' ({error})")
        if not self.ended:
            raise ReportError(f"{path}: no end record, the session stopped early")

    def read(self, words):
        kind = words[0]
        if kind == "session":
            self.level, self.mode, self.corner = words[1:4]
        elif kind == "buffer":
            self.buffers[words[1]] = (words[2], float(words[3]))
        elif kind == "delay":
            self.delay[words[1]] = None if words[2] == "-" else float(words[2])
        elif kind == "worst":
            self.worst[words[1]] = (float(words[2]), float(words[3]))
        elif kind == "register":
            self.registers[words[1]] = set(words[2:])
        elif kind in PATH_KINDS:
            if (len(words) - 9) % 2:
                raise ValueError("odd buffer list")
            buffers = words[9::2]
            for name in buffers:
                if not HOLD_NAME.match(name):
                    raise ValueError(f"{name} is no hold buffer")
            added = [float(value) for value in words[10::2]]
            self.paths[kind].append({
                "rank": int(words[1]), "end": words[2], "slack": float(words[3]), "start": words[4],
                "start_clock": words[5], "end_clock": words[6],
                "launch": None if words[7] == "-" else float(words[7]), "capture": float(words[8]),
                "buffers": buffers, "added": added})
        elif kind == "untimed":
            self.untimed.add(words[1])
        elif kind == "round":
            self.rounds.append(tuple(float(value) for value in words[1:6]))
        elif kind == "given":
            self.given.append((int(words[1]), words[2], words[3]))
        elif kind in ("probe", "group", "removal"):
            pass
        elif kind == "end":
            self.seconds = float(words[1])
            self.ended = True
        else:
            raise ValueError(f"unknown record {kind}")


def script_digest(path):
    """sha256 of a sign-off script with its run's own settings left out."""
    return hashlib.sha256(SETTING.sub(r"\1", path.read_text()).encode()).hexdigest()


def check_signoff_scripts(tally, folder, modes):
    """Stop unless every script that the sessions read is the one their steps follow."""
    paths = {}
    for label, (pattern, expected) in SIGNOFF_SCRIPTS.items():
        for mode in modes:
            for corner in CORNERS:
                paths[folder / pattern.format(mode=mode, corner=corner)] = (label, expected)
    changed = []
    for path, (label, expected) in sorted(paths.items()):
        digest = script_digest(path) if path.is_file() else "missing"
        if digest != expected:
            changed.append(f"the {label} {path} (sha256 {digest[:16]}, recorded {expected[:16]})")
    if changed:
        stop(tally, "sign-off scripts as recorded",
             f"{len(changed)} of {len(paths)} changed, first {changed[0]}; hold_chains.tcl loads the level by "
             "the steps of the recorded script, so compare them with the new one before recording its digest")
    tally.check("sign-off scripts as recorded", True, f"{len(paths)} read")


def timing_session(args, task, mode, corner, work, extra=None):
    """Run one timing session and return its log's file name and exit code."""
    output = work / f"{task}_{mode}_{corner}.tsv"
    log = work / f"{task}_{mode}_{corner}.log"
    if output.exists():
        output.unlink()
    environment = dict(os.environ, HOLD_TASK=task, HOLD_SIGNOFF=str(args.signoff), HOLD_MODE=mode,
                       HOLD_CORNER=corner, HOLD_ROOT=str(ROOT), HOLD_BUILD=str(args.build),
                       HOLD_OUTPUT=str(output), HOLD_MARGIN=str(args.margin), **(extra or {}))
    command = shlex.split(args.pnr) + [str(SCRIPT)]
    start = time.time()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                  env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    print(f"{task} {mode} {corner}: exit {code} after {time.time() - start:.0f} s (log {log})", flush=True)
    return log, code


def run_batch(args, tally, task, work, extra=None):
    """One session per mode and corner, several at a time; every one must end cleanly."""
    jobs = [(mode, corner) for mode in args.modes for corner in CORNERS]
    print(f"running {len(jobs)} {task} sessions, {args.jobs} at a time: {args.pnr} {SCRIPT}", flush=True)
    if not args.reuse:
        with ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda job: timing_session(args, task, *job, work, extra), jobs))
        failed = [f"{mode} {corner} (exit {code}, {log})" for (mode, corner), (log, code) in zip(jobs, results) if code != 0]
        if failed:
            stop(tally, f"{task} sessions", "failed: " + "; ".join(failed))
    sessions = {}
    try:
        for mode, corner in jobs:
            sessions[mode, corner] = Session(work / f"{task}_{mode}_{corner}.tsv")
    except ReportError as error:
        stop(tally, f"{task} reports read", str(error))
    tally.check(f"{task} sessions", True, f"{len(jobs)} read, {sum(s.seconds for s in sessions.values()):.0f} s of timing")
    return sessions


def def_hold_buffers(path):
    """Hold buffers by name in the COMPONENTS section of a DEF."""
    names = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if HOLD_NAME.match(words[1]):
                    names[words[1]] = words[2]
    raise ReportError(f"{path}: no COMPONENTS section")


def path_type(path, mode, registers):
    if ADC_PORT.match(path["start"]):
        return "ADC input"
    if path["end"].endswith("/SI"):
        return "scan hop"
    if mode in ("shift", "capture"):
        start = registers.get(path["start"].rsplit("/", 1)[0])
        end = registers.get(path["end"].rsplit("/", 1)[0])
        if start and end and start != end:
            return "scan_clk crossing"
    return "functional"


def choose(requirements, delays):
    """Fewest buffers whose delays cover each requirement, the largest shortfall first.

    A buffer already chosen for another requirement counts toward this one at no cost."""
    needed = set()
    short = []
    for need, session, buffers in sorted(requirements, key=lambda item: -item[0]):
        have = sum(delays[session].get(name) or 0.0 for name in buffers if name in needed)
        for name in sorted(set(buffers) - needed, key=lambda name: -(delays[session].get(name) or 0.0)):
            if have >= need:
                break
            needed.add(name)
            have += delays[session].get(name) or 0.0
        if have < need:
            short.append((need - have, session, buffers))
    return needed, short


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of the level")
    parser.add_argument("--build", required=True, type=Path,
                        help="build folder that stands in for the one that sign-off recorded")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--margin", type=float, default=5.0, help="hold margin of the flow, ps")
    parser.add_argument("--jobs", type=int, default=5, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--mode", dest="modes", action="append", choices=MODES,
                        help="time this mode only (may be repeated); every mode by default")
    parser.add_argument("--reuse", action="store_true",
                        help="read the sessions' reports already in --work instead of running them")
    args = parser.parse_args()
    args.modes = args.modes or MODES
    args.signoff = args.signoff.resolve()
    args.build = args.build.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    tally = Tally("hold_chains")

    # Sign-off's figures of this level
    try:
        report = json.loads((args.signoff / "report.json").read_text())
        figures = report["figures"]
        level = report["top"]
    except (OSError, ValueError, KeyError) as error:
        stop(tally, "sign-off report", str(error))
    missing = [f"{mode} {corner}" for mode in args.modes for corner in CORNERS
               if f"hold_slack_{mode}_{corner}_ns" not in figures
               or not (args.signoff / "timing" / mode / corner / "sta.tcl").is_file()]
    if missing:
        stop(tally, "modes and corners of sign-off", "missing " + ", ".join(missing))
    check_signoff_scripts(tally, args.signoff, args.modes)

    # Unmodified timing, then every hold buffer at zero delay
    survey = run_batch(args, tally, "survey", work)
    buffers = survey[args.modes[0], CORNERS[0]].buffers
    try:
        in_def = def_hold_buffers(args.signoff / "layout" / "final.def")
    except (OSError, ReportError) as error:
        stop(tally, "hold buffers in the layout", str(error))
    same = all(session.buffers == buffers for session in survey.values())
    tally.check("every session finds the same hold buffers", same, f"{len(buffers)} buffers")
    tally.check("hold buffers match the layout's DEF", set(in_def) == set(buffers)
                and all(in_def[name] == buffers[name][0] for name in buffers),
                f"{len(in_def)} in final.def, {len(buffers)} in the sessions")
    for (mode, corner), session in survey.items():
        if "base" not in session.worst or "bare" not in session.worst:
            stop(tally, "worst slacks", f"{mode} {corner}: missing")
        if not session.paths["base"] or not session.paths["bare"]:
            stop(tally, "hold paths", f"{mode} {corner}: none")

    # Agreement with sign-off's timing
    agreement = []
    signoff_ends = {}
    for (mode, corner), session in survey.items():
        setup, hold = session.worst["base"]
        signoff_setup = figures[f"setup_slack_{mode}_{corner}_ns"] * 1000
        signoff_hold = figures[f"hold_slack_{mode}_{corner}_ns"] * 1000
        ends = {}
        facts = args.signoff / "timing" / mode / corner / "sta.tsv"
        with open(facts) as stream:
            for line in stream:
                words = line.rstrip("\n").split("\t")
                if words[0] == "slack" and words[1] == "min":
                    ends[words[5]] = min(ends.get(words[5], 1e9), float(words[4]) * 1000)
        mine = {path["end"]: path["slack"] for path in session.paths["base"]}
        signoff_ends[mode, corner] = ends
        common = set(mine) & set(ends)
        differences = [mine[end] - ends[end] for end in common] or [0.0]
        close = sum(abs(value) <= 0.1 for value in differences)
        agreement.append((mode, corner, f"{setup:+.1f}", f"{signoff_setup:+.1f}", f"{hold:+.2f}", f"{signoff_hold:+.2f}",
                          f"{len(mine)}/{len(ends)}", f"{100.0 * close / max(len(common), 1):.1f}%",
                          f"{min(differences):+.1f}", f"{max(differences):+.1f}"))
        tally.check(f"{mode} {corner} endpoints as in sign-off", set(mine) == set(ends),
                    f"{len(mine)} timed, {len(ends)} in sign-off")
        tally.check(f"{mode} {corner} worst hold within 0.1 ps of sign-off", abs(hold - signoff_hold) <= 0.1,
                    f"{hold:+.3f} ps against {signoff_hold:+.3f} ps")

    # Chains by endpoint
    # A buffer joins the chain of every endpoint whose recorded paths pass it: each endpoint's
    # worst path, its other paths under the margin, and for a buffer on none of those, the
    # worst path through it. It counts once, in the chain with the worst bare slack.
    worst_bare = {}
    for session in survey.values():
        for path in session.paths["bare"]:
            if path["rank"] == 1:
                worst_bare[path["end"]] = min(worst_bare.get(path["end"], 1e9), path["slack"])
    serves = defaultdict(set)
    types = defaultdict(set)
    for (mode, corner), session in survey.items():
        registers = survey["func", corner].registers if ("func", corner) in survey else {}
        for path in session.paths["bare"] + session.paths["through"]:
            if path["buffers"]:
                types[path["end"]].add(path_type(path, mode, registers))
            for name in path["buffers"]:
                serves[name].add(path["end"])
    owner = {}
    for name in buffers:
        if serves[name]:
            owner[name] = min(serves[name], key=lambda end: (worst_bare.get(end, 1e9), end))
    untimed = sorted(set(buffers) - set(owner))
    if any(name not in session.untimed for session in survey.values() for name in untimed):
        stop(tally, "buffers on no path", "a buffer has no path and was not reported untimed")
    chains = defaultdict(list)
    for name, end in owner.items():
        chains[end].append(name)

    def chain_type(end):
        found = types.get(end, set())
        return next(kind for kind in TYPES if kind in found or kind == "functional")

    # Needed delay and the fewest buffers that give it
    delays = {key: session.delay for key, session in survey.items()}
    requirements = []
    for key, session in survey.items():
        for path in session.paths["bare"] + session.paths["through"]:
            if path["slack"] < args.margin:
                if not path["buffers"]:
                    stop(tally, "bare hold paths", f"{key}: {path['end']} misses with no hold buffer on its path")
                requirements.append((args.margin - path["slack"], key, tuple(path["buffers"])))
    needed, short = choose(requirements, delays)
    for gap, key, chain in short[:5]:
        tally.note(f"{key}: {len(chain)} buffers cover all but {gap:.2f} ps, so all stay")
    tally.note(f"{len(requirements)} bare paths under the {args.margin} ps margin, {len(needed)} buffers chosen")

    # Zero the padding, give back where hold misses, until a pass gives nothing back
    padding = sorted(set(buffers) - needed)
    passes = []
    for number in range(1, 6):
        listing = work / f"zero_{number}.txt"
        listing.write_text("".join(name + "\n" for name in padding))
        pass_work = work / f"verify_{number}"
        pass_work.mkdir(exist_ok=True)
        verify = run_batch(args, tally, "verify", pass_work, {"HOLD_ZERO": str(listing)})
        given = {name for session in verify.values() for _, name, _ in session.given}
        passes.append((number, len(padding), len(given), verify))
        tally.note(f"pass {number}: {len(padding)} zeroed, {len(given)} given back")
        if not given:
            break
        padding = sorted(set(padding) - given)
    else:
        stop(tally, "verification", "buffers still given back after 5 passes")
    verified = passes[-1][3]
    for (mode, corner), session in sorted(verified.items()):
        final_hold = min(path["slack"] for path in session.paths["final"])
        tally.check(f"{mode} {corner} hold with the padding at zero", final_hold >= args.margin - EPSILON,
                    f"{final_hold:+.3f} ps over {len(session.paths['final'])} endpoints")
        base_setup = survey[mode, corner].worst["base"][0]
        tally.check(f"{mode} {corner} setup no worse", session.worst["verified"][0] >= base_setup - EPSILON,
                    f"{session.worst['verified'][0]:+.1f} ps against {base_setup:+.1f} ps")
    needed = set(buffers) - set(padding)

    # Endpoints that the timer here may read above sign-off
    # Each verified slack is lowered by the amount by which this timer read the same
    # endpoint above sign-off in the unmodified timing. This is an estimate, not a check.
    exposure = []
    for key, session in sorted(verified.items()):
        before = {path["end"]: path["slack"] for path in survey[key].paths["base"]}
        ends = signoff_ends[key]
        for path in session.paths["final"]:
            end = path["end"]
            if end in ends and end in before:
                estimate = path["slack"] - max(0.0, before[end] - ends[end])
                if estimate < args.margin:
                    exposure.append((estimate, key, end, path["slack"], before[end], ends[end]))
    exposure.sort()

    # Classes and totals
    rows = []
    total_count = total_area = 0
    for kind in TYPES:
        members = [name for end, names in chains.items() if chain_type(end) == kind for name in names]
        if kind == "no timed path":
            members = untimed
        need = [name for name in members if name in needed]
        over = [name for name in members if name not in needed]
        area = lambda names: sum(buffers[name][1] for name in names)
        rows.append((kind, len(need), f"{area(need):.2f}", len(over), f"{area(over):.2f}", len(members), f"{area(members):.2f}"))
        total_count += len(members)
        total_area += area(members)
    count_needed = sum(row[1] for row in rows)
    count_over = sum(row[3] for row in rows)
    rows.append(("total", count_needed, f"{sum(float(row[2]) for row in rows):.2f}", count_over,
                 f"{sum(float(row[4]) for row in rows):.2f}", total_count, f"{total_area:.2f}"))
    tally.check("types add up to the hold buffers", total_count == len(buffers) == len(in_def),
                f"{total_count} in the types, {len(buffers)} timed, {len(in_def)} in the DEF")
    tally.check("needed and padding add up", count_needed + count_over == total_count == len(needed) + len(padding),
                f"{count_needed} needed + {count_over} padding")

    # Per buffer and per chain listings
    with open(work / "buffers.tsv", "w") as stream:
        stream.write("buffer\tcell\tarea_um2\tclass\tchain_endpoint\ttype\n")
        for name in sorted(buffers):
            end = owner.get(name, "-")
            kind = chain_type(end) if name in owner else "no timed path"
            stream.write(f"{name}\t{buffers[name][0]}\t{buffers[name][1]:.5f}\t"
                         f"{'needed' if name in needed else 'padding'}\t{end}\t{kind}\n")
    chain_rows = []
    for end, names in chains.items():
        chain_rows.append((end, chain_type(end), len(names), sum(name in needed for name in names),
                           sum(name not in needed for name in names), worst_bare.get(end, float("nan"))))
    chain_rows.sort(key=lambda row: (-row[2], row[5], row[0]))
    with open(work / "chains.tsv", "w") as stream:
        stream.write("endpoint\ttype\tbuffers\tneeded\tpadding\tworst_bare_slack_ps\n")
        for row in chain_rows:
            stream.write("\t".join(str(cell) for cell in row[:5]) + f"\t{row[5]:.3f}\n")

    # ADC inputs: buffers per input and the capture clock insertion
    adc = defaultdict(set)
    insertion = defaultdict(list)
    for (mode, corner), session in survey.items():
        for path in session.paths["bare"] + session.paths["through"]:
            if ADC_PORT.match(path["start"]):
                adc[path["start"]].update(path["buffers"])
        if mode == "func":
            for path in session.paths["base"]:
                if ADC_PORT.match(path["start"]) and path["end_clock"] == "adc_clk":
                    insertion[corner].append(path["capture"])

    # Crossings under scan_clk: the worst hold crossing each way in the unmodified timing
    crossings = {}
    for (mode, corner), session in survey.items():
        if mode == "func" or corner == "TT":
            continue
        registers = survey["func", corner].registers
        for path in session.paths["base"]:
            if path_type(path, mode, registers) != "scan_clk crossing":
                continue
            start = " ".join(sorted(registers[path["start"].rsplit("/", 1)[0]]))
            end = " ".join(sorted(registers[path["end"].rsplit("/", 1)[0]]))
            key = (f"{start} to {end}", corner)
            if key not in crossings or path["slack"] < crossings[key][0]["slack"]:
                crossings[key] = (path, mode)

    # Summary
    lines = [f"Hold buffer chains of {level} ({args.signoff})", "",
             "Unmodified timing against sign-off (ps)",
             table(agreement, ("mode", "corner", "setup", "sign-off", "hold", "sign-off", "endpoints",
                               "within 0.1 ps", "least", "most")), ""]
    lines += ["Bare timing, every hold buffer at zero delay (ps)",
              table([(mode, corner, f"{s.worst['bare'][0]:+.1f}", f"{s.worst['bare'][1]:+.2f}",
                      sum(p['rank'] == 1 and p['slack'] < args.margin for p in s.paths['bare']))
                     for (mode, corner), s in survey.items()],
                    ("mode", "corner", "setup", "hold", "endpoints under margin")), ""]
    lines += ["Verification passes",
              table([(number, zeroed, given, " ".join(f"{m} {c} {len(s.rounds)}" for (m, c), s in sorted(v.items())))
                     for number, zeroed, given, v in passes], ("pass", "zeroed", "given back", "rounds per session")), ""]
    lines += ["Verified timing with the padding at zero (ps)",
              table([(mode, corner, f"{s.worst['base'][0]:+.1f}", f"{s.worst['verified'][0]:+.1f}",
                      f"{survey[mode, corner].worst['base'][1]:+.2f}",
                      f"{min(p['slack'] for p in s.paths['final']):+.2f}")
                     for (mode, corner), s in sorted(verified.items())],
                    ("mode", "corner", "setup before", "setup after", "hold before", "hold after")), ""]
    lines += [f"Hold buffers by type (areas in um2, margin {args.margin} ps)",
              table(rows, ("type", "needed", "area", "padding", "area", "total", "area")), ""]
    lines += ["Largest chains",
              table([(end, kind, count, need, over, f"{slack:+.1f}") for end, kind, count, need, over, slack in chain_rows[:10]],
                    ("endpoint", "type", "buffers", "needed", "padding", "worst bare slack")), ""]
    if adc:
        counts = sorted(len(names) for names in adc.values())
        lines += [f"ADC inputs: {len(adc)} with hold buffers on their paths, {min(counts)} to {max(counts)} buffers "
                  f"each (median {statistics.median(counts)}), {len(set().union(*adc.values()))} buffers in all, "
                  f"{len(set().union(*adc.values()) & needed)} needed"]
        for corner in ("SS", "FF"):
            if insertion[corner]:
                lines.append(f"  adc_clk capture insertion at {corner}: {min(insertion[corner]):.1f} to "
                             f"{max(insertion[corner]):.1f} ps over {len(insertion[corner])} endpoints")
        lines.append("")
    if crossings:
        lines += ["Worst scan_clk crossings each way, unmodified timing (ps)",
                  table([(direction, corner, mode, path["start"], path["end"], f"{path['slack']:+.1f}",
                          f"{path['launch']:.1f}", f"{path['capture']:.1f}", f"{path['capture'] - path['launch']:+.1f}")
                         for (direction, corner), (path, mode) in sorted(crossings.items())],
                        ("direction", "corner", "mode", "start", "end", "hold", "launch", "capture", "skew")), ""]
    lines += [f"Verified endpoints under the margin once lowered by the timer's excess over sign-off: {len(exposure)}"]
    if exposure:
        lines.append(table([(f"{m} {c}", end, f"{final:+.2f}", f"{before:+.2f}", f"{theirs:+.2f}", f"{estimate:+.2f}")
                            for estimate, (m, c), end, final, before, theirs in exposure[:10]],
                           ("session", "endpoint", "verified", "unmodified", "sign-off", "estimate")))
    lines.append("")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    sys.exit(tally.close())


if __name__ == "__main__":
    main()
