#!/usr/bin/env python3
"""dsp_clk insertion, skew and trunk plan."""

import argparse
import os
import re
import shlex
import sys
from pathlib import Path

from checks import ROOT, Tally, run, stop
from netlist import NetlistError, read_netlists

INSERTION_PS = 600.0
SLICE_SKEW_PS = 80.0
BLOCK_SKEW_PS = 100.0
TRUNK_SPREAD_PS = 20.0
CORNERS = ["SS", "FF"]
TOP = "mindoro_eq"
SLICE = "eq_slice"
SCRIPT = Path(__file__).resolve().parent / "clock_targets.tcl"


def read_arrivals(path):
    sinks, macros, roots, gates = {}, {}, {}, {}
    unannotated = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "UNANNOTATED":
                unannotated = int(words[1])
            elif words[0] == "SINK":
                sinks[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "MACRO":
                macros[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "ROOT":
                roots.setdefault(words[1], []).append((words[2], float(words[3]), float(words[4])))
            elif words[0] == "GATE":
                gates[words[1]] = {"setup": words[2], "hold": words[3], "clock": float(words[4]),
                                   "enable": float(words[5])}
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ValueError(f"{path}: cannot read {line[:80]!r}")
    return sinks, macros, roots, gates, unannotated


def clock_roots(path):
    """Cell pins on the slice's clk port, as the slice's netlist names them."""
    slice_module = read_netlists([path]).get(SLICE)
    if slice_module is None:
        raise NetlistError(f"no module {SLICE} in {path}")
    pins = []
    for instance in slice_module.instances:
        name = instance.name.lstrip("\\")
        pins += [f"{name}/{pin}" for pin, bits in instance.pins.items() if bits == ["clk"]]
    if not pins:
        raise NetlistError(f"nothing on the clk port of {SLICE}")
    return pins


def spread(values):
    return max(values) - min(values) if values else None


def region_of(gate):
    match = re.search(r"slice_gate_(\d+)", gate)
    if match:
        return f"slice {match.group(1)}"
    for word in ("tap", "history"):
        if f"{word}_gate" in gate:
            return {"tap": "tap update", "history": "tap history"}[word]
    return "other"


def slack_text(value):
    try:
        return f"{float(value):8.1f}"
    except ValueError:
        return f"{value:>8}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", help="final netlist of the top")
    parser.add_argument("--slice-netlist", help="final netlist of the slice")
    parser.add_argument("--top-spef", help="parasitics of the top")
    parser.add_argument("--slice-spef", help="parasitics of the slice, read for each copy")
    parser.add_argument("--slice-database", help="a slice's own database alone, in place of the netlists")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan", help="where to write the trunk plan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--damage", choices=["leaf", "trunk"],
                        help="put three buffers ahead of one leaf net or one slice's clock root")
    args = parser.parse_args()
    tally = Tally("clock_targets")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Find the inputs
    flat = args.top_netlist is not None
    if flat:
        inputs = [args.top_netlist, args.slice_netlist, args.top_spef, args.slice_spef]
        if None in inputs:
            stop(tally, "inputs", "give both netlists and both parasitics")
    elif args.slice_netlist:
        if not args.slice_spef:
            stop(tally, "inputs", "a slice netlist needs its parasitics")
        inputs = [args.slice_netlist, args.slice_spef]
    elif args.slice_database:
        inputs = [args.slice_database]
    else:
        stop(tally, "inputs", "give the netlists of both levels, or of the slice alone, or a slice database")
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        stop(tally, "inputs", "missing " + ", ".join(missing))
    slices = []
    environment = {"PLATFORM_DIR": args.platform, "CLOCK_DB": "", "CLOCK_NETLISTS": "", "CLOCK_TOP": TOP,
                   "CLOCK_SPEF": "", "CLOCK_SLICE_SPEF": "", "CLOCK_SLICES": "", "CLOCK_ROOTS": "",
                   "CLOCK_DAMAGE": args.damage or "",
                   "CLOCK_SDC": str(ROOT / "constraints" / f"{TOP if flat else SLICE}.sdc")}
    if flat:
        try:
            modules = read_netlists([args.top_netlist])
        except (OSError, NetlistError) as error:
            stop(tally, "netlists read", str(error))
        if TOP not in modules:
            stop(tally, "netlists read", f"no module {TOP}")
        slices = [instance.name.lstrip("\\") for instance in modules[TOP].instances if instance.cell == SLICE]
        if len(slices) != 8:
            stop(tally, "netlists read", f"{len(slices)} instances of {SLICE}")
        try:
            roots = clock_roots(args.slice_netlist)
        except (OSError, NetlistError) as error:
            stop(tally, "netlists read", str(error))
        tally.note(f"slice clock roots: {' '.join(roots)}")
        environment["CLOCK_ROOTS"] = " ".join(roots)
        environment.update({"CLOCK_NETLISTS": f"{Path(args.top_netlist).resolve()} {Path(args.slice_netlist).resolve()}",
                            "CLOCK_SPEF": str(Path(args.top_spef).resolve()),
                            "CLOCK_SLICE_SPEF": str(Path(args.slice_spef).resolve()),
                            "CLOCK_SLICES": " ".join(sorted(slices))})
    else:
        if args.damage == "trunk":
            stop(tally, "damage", "a slice alone has no trunk")
        if args.slice_netlist:
            environment.update({"CLOCK_NETLISTS": str(Path(args.slice_netlist).resolve()), "CLOCK_TOP": SLICE,
                                "CLOCK_SPEF": str(Path(args.slice_spef).resolve())})
        else:
            environment["CLOCK_DB"] = str(Path(args.slice_database).resolve())
            tally.note("a database without parasitics: wires are estimated from the placement")

    # Time each corner
    results = {}
    for corner in CORNERS:
        output = work / f"arrivals_{corner}.txt"
        if output.exists():
            output.unlink()
        os.environ.update(environment, CLOCK_CORNER=corner, CLOCK_OUTPUT=str(output))
        code = run(shlex.split(args.pnr) + [str(SCRIPT)], work / f"timer_{corner}.log", args.timeout, cwd=ROOT,
                   echo=lambda line: line.startswith(("Error", "[ERROR", "damage")))
        if code != 0 or not output.is_file():
            tally.check(f"{corner} arrivals", False, "time-out" if code is None else f"exit {code}")
            continue
        try:
            *arrivals, unannotated = read_arrivals(output)
        except ValueError as error:
            tally.check(f"{corner} arrivals", False, str(error))
            continue
        if environment["CLOCK_SPEF"]:
            tally.check(f"{corner} parasitics", unannotated == 0,
                        f"{unannotated} loaded drivers without parasitics" if unannotated is not None else "not read")
        results[corner] = arrivals
        sinks, macros, roots, gates = arrivals
        gate_clocks = {name + "/CLK" for name in gates}
        for name in list(sinks):
            if name in gate_clocks:
                del sinks[name]
        tally.check(f"{corner} arrivals", len(sinks) > 0,
                    f"{len(sinks):,} register clock pins, {len(macros)} macro clock pins, {len(gates)} gates")
    if "SS" not in results:
        return tally.close()

    # Insertion and skew at SS
    sinks, macros, roots, gates = results["SS"]
    late = {name: value[0] for name, value in {**sinks, **macros}.items()}
    worst = max(late, key=late.get)
    tally.check("SS insertion, pin to every sink", late[worst] <= INSERTION_PS,
                f"{late[worst]:.1f} ps at {worst} (limit {INSERTION_PS:g} ps, late derate)")
    groups = {name: [] for name in sorted(slices)} if flat else {SLICE: []}
    for name, (arrival, _) in sinks.items():
        owner = name.split("/")[0] if flat else SLICE
        if owner in groups:
            groups[owner].append(arrival)
    for owner, values in groups.items():
        tally.check(f"SS skew in {owner}", values and spread(values) <= SLICE_SKEW_PS,
                    f"{spread(values):.1f} ps over {len(values):,} registers, {min(values):.1f} to {max(values):.1f} ps"
                    f" (limit {SLICE_SKEW_PS:g} ps)" if values else "no registers")
    if flat:
        values = [arrival for arrival, _ in sinks.values()]
        tally.check("SS skew across the block", spread(values) <= BLOCK_SKEW_PS,
                    f"{spread(values):.1f} ps over {len(values):,} registers, {min(values):.1f} to {max(values):.1f} ps"
                    f" (limit {BLOCK_SKEW_PS:g} ps)")

    if not flat:
        return tally.close()

    # Trunk arrivals at both corners
    plan = ["dsp_clk trunk plan", "",
            "Arrivals (ps, late derate) at the first cell behind each slice clk pin.", "",
            "slice        " + "".join(f"{corner:>10}" for corner in CORNERS)]
    arrivals = {}
    for corner in CORNERS:
        if corner not in results:
            continue
        roots = results[corner][2]
        if sorted(roots) != sorted(slices):
            tally.check(f"{corner} trunk arrivals", False, f"clock roots found for {len(roots)} slices")
            continue
        arrivals[corner] = {name: max(pin[1] for pin in pins) for name, pins in roots.items()}
        values = list(arrivals[corner].values())
        tally.check(f"{corner} trunk arrivals at the slice clk pins", spread(values) <= TRUNK_SPREAD_PS,
                    f"{min(values):.1f} to {max(values):.1f} ps, spread {spread(values):.1f} ps"
                    f" (limit {TRUNK_SPREAD_PS:g} ps)")
    for name in sorted(slices):
        plan.append(f"{name:<13}" + "".join(f"{arrivals[c][name]:10.1f}" if name in arrivals.get(c, {}) else
                                           f"{'-':>10}" for c in CORNERS))

    # Gate enables
    plan += ["", "Enable slack (ps) of each regional gate's clock-gating check: setup at SS, hold at FF.", "",
             f"{'region':<13}{'gate':<48}{'setup SS':>10}{'hold FF':>10}{'clock SS':>10}{'enable SS':>10}"]
    for gate, figures in sorted(results["SS"][3].items(), key=lambda item: region_of(item[0])):
        hold = results["FF"][3].get(gate, {}).get("hold", "-") if "FF" in results else "-"
        plan.append(f"{region_of(gate):<13}{gate:<48}{slack_text(figures['setup']):>10}{slack_text(hold):>10}"
                    f"{figures['clock']:10.1f}{figures['enable']:10.1f}")
    text = "\n".join(plan) + "\n"
    print(text, flush=True)
    target = Path(args.plan) if args.plan else work / "trunk_plan.txt"
    target.write_text(text)
    tally.note(f"trunk plan in {target}")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
