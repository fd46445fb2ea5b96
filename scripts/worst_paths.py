#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
REQUIRED_MODES = ["func", "shift"]
CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]
STAGES_SHOWN = 5
LONG_WIRE_FF = 10.0
LARGE_SHARE = 0.25

OUTPUT_POINT = re.compile(r"^\s*(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) ([v^]) (\S+) \((.+)\)$")
INPUT_POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) ([v^]) (\S+) \((.+)\)$")
LABEL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)(?: [v^])?\s+([a-z_].*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LABELS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "max_delay", "min_delay",
    "library setup time", "library hold time", "clock gating setup time", "clock gating hold time",
    "library recovery time", "library removal time", "clock uncertainty", "clock reconvergence pessimism",
    "time borrowed from endpoint",
}
HEADER = "Fanout       Cap      Slew     Delay      Time   Description"


class ReportError(Exception):
    pass


class TimingPath:
    def __init__(self):
        self.start = ""
        self.start_kind = ""
        self.end = ""
        self.group = ""
        self.kind = ""
        self.arrival = []
        self.required = []
        self.labels = {}
        self.slack = None
        self.arrival_time = None
        self.required_time = None


# Read every path of one report
def read_report(file):
    if not file.is_file():
        raise ReportError(f"{file}: missing")
    paths = []
    path = None
    side = None
    waiting = None
    for number, line in enumerate(file.read_text().splitlines(), 1):
        where = f"{file}:{number}"
        text = line.strip()
        if not text or set(text) == {"-"} or line.rstrip() == HEADER:
            continue
        if line.startswith("Startpoint: "):
            path = TimingPath()
            paths.append(path)
            path.start, _, path.start_kind = line[len("Startpoint: "):].partition(" ")
            waiting = "start" if not path.start_kind else None
            side = "arrival"
            continue
        if path is None:
            raise ReportError(f"{where}: text before the first path: {line!r}")
        if line.startswith("Endpoint: "):
            path.end = line[len("Endpoint: "):].split(" ")[0]
            waiting = "end" if " " not in line[len("Endpoint: "):] else None
            continue
        if waiting and text.startswith("(") and text.endswith(")"):
            if waiting == "start":
                path.start_kind = text
            waiting = None
            continue
        if line.startswith("Path Group: "):
            path.group = line[len("Path Group: "):]
            continue
        if line.startswith("Path Type: "):
            path.kind = line[len("Path Type: "):]
            if path.kind not in ("max", "min"):
                raise ReportError(f"{where}: unknown path type {path.kind!r}")
            continue
        match = OUTPUT_POINT.match(line)
        if match:
            fanout, cap, _, delay, time, _, pin, cell = match.groups()
            point = {"pin": pin, "cell": cell, "fanout": int(fanout), "cap": float(cap),
                     "delay": float(delay), "time": float(time), "output": True}
            (path.arrival if side == "arrival" else path.required).append(point)
            continue
        match = INPUT_POINT.match(line)
        if match:
            _, delay, time, _, pin, cell = match.groups()
            point = {"pin": pin, "cell": cell, "fanout": 0, "cap": 0.0,
                     "delay": float(delay), "time": float(time), "output": False}
            (path.arrival if side == "arrival" else path.required).append(point)
            continue
        match = TOTAL.match(line)
        if match:
            value, label = float(match.group(1)), match.group(2)
            if label == "data arrival time" and side == "arrival":
                path.arrival_time = value
                side = "required"
            elif label == "data required time" and side == "required":
                path.required_time = value
                side = "summary"
            elif label.startswith("slack"):
                path.slack = value
                side = None
            continue
        match = LABEL.match(line)
        if match:
            delay, time, label = float(match.group(1)), float(match.group(2)), match.group(3)
            if not (label in LABELS or CLOCK_EDGE.match(label)):
                raise ReportError(f"{where}: unknown line {label!r}")
            key = ("launch " if side == "arrival" else "capture ") + (
                "edge" if CLOCK_EDGE.match(label) else label)
            path.labels[key] = (delay, time, label)
            marker = {"pin": None, "label": label, "delay": delay, "time": time}
            (path.arrival if side == "arrival" else path.required).append(marker)
            continue
        raise ReportError(f"{where}: cannot parse {line!r}")
    if not paths:
        raise ReportError(f"{file}: no paths")
    for path in paths:
        if None in (path.slack, path.arrival_time, path.required_time) or not path.end or not path.kind:
            raise ReportError(f"{file}: path from {path.start or '?'} is cut short")
        # The slack must follow from the two times, or a figure was misread.
        sign = 1 if path.kind == "max" else -1
        if abs(sign * (path.required_time - path.arrival_time) - path.slack) > 0.0002:
            raise ReportError(f"{file}: path from {path.start} to {path.end}: slack {path.slack} "
                              f"does not follow from arrival {path.arrival_time} and required {path.required_time}")
    return paths


# Split a path into its clock and data parts
def data_part(path):
    points = path.arrival
    for index, point in enumerate(points):
        if point.get("label") == "input external delay":
            return None, [point for point in points[index + 1:] if point.get("pin")]
    for index, point in enumerate(points):
        pin = point.get("pin")
        if pin and (pin == path.start or pin.startswith(path.start + "/")):
            return point["time"], [point for point in points[index + 1:] if point.get("pin")]
    raise ReportError(f"path {path.start} to {path.end}: no launch pin of the startpoint")


def instance(point):
    pin = point["pin"]
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def is_macro(cell):
    return "_ASAP7_" not in cell and cell not in ("in", "out")


def stage_name(point):
    if not point["output"]:
        return f"wire to {point['pin']}"
    if point["cell"] in ("in", "out"):
        return f"port {point['pin']}"
    if is_macro(point["cell"]):
        return f"{point['pin']} ({point['cell']})"
    return f"{instance(point)} ({point['cell']})"


# Name what limits a path
def limit(path, launch, data):
    labels = path.labels
    first = data[0]["time"] - data[0]["delay"]
    total = data[-1]["time"] - first
    stages = [point for point in data if point["output"] and point["cell"] not in ("in", "out")]
    holds = [point for point in stages if instance(point).startswith("hold")]
    hold_delay = sum(point["delay"] for point in holds)
    long_wires = [point for point in stages if point["fanout"] == 1 and point["cap"] >= LONG_WIRE_FF]
    end_cell = data[-1]["cell"]
    capture = [point for point in path.required if point.get("pin")]

    # Add the facts that any path may show
    extras = []
    if holds:
        extras.append(f"{plural(len(holds), 'hold buffer')} taking {ps(hold_delay)}")
    if long_wires:
        wire = max(long_wires, key=lambda point: point["cap"])
        source = wire["pin"] if is_macro(wire["cell"]) else instance(wire)
        extras.append(f"a long wire from {source} ({wire['cap']:.1f} fF at fanout 1)")

    def sentence(main):
        return ", ".join([main] + extras)

    # Name a setup limit
    if path.kind == "max":
        if "capture max_delay" in labels:
            bound = labels["capture max_delay"][0]
            return sentence(f"the {ps(bound)} max-delay bound, against {plural(len(stages), 'stage')} of {ps(total)}")
        if end_cell.startswith("ICG"):
            return sentence(f"the enable of clock gate {instance(data[-1])}, {plural(len(stages), 'stage')} of {ps(total)}")
        if is_macro(end_cell):
            setup = labels.get("capture library setup time", (0.0,))[0]
            return sentence(f"the setup time of {instance(data[-1])} ({end_cell}), {ps(setup)}, "
                            f"after {plural(len(stages), 'stage')} of {ps(total)}")
        if "launch input external delay" in labels:
            budget = labels["launch input external delay"][0]
            return sentence(f"the input delay of {ps(budget)} at {path.start}, "
                            f"then {plural(len(stages), 'stage')} of {ps(total)}")
        if "capture output external delay" in labels:
            budget = -labels["capture output external delay"][0]
            return sentence(f"the output delay of {ps(budget)} at {path.end}, "
                            f"after {plural(len(stages), 'stage')} of {ps(total)}")
        if data[0]["output"] and is_macro(data[0]["cell"]) and data[0]["delay"] >= LARGE_SHARE * total:
            return sentence(f"the clock-to-output of {instance(data[0])} ({data[0]['cell']}), {ps(data[0]['delay'])}, "
                            f"in {plural(len(stages), 'stage')} of {ps(total)}")
        if holds and hold_delay >= LARGE_SHARE * total:
            extras.pop(0)
            return sentence(f"a chain of {plural(len(holds), 'hold buffer')}, {ps(hold_delay)} of {ps(total)}")
        return sentence(f"logic depth, {plural(len(stages), 'stage')} of {ps(total)}")

    # Name a hold limit
    launch_time = launch if launch is not None else first
    capture_time = capture[-1]["time"] if capture else launch_time
    pessimism = labels.get("capture clock reconvergence pessimism", (0.0,))[0]
    skew = capture_time - launch_time + pessimism
    margin = labels.get("capture library hold time", (0.0,))[0] + labels.get("capture clock uncertainty", (0.0,))[0]
    if "launch input external delay" in labels:
        budget = labels["launch input external delay"][0]
        return sentence(f"the input delay of {ps(budget)} at {path.start}, then {ps(total)}")
    if skew > 0.5 * total:
        return sentence(f"a capture clock {ps(skew)} later than the launch after pessimism removal, "
                        f"against {ps(total)} of data path")
    return sentence(f"a short path of {plural(len(stages), 'stage')} ({ps(total)}) into "
                    f"{data[-1]['pin'].rsplit('/', 1)[-1]}, against {ps(margin)} of hold time and uncertainty "
                    f"and {ps(skew)} of clock skew")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


# The reports give nanoseconds
def ps(nanoseconds):
    return f"{nanoseconds * 1000:.1f} ps"


# Write the excerpt of one path
def excerpt(level, mode, check, corner, path):
    launch, data = data_part(path)
    if not data:
        raise ReportError(f"path {path.start} to {path.end}: no data path")
    stages = sorted(data, key=lambda point: point["delay"], reverse=True)[:STAGES_SHOWN]
    lines = [f"{level} {mode} {check} {corner}: slack {path.slack * 1000:+.1f} ps, group {path.group}",
             f"  start  {path.start} {path.start_kind}".rstrip(),
             f"  end    {data[-1]['pin']}"]
    for point in stages:
        lines.append(f"  stage  {point['delay'] * 1000:6.1f} ps  {stage_name(point)}")
    lines.append(f"  limit  {limit(path, launch, data)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a level's sign-off folder, with timing/MODE/CORNER/ reports")
    parser.add_argument("--level", help="name shown for the level (default: the folder's name)")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    level = arguments.level or folder.name
    timing = folder / "timing"
    if not timing.is_dir():
        sys.exit(f"worst_paths: {timing}: missing")

    # Pick the modes
    modes = [mode for mode in MODES if (timing / mode).is_dir()]
    missing = [mode for mode in REQUIRED_MODES if mode not in modes]
    if missing:
        sys.exit(f"worst_paths: {timing}: no {', '.join(missing)} mode")
    print(f"worst_paths: {level}: modes {', '.join(modes)} in {timing}", flush=True)

    # Read each mode's worst setup and hold
    for mode in modes:
        for check, corner, kind in CHECKS:
            file = timing / mode / corner / f"{check}.rpt"
            try:
                paths = read_report(file)
                kinds = {path.kind for path in paths}
                if kinds != {kind}:
                    raise ReportError(f"{file}: path types {', '.join(sorted(kinds))}, expected {kind}")
                worst = min(paths, key=lambda path: path.slack)
                lines = excerpt(level, mode, check, corner, worst)
            except ReportError as error:
                sys.exit(f"worst_paths: {error}")
            print(f"worst_paths: read {len(paths)} paths from {file}", flush=True)
            print("\n".join(lines), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
