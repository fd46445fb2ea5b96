#!/usr/bin/env python3
"""Power and area by cell class."""

import argparse
import json
import math
import os
import re
import shlex
import sys
import time
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

from checks import ROOT, Tally, run, stop
from netlist import vt_of

POWER_TOLERANCE_MW = 1e-6
AREA_TOLERANCE_UM2 = 1e-4
ROW_TOLERANCE = 1e-6

CLASSES = [
    ("macros", "macros"),
    ("clock_tree", "clock tree"),
    ("clock_gates", "clock gates"),
    ("flops", "flops"),
    ("hold_buffers", "hold buffers"),
    ("port_buffers", "port buffers"),
    ("repair_buffers", "other repair buffers"),
    ("physical", "physical-only cells"),
    ("logic", "other logic"),
]
PHYSICAL_PARTS = [("well_taps", "well taps"), ("fillers", "fillers"), ("tie_cells", "tie cells")]

HOLD_NAME = re.compile(r"^(hold\d+|hold_pad\d*|eco_hold\d*)$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout|gain|buffer|select_branch)\d*$")
REMAP_NAME = re.compile(r"^remap\d+$")
VTS = ("RVT", "LVT", "SLVT", "SRAM")

DUMP_SCRIPT = r"""
foreach lef $::env(CLASSES_LEFS) { read_lef $lef }
read_def $::env(CLASSES_DEF)
foreach lib $::env(CLASSES_LIBS) { read_liberty $lib }
set block [ord::get_db_block]
set out [open $::env(CLASSES_DUMP) w]

# Write the units and ports
puts $out "units\t[$block getDbUnitsPerMicron]"
foreach port [$block getBTerms] {
    set net [$port getNet]
    puts $out "port\t[$port getName]\t[$port getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
}

# Write each master once, with its function from Liberty
set seen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $seen [$master getName]]} continue
    dict set seen [$master getName] 1
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        set function "none"
    } else {
        set function {}
        foreach property {is_buffer is_inverter is_sequential is_clock_gate} {
            lappend function [get_property $cell $property]
        }
    }
    puts $out "master\t[$master getName]\t[$master getType]\t[$master getWidth]\t[$master getHeight]\t$function"
}

# Write instances and their signal pins
foreach inst [$block getInsts] {
    puts $out "inst\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getPlacementStatus]\t[$inst getSourceType]"
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out "pin\t[$inst getName]\t[[$pin getMTerm] getName]\t[[$pin getMTerm] getIoType]\t[$net getName]"
    }
}
close $out
puts "classes: database written"
"""


def plain(name):
    return name.replace("\\", "")


def load_macro_power(path):
    """power.macro_mw of a sign-off configuration and its includes."""
    pending = [Path(path)]
    macro_mw = {}
    while pending:
        current = pending.pop()
        with open(current, "rb") as stream:
            config = tomllib.load(stream)
        include = config.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
        for master, value in config.get("power", {}).get("macro_mw", {}).items():
            if macro_mw.get(master, value) != value:
                raise ValueError(f"power.macro_mw.{master} is set twice, to {macro_mw[master]} and {value}")
            macro_mw[master] = float(value)
    return macro_mw


def clock_ports(folder):
    """Ports that the sign-off run's mode constraints make clocks, over every mode."""
    files = sorted(folder.glob("timing/*/*/effective.sdc")) + [folder / "power/mode.sdc"]
    ports = set()
    for path in files:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if not re.match(r"\s*create_(generated_)?clock\b", line):
                    continue
                match = re.search(r"\[get_ports \{?([\w\[\]]+)\}?\]\s*$", line)
                if not match:
                    raise ValueError(f"{path}:{number}: a clock not on a port: {line.strip()}")
                ports.add(match.group(1))
    if not ports:
        raise ValueError(f"no create_clock in {', '.join(map(str, files))}")
    return sorted(ports)


def read_figures(folder, names):
    with open(folder / "report.json") as stream:
        figures = json.load(stream)["figures"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ValueError(f"{folder / 'report.json'} lacks {', '.join(missing)}")
    return figures


def read_power(path):
    """Per-instance power in W from the sign-off power table, keyed by plain instance name."""
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise ValueError(f"{path}:{number}: a power figure is not a number: {line.strip()}")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise ValueError(f"{path}:{number}: a power figure is negative or not finite")
            # The timer sums in single precision, so a row's total and its parts can differ in the
            # seventh digit.
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * total + 1e-18:
                raise ValueError(f"{path}:{number}: total_w is not the sum of its parts")
            name = plain(fields[0])
            if name in rows:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            rows[name] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def read_dump(path):
    units = None
    ports = {}
    masters = {}
    insts = {}
    pins = defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "units" and len(fields) == 2:
                units = int(fields[1])
            elif kind == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], fields[3])
            elif kind == "master" and len(fields) == 6:
                function = None if fields[5] == "none" else [word == "1" for word in fields[5].split()]
                if function is not None and len(function) != 4:
                    raise ValueError(f"{path}:{number}: unparsed function {fields[5]!r}")
                masters[fields[1]] = {"type": fields[2], "width": int(fields[3]), "height": int(fields[4]),
                                      "function": function}
            elif kind == "inst" and len(fields) == 5:
                insts[fields[1]] = {"master": fields[2], "status": fields[3], "source": fields[4]}
            elif kind == "pin" and len(fields) == 5:
                pins[fields[1]].append((fields[2], fields[3], fields[4]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if units is None or not insts:
        raise ValueError(f"{path}: no units or no instances")
    return units, ports, masters, insts, pins


def trace_clocks(roots, insts, masters, pins):
    """Cells that carry a clock, found by following the nets from the clock ports.

    Returns the buffers, inverters and other combinational cells passed on the way,
    the clock gates passed, and the number of sinks reached."""
    sinks_of = defaultdict(list)
    outputs_of = defaultdict(list)
    for name, connections in pins.items():
        for term, direction, net in connections:
            if direction == "OUTPUT":
                outputs_of[name].append(net)
            elif direction in ("INPUT", "INOUT"):
                sinks_of[net].append((name, term))
    passed = {}
    gates = set()
    sinks = 0
    queue = deque(roots)
    seen = set(roots)
    while queue:
        net = queue.popleft()
        for name, term in sinks_of[net]:
            master = masters[insts[name]["master"]]
            function = master["function"]
            if master["type"].startswith("BLOCK") or function is None:
                sinks += 1
                continue
            is_buffer, is_inverter, is_sequential, is_clock_gate = function
            if is_clock_gate:
                if term != "CLK":
                    continue
                gates.add(name)
            elif is_sequential:
                sinks += 1
                continue
            else:
                passed[name] = "buffer" if is_buffer else "inverter" if is_inverter else "logic"
            for output in outputs_of[name]:
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return passed, gates, sinks


def classify(name, info, master, clock_cells, clock_gates):
    kind = master["type"]
    function = master["function"]
    if kind.startswith("BLOCK"):
        return "macros", None
    if name in clock_cells:
        return "clock_tree", None
    if kind == "CORE_WELLTAP":
        return "physical", "well_taps"
    if kind == "CORE_SPACER":
        return "physical", "fillers"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "physical", "tie_cells"
    if function is None:
        raise ValueError(f"{name} ({info['master']}, {kind}) has no Liberty cell and is not a macro, tap or filler")
    is_buffer, is_inverter, is_sequential, is_clock_gate = function
    if is_clock_gate or name in clock_gates:
        return "clock_gates", None
    if is_sequential:
        return "flops", None
    if is_buffer and HOLD_NAME.match(name):
        return "hold_buffers", None
    if is_buffer and PORT_NAME.match(name):
        return "port_buffers", None
    # Remapped gates come from the same repair but are logic, inverters included.
    repaired = REPAIR_NAME.match(name) or (info["source"] == "TIMING" and not REMAP_NAME.match(name))
    if (is_buffer or is_inverter) and repaired:
        return "repair_buffers", None
    return "logic", None


def prefix(name):
    if re.match(r"^_\d+_$", name):
        return "_N_"
    return re.sub(r"\d+", "N", plain(name).split(".")[0])


def table_rst(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off folder of the level")
    parser.add_argument("level", help="name of the level in the tables")
    parser.add_argument("--config", help="sign-off configuration whose power.macro_mw the run added")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--work", required=True, help="folder for the database listing and the tables")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or hardened block")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=FOLDER: the sign-off folder whose power a hardened block counts with")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()
    tally = Tally("cell_classes")
    signoff = Path(args.signoff)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the configuration and the sign-off figures
    names = ["placed_cells", "cell_area_um2", "macro_area_um2", "power_mw", "internal_power_mw",
             "switching_power_mw", "leakage_power_mw", "macro_power_mw", "clock_power_mw"]
    try:
        macro_mw = load_macro_power(args.config) if args.config else {}
        figures = read_figures(signoff, names)
        clocks = clock_ports(signoff)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        stop(tally, "inputs read", str(error))
    blocks = {}
    for given in args.block:
        block, _, folder = given.partition("=")
        try:
            blocks[block] = read_figures(Path(folder), ["power_mw", "internal_power_mw", "switching_power_mw",
                                                        "leakage_power_mw"])
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            stop(tally, "inputs read", f"block {block}: {error}")
    tally.note(f"{args.level}: clocks {', '.join(clocks)}; added macro power {macro_mw or 'none'}")

    # Read the sign-off power table
    tally.note(f"reading {signoff / 'power/instances.tsv'}")
    try:
        power = read_power(signoff / "power/instances.tsv")
    except (OSError, ValueError) as error:
        stop(tally, "power table read", str(error))
    tally.note(f"{len(power):,} instances in the power table")

    # List the layout's instances, masters and pins
    platform = Path(args.platform)
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL", "SRAM")]
    lefs += [Path(lef) for lef in args.lef]
    libs = sorted(lib for lib in (platform / "lib/NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")
                  if not lib.name.endswith("_FAKE.lib"))
    missing = [str(path) for path in lefs + [signoff / "layout/final.def"] if not path.is_file()]
    if missing or not libs:
        stop(tally, "inputs read", f"missing: {', '.join(missing) or 'Liberty files under ' + str(platform)}")
    script = work / "classes_dump.tcl"
    script.write_text(DUMP_SCRIPT)
    dump = work / f"{args.level}.cells.tsv"
    if dump.exists():
        dump.unlink()
    os.environ.update({"CLASSES_LEFS": " ".join(map(str, lefs)), "CLASSES_LIBS": " ".join(map(str, libs)),
                       "CLASSES_DEF": str(signoff / "layout/final.def"), "CLASSES_DUMP": str(dump)})
    code = run(shlex.split(args.pnr) + [str(script)], work / f"{args.level}.dump.log", args.timeout,
               echo=lambda line: "classes:" in line or "ERROR" in line or "Error" in line)
    if code != 0 or not dump.is_file():
        stop(tally, "database listed", f"exit {code}, log {work / (args.level + '.dump.log')}")
    try:
        units, ports, masters, insts, pins = read_dump(dump)
    except (OSError, ValueError) as error:
        stop(tally, "database listed", str(error))
    tally.note(f"{len(insts):,} instances of {len(masters)} masters in the layout")

    # Match the layout against the power table
    layout_names = {plain(name): name for name in insts}
    only_layout = sorted(set(layout_names) - set(power))
    only_power = sorted(set(power) - set(layout_names))
    wrong_cell = sorted(name for name in set(layout_names) & set(power)
                        if power[name][0] != insts[layout_names[name]]["master"])
    tally.check("every instance of the layout in the power table, and no other", not only_layout and not only_power
                and not wrong_cell, f"{len(only_layout)} only in the layout {only_layout[:3]}, {len(only_power)} "
                f"only in the power table {only_power[:3]}, {len(wrong_cell)} with another cell {wrong_cell[:3]}")
    unplaced = [name for name, info in insts.items() if info["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    tally.check("every instance placed", not unplaced, f"{len(unplaced)} not placed {unplaced[:3]}")
    if only_layout or only_power or wrong_cell:
        sys.exit(tally.close())

    # Trace the clock nets from the clock ports
    roots = []
    for port in clocks:
        if port not in ports or not ports[port][1]:
            stop(tally, "clock roots", f"clock port {port} is missing or unconnected in the layout")
        roots.append(ports[port][1])
    clock_cells, clock_gates, sinks = trace_clocks(roots, insts, masters, pins)
    kinds = Counter(clock_cells.values())
    others = ", ".join(sorted(name for name, kind in clock_cells.items() if kind == "logic")) or "none"
    tally.note(f"clock trace from {', '.join(clocks)}: {kinds['buffer']} buffers, {kinds['inverter']} "
               f"inverters, {kinds['logic']} other cells ({others}), {len(clock_gates)} clock gates, {sinks:,} sinks")
    named = {name for name in insts if re.match(r"^(clkbuf|clkload|cts|trunk|tree_delay|fifo_clock|scan_feed)", name)}
    tally.note(f"clock-named cells not on a traced clock net: {sorted(named - set(clock_cells))[:10] or 'none'}")

    # Classify every instance and add up
    dbu2 = float(units) ** 2
    totals = {key: Counter() for key, _ in CLASSES + PHYSICAL_PARTS}
    vt_totals = {vt: Counter() for vt in VTS}
    prefixes = defaultdict(Counter)
    listing = ["instance\tcell\tclass"]
    try:
        for name, info in insts.items():
            master = masters[info["master"]]
            key, part = classify(name, info, master, clock_cells, clock_gates)
            listing.append(f"{plain(name)}\t{info['master']}\t{part or key}")
            _, internal, switching, leakage, total = power[plain(name)]
            area = master["width"] * master["height"] / dbu2
            extra = 0.0
            if key == "macros":
                if info["master"] in blocks:
                    extra = blocks[info["master"]]["power_mw"]
                elif info["master"] in macro_mw:
                    extra = macro_mw[info["master"]]
                elif total == 0.0:
                    raise ValueError(f"macro {name} ({info['master']}) has no power: give --block for it")
            for target in [key] + ([part] if part else []):
                totals[target].update({"count": 1, "area": area, "internal": internal * 1e3,
                                       "switching": switching * 1e3, "leakage": leakage * 1e3, "added": extra,
                                       "total": total * 1e3 + extra})
            prefixes[key][prefix(name)] += 1
            vt = vt_of(info["master"])
            if vt and key != "macros" and part not in ("well_taps", "fillers"):
                vt_totals[vt].update({"count": 1, "area": area, "leakage": leakage * 1e3,
                                      "total": total * 1e3})
    except ValueError as error:
        stop(tally, "classes", str(error))
    for key, _ in CLASSES:
        names_seen = ", ".join(f"{name} {count}" for name, count in prefixes[key].most_common(8))
        tally.note(f"{key}: {names_seen or 'none'}")

    # Check the sums against the sign-off figures
    def whole(field):
        return sum(totals[key][field] for key, _ in CLASSES)

    def close(what, value, reference, tolerance, unit):
        tally.check(what, abs(value - reference) <= tolerance,
                    f"{value:.6f} {unit} against {reference:.6f} {unit}, difference {value - reference:+.2e} "
                    f"(tolerance {tolerance:g})")

    standard = whole("count") - totals["macros"]["count"] - totals["well_taps"]["count"] - totals["fillers"]["count"]
    tally.check("classes add to the layout's instances", whole("count") == len(insts),
                f"{whole('count'):,.0f} of {len(insts):,}")
    tally.check("standard cells without taps and fillers add to placed_cells", standard == figures["placed_cells"],
                f"{standard:,.0f} against {figures['placed_cells']:,}")
    cell_area = whole("area") - totals["macros"]["area"] - totals["well_taps"]["area"] - totals["fillers"]["area"]
    close("standard-cell area without taps and fillers against cell_area_um2", cell_area, figures["cell_area_um2"],
          AREA_TOLERANCE_UM2, "um2")
    close("macro area against macro_area_um2", totals["macros"]["area"], figures["macro_area_um2"],
          AREA_TOLERANCE_UM2, "um2")
    for field in ("leakage", "internal", "switching"):
        close(f"{field} power against {field}_power_mw", whole(field), figures[f"{field}_power_mw"],
              POWER_TOLERANCE_MW, "mW")
    grand = whole("total")
    close("total power against power_mw", grand, figures["power_mw"], POWER_TOLERANCE_MW, "mW")
    macro_total = totals["macros"]["total"]
    close("macro power against macro_power_mw", macro_total, figures["macro_power_mw"], POWER_TOLERANCE_MW, "mW")
    clock_total = totals["clock_tree"]["total"] + totals["clock_gates"]["total"]
    tally.note(f"clock tree and gates {clock_total:.4f} mW; the sign-off clock group (clock_power_mw) "
               f"{figures['clock_power_mw']:.4f} mW")

    # Write the class table
    header = ["class", "cells", "area (um2)", "leakage (mW)", "internal (mW)", "switching (mW)",
              "added (mW)", "total (mW)", "share of power"]
    rows = []
    tsv = ["\t".join(["level", "class", "cells", "area_um2", "leakage_mw", "internal_mw", "switching_mw",
                      "added_mw", "total_mw"])]
    for key, label in CLASSES + [(part, f"of which {label}") for part, label in PHYSICAL_PARTS]:
        row = totals[key]
        total = row["total"]
        rows.append([label, f"{row['count']:,.0f}", f"{row['area']:,.3f}", f"{row['leakage']:.4f}",
                     f"{row['internal']:.4f}", f"{row['switching']:.4f}", f"{row['added']:.4f}",
                     f"{total:.4f}", f"{100.0 * total / grand:.2f}%"])
        tsv.append("\t".join([args.level, key, f"{row['count']:.0f}", f"{row['area']:.6f}", f"{row['leakage']:.9f}",
                              f"{row['internal']:.9f}", f"{row['switching']:.9f}", f"{row['added']:.9f}",
                              f"{total:.9f}"]))
    rows.append(["all", f"{whole('count'):,.0f}", f"{whole('area'):,.3f}", f"{whole('leakage'):.4f}",
                 f"{whole('internal'):.4f}", f"{whole('switching'):.4f}", f"{whole('added'):.4f}",
                 f"{grand:.4f}", "100.00%"])

    # Write the threshold voltage table
    vt_count = sum(vt_totals[vt]["count"] for vt in VTS)
    vt_leakage = sum(vt_totals[vt]["leakage"] for vt in VTS)
    vt_header = ["threshold", "cells", "share of cells", "area (um2)", "leakage (mW)", "share of leakage",
                 "total (mW)"]
    vt_rows = []
    for vt in VTS:
        row = vt_totals[vt]
        if not row["count"]:
            continue
        vt_rows.append([vt, f"{row['count']:,.0f}", f"{100.0 * row['count'] / vt_count:.2f}%", f"{row['area']:,.3f}",
                        f"{row['leakage']:.4f}", f"{100.0 * row['leakage'] / vt_leakage:.2f}%", f"{row['total']:.4f}"])
        tsv.append("\t".join([args.level, f"vt_{vt}", f"{row['count']:.0f}", f"{row['area']:.6f}",
                              f"{row['leakage']:.9f}", "", "", "", f"{row['total']:.9f}"]))

    text = table_rst(f"{args.level}: power and area by cell class", header, rows) + "\n" + \
        table_rst(f"{args.level}: standard cells by threshold voltage", vt_header, vt_rows)
    print(text, flush=True)
    (work / f"{args.level}.classes.rst").write_text(text)
    (work / f"{args.level}.classes.tsv").write_text("\n".join(tsv) + "\n")
    (work / f"{args.level}.instances.tsv").write_text("\n".join(listing) + "\n")
    tally.note(f"tables in {work / (args.level + '.classes.rst')} and {work / (args.level + '.classes.tsv')}, "
               f"the class of each instance in {work / (args.level + '.instances.tsv')}")
    tally.note(f"run time {time.time() - started:.0f} s")
    sys.exit(tally.close())


if __name__ == "__main__":
    main()
