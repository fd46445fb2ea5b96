#!/usr/bin/env python3
"""Gated-idle standard-cell power against full load."""

import argparse
import json
import os
import re
import shlex
import sys
from pathlib import Path

from cell_models import cell_ports, model_paths, write_variants
from checks import ROOT, Tally, design_files, run, simulation, stop
from netlist import NetlistError, read_netlists

LIMIT_PCT = 18.0
MIN_ANNOTATED_PCT = 95.0
MACRO_MODELS = ["rtl/macros/fakeregfile_64x64.v", "rtl/macros/fakeram_256x128.v"]
DUT = "dut"
TOP = "mindoro_eq"
SLICE = "eq_slice"
SDC = "constraints/mindoro_eq.sdc"
POWER_SCRIPT = Path(__file__).resolve().parent / "idle_power.tcl"

# Bench runs and the figures that bound their windows
RUNS = {"workload": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

# Damage for the self-test: the slice gates' enables tied high
DAMAGE_GATES = re.compile(r"slice_gate")


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """Header lines and the nets of each scope, by scope path."""
    header = []
    scopes = {}
    stack = []
    in_net = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(plain_name(text[len("(INSTANCE "):]))
                scopes.setdefault("/".join(stack), {})
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = re.match(r"\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$", text)
                if not match:
                    raise ValueError(f"{path}: cannot read {text[:60]!r}")
                scopes["/".join(stack)][plain_name(match.group(1))] = match.group(2)
            elif not stack and text not in ("(SAIFILE",):
                header.append(text)
    return header, scopes


def expand_saif(source, target, modules, scope):
    """Write a SAIF file that names the pins of every cell.

    The simulator records the nets of each module but not the pins inside the kit's cells, and
    the timer reads pins. Each pin takes the activity of the net it is on."""
    header, scopes = read_saif(source)
    duration = None
    for line in header:
        match = re.match(r"\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
    if duration is None:
        raise ValueError(f"{source}: no DURATION")
    constants = {"1'b0": f"(T0 {duration}) (T1 0) (TX 0) (TC 0)",
                 "1'b1": f"(T0 0) (T1 {duration}) (TX 0) (TC 0)"}
    counts = {"pins": 0, "missing": 0}
    lines = ["(SAIFILE"] + header

    def write_scope(module, path, depth):
        nets = scopes.get(path)
        if nets is None:
            raise ValueError(f"{source}: no scope {path}")
        lines.append("(NET")
        for net, values in nets.items():
            lines.append(f"({saif_name(net)} {values})")
        lines.append(")")
        for instance in module.instances:
            name = instance.name.lstrip("\\")
            if instance.cell in modules:
                lines.append(f"(INSTANCE {saif_name(name)}")
                write_scope(modules[instance.cell], f"{path}/{name}", depth + 1)
                lines.append(")")
                continue
            pins = []
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    values = constants.get(bit) or nets.get(bit.lstrip("\\"))
                    counts["pins"] += 1
                    if values is None:
                        counts["missing"] += 1
                        continue
                    pins.append(f"({saif_name(pin_name)} {values})")
            if pins:
                lines.append(f"(INSTANCE {saif_name(name)}")
                lines.append("(NET")
                lines.extend(pins)
                lines.append(")")
                lines.append(")")

    parts = scope.split("/")
    for part in parts:
        lines.append(f"(INSTANCE {saif_name(part)}")
    write_scope(modules[TOP], scope, 0)
    lines.extend(")" for _ in parts)
    lines.append(")")
    Path(target).write_text("\n".join(lines) + "\n")
    return counts, duration


def damage_netlist(source, target):
    """Tie the enable of every slice gate high in a copy of the top netlist."""
    text = Path(source).read_text()
    count = 0

    def tie(match):
        nonlocal count
        count += 1
        return re.sub(r"\.ENA\s*\([^()]*\)", ".ENA(1'b1)", match.group(0))

    text = re.sub(r"\bICG\w+\s+(\\\S*slice_gate\S*|\S*slice_gate\S*)\s*\([^;]*;", tie, text)
    if count == 0:
        raise NetlistError(f"no slice gate in {source}")
    Path(target).write_text(text)
    return count


def bench_lines(text):
    return [line for line in text.splitlines() if line.startswith(("[", "FIGURE", "BENCH"))]


def read_power(path):
    groups = json.loads(Path(path).read_text())
    for group in ("Total", "Macro", "Pad"):
        if group not in groups or "total" not in groups[group]:
            raise ValueError(f"{path}: no {group} total")
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return cells, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", help="parasitics of the top; without it the wires are left out")
    parser.add_argument("--slice-spef", help="parasitics of the slice")
    parser.add_argument("--simulator", required=True, help="simulator command, with {top} and {files}")
    parser.add_argument("--netlist-options", default="", help="simulator options for a netlist")
    parser.add_argument("--random-start", default="",
                        help="simulator options that start the netlist's registers at random 0 or 1,"
                             " with {seed} and optionally {module} and {scope}")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    parser.add_argument("--activity-options", required=True,
                        help="simulator options for an activity window, with {saif}, {scope}, {start} and {end}")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=TOP, help="design description of the bench under designs/")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--damage", action="store_true", help="tie the slice gates open in a copy of the top netlist")
    args = parser.parse_args()
    tally = Tally("idle_power")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    with_parasitics = bool(args.top_spef or args.slice_spef)
    if with_parasitics and not (args.top_spef and args.slice_spef):
        stop(tally, "inputs", "give the parasitics of both levels or of neither")
    inputs = [args.top_netlist, args.slice_netlist] + ([args.top_spef, args.slice_spef] if with_parasitics else [])
    inputs += [str(ROOT / name) for name in MACRO_MODELS + [SDC]] + [str(path) for path in model_paths(args.platform)]
    missing = sorted({path for path in inputs if not Path(path).is_file()})
    if missing:
        stop(tally, "inputs", "missing " + ", ".join(missing))
    if not with_parasitics:
        tally.note("no parasitics given: wires are left out, so the figures are an estimate from the netlists alone")
    top_netlist = str(Path(args.top_netlist).resolve())
    if args.damage:
        copy = work / "damaged_top.v"
        try:
            count = damage_netlist(top_netlist, copy)
        except NetlistError as error:
            stop(tally, "damage", str(error))
        tally.note(f"damage: {count} slice gate enables tied high in {copy}")
        top_netlist = str(copy)
    netlists = [top_netlist, str(Path(args.slice_netlist).resolve())]
    try:
        modules = read_netlists(netlists)
        ports = cell_ports(args.platform, [ROOT / name for name in MACRO_MODELS], modules)
        write_variants(work / "threshold_cells.v", modules, ports, "idle_power.py")
    except (OSError, NetlistError) as error:
        stop(tally, "netlists read", str(error))
    if TOP not in modules or SLICE not in modules:
        stop(tally, "netlists read", f"need modules {TOP} and {SLICE}")
    slices = [instance.name.lstrip("\\") for instance in modules[TOP].instances if instance.cell == SLICE]
    tally.note(f"{len(slices)} slices: {' '.join(slices)}")

    # List the bench and the netlists
    # The bench imports the RTL package, which the netlists no longer hold.
    try:
        rtl, design = design_files(args.design)
        bench = design["bench"]
        bench_top = bench["top"]
        packages = [str(path) for path in rtl if path.name.endswith("_pkg.sv")]
        bench_files = [str(ROOT / name) for name in bench["files"]]
        includes = [f"+incdir+{ROOT / name}" for name in bench.get("inc", [])]
    except (OSError, KeyError, ValueError) as error:
        stop(tally, "design description read", str(error))
    files = packages + [str(work / "threshold_cells.v")] + netlists + [str(ROOT / name) for name in MACRO_MODELS]
    files += includes + bench_files + [f"-v {path}" for path in model_paths(args.platform)]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Start the netlist's registers at random
    # Flops without a reset (the scan flops) start unknown in four states, and the bench
    # stops on an unknown output. The random start draws them at 0 or 1 like the silicon's;
    # it acts on the sequential tables, which only the kit's cells hold, so the bench stays
    # four-state.
    start_options = ""
    if args.random_start:
        try:
            start_options = args.random_start.format(seed=args.seed, module=TOP, scope=f"{bench_top}.{DUT}")
        except (KeyError, IndexError) as error:
            stop(tally, "random start template", f"no field {error}")
        tables = [name for name in packages + bench_files + [str(ROOT / name) for name in MACRO_MODELS]
                  if re.search(r"^\s*primitive\b", Path(name).read_text(), re.M)]
        if tables:
            stop(tally, "random start", "tables outside the kit's cells would start at random too: " + ", ".join(tables))
        tally.note(f"the netlist's flops and latches start at random 0 or 1 (seed {args.seed}): {start_options}")
    else:
        tally.note("no random start: registers without a reset start unknown")

    power = {}
    for test, (start_figure, end_figure) in RUNS.items():

        # Run the bench whole for its window
        log = work / f"{test}.log"
        try:
            command = simulation(args.simulator, bench_top, work / "files.f", args.netlist_options, start_options)
        except ValueError as error:
            stop(tally, "simulator template", str(error))
        code = run(command + [f"+test={test}"], log, args.timeout, cwd=ROOT,
                   echo=lambda line: line.startswith(("FIGURE", "BENCH")))
        text = log.read_text()
        verdict = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
        tally.check(f"{test} bench on the netlist", code == 0 and verdict is not None and verdict.group(1) == "PASS",
                    verdict.group(0) if verdict else f"exit {code}, no verdict")
        window = [re.search(rf"^FIGURE {name} ([\d.]+)", text, re.M) for name in (start_figure, end_figure)]
        if not all(window):
            tally.check(f"{test} window", False, f"no FIGURE {start_figure} or {end_figure}")
            continue
        start_ns, end_ns = (float(match.group(1)) for match in window)
        tally.note(f"{test} window {start_ns} to {end_ns} ns")

        # Record the activity of the window
        saif = work / f"{test}.saif"
        if saif.exists():
            saif.unlink()
        scope = f"{bench_top}.{DUT}"
        try:
            options = args.activity_options.format(saif=saif, scope=scope, start=round(start_ns * 1000),
                                                   end=round(end_ns * 1000))
        except (KeyError, IndexError) as error:
            stop(tally, "activity template", f"no field {error}")
        window_log = work / f"{test}.window.log"
        code = run(command + shlex.split(options) + [f"+test={test}"], window_log, args.timeout, cwd=ROOT,
                   echo=lambda line: line.startswith("FIGURE") or ": error" in line)
        # The simulator's time limit ends the run at the end of the window, before the bench
        # has finished, and may give exit 1 for it. The bench's lines up to there must be
        # those of the whole run.
        window_text = window_log.read_text()
        if code not in (0, 1) or not saif.is_file() or re.search(r": error\b", window_text):
            tally.check(f"{test} activity", False, f"exit {code}, see {window_log}")
            continue
        whole_lines = bench_lines(text)
        window_lines = bench_lines(window_text)
        if not window_lines or window_lines != whole_lines[:len(window_lines)]:
            tally.check(f"{test} activity", False, "the window run's bench lines differ from the whole run's")
            continue

        # Name every cell pin
        full = work / f"{test}.pins.saif"
        try:
            counts, duration = expand_saif(saif, full, modules, f"{bench_top}/{DUT}")
        except (OSError, ValueError) as error:
            tally.check(f"{test} activity", False, str(error))
            continue
        length_ns = duration / 1000.0
        tally.check(f"{test} activity", counts["missing"] == 0 and abs(length_ns - (end_ns - start_ns)) < 1.0,
                    f"{length_ns:.1f} ns, {counts['pins']:,} cell pins, {counts['missing']} without a net")

        # Report power at SS
        environment = {"POWER_OUTPUT": str(work / f"{test}.power"), "POWER_NETLISTS": " ".join(netlists),
                       "POWER_TOP": TOP, "POWER_SDC": str(ROOT / SDC), "POWER_SAIF": str(full),
                       "POWER_SCOPE": f"{bench_top}/{DUT}", "POWER_SPEF": args.top_spef or "",
                       "POWER_SLICE_SPEF": args.slice_spef or "", "POWER_SLICES": " ".join(slices),
                       "PLATFORM_DIR": args.platform}
        os.environ.update(environment)
        code = run(shlex.split(args.pnr) + [str(POWER_SCRIPT)], work / f"{test}.power.log", args.timeout, cwd=ROOT,
                   echo=lambda line: line.startswith(("Error", "[ERROR", "Annotated")))
        try:
            if code != 0:
                raise ValueError(f"exit {code}")
            if with_parasitics:
                words = (work / f"{test}.power.parasitics.txt").read_text().split()
                tally.check(f"{test} parasitics", words[:1] == ["UNANNOTATED"] and words[1:] == ["0"],
                            f"{' '.join(words[1:]) or 'no count'} loaded drivers without parasitics")
            cells, groups = read_power(work / f"{test}.power.json")
            annotation = (work / f"{test}.power.annotation.txt").read_text()
            annotated = sum(int(value) for value in re.findall(r"^\s*saif\s+(\d+)", annotation, re.M))
            unannotated = sum(int(value) for value in re.findall(r"^\s*unannotated\s+(\d+)", annotation, re.M))
        except (OSError, ValueError) as error:
            tally.check(f"{test} power", False, str(error))
            continue
        share = 100.0 * annotated / max(1, annotated + unannotated)
        tally.check(f"{test} pins with activity", share >= MIN_ANNOTATED_PCT,
                    f"{share:.1f}% of {annotated + unannotated:,} (at least {MIN_ANNOTATED_PCT:g}%)")
        power[test] = cells
        tally.check(f"{test} standard-cell power", cells > 0,
                    f"{cells * 1e3:.3f} mW (leakage {(groups['Total']['leakage'] - groups['Macro']['leakage']) * 1e3:.3f} mW,"
                    f" macros {groups['Macro']['total'] * 1e3:.3f} mW left out)")

    # Compare idle with full load
    if "workload" in power and "idle" in power and power["workload"] > 0:
        ratio = 100.0 * power["idle"] / power["workload"]
        source = "netlists with parasitics" if with_parasitics else "netlists without parasitics"
        source += f", random start seed {args.seed}" if start_options else ""
        tally.check("gated idle against full load", ratio <= LIMIT_PCT,
                    f"{ratio:.1f}% (limit {LIMIT_PCT:g}%), SS 0.63 V 100 C, {source}")
    else:
        tally.check("gated idle against full load", False, "a power figure is missing")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
