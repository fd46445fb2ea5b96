#!/usr/bin/env python3
"""Flat timing across the top and its slices."""

import argparse
import os
import shlex
import sys
from pathlib import Path

from checks import ROOT, Tally, run, stop
from netlist import NetlistError, read_netlists

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "FF"]
TOP = "mindoro_eq"
SLICE = "eq_slice"
# Constraints of each mode; capture has a file of its own
CONSTRAINTS = {"func": f"{TOP}.sdc", "shift": f"{TOP}.sdc", "capture": f"{TOP}_capture.sdc"}
SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", help="parasitics of the top at SS")
    parser.add_argument("--slice-spef", help="parasitics of the slice at SS, read for each copy")
    parser.add_argument("--top-spef-ff", help="parasitics of the top at FF, if not the SS file")
    parser.add_argument("--slice-spef-ff", help="parasitics of the slice at FF, if not the SS file")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--hooks", help="Tcl file of the timer's own settings, sourced once the design is linked")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--mode", action="append", choices=MODES,
                        help="time this mode only (may be repeated); every mode by default")
    parser.add_argument("--damage", action="store_true",
                        help="put three buffers ahead of the worst setup endpoint")
    args = parser.parse_args()
    tally = Tally("flat_timing")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Find the inputs
    spefs = {"SS": (args.top_spef, args.slice_spef),
             "FF": (args.top_spef_ff or args.top_spef, args.slice_spef_ff or args.slice_spef)}
    inputs = [args.top_netlist, args.slice_netlist] + [path for pair in spefs.values() for path in pair if path]
    inputs += [args.hooks] if args.hooks else []
    missing = sorted({path for path in inputs if not Path(path).is_file()})
    if missing:
        stop(tally, "inputs", "missing " + ", ".join(missing))
    with_parasitics = all(all(pair) for pair in spefs.values())
    tally.check("parasitics of both levels", with_parasitics,
                "read at each corner" if with_parasitics else "none given, so wires are left out")
    print(f"timer settings: {args.hooks or 'none given, so the timer keeps its defaults'}", flush=True)
    try:
        modules = read_netlists([args.top_netlist])
    except (OSError, NetlistError) as error:
        stop(tally, "netlists read", str(error))
    if TOP not in modules:
        stop(tally, "netlists read", f"no module {TOP}")
    slices = sorted(instance.name.lstrip("\\") for instance in modules[TOP].instances if instance.cell == SLICE)
    if len(slices) != 8:
        stop(tally, "netlists read", f"{len(slices)} instances of {SLICE}")

    # Time each mode at each corner
    rows = []
    for mode in args.mode or MODES:
        for corner in CORNERS:
            output = work / f"{mode}_{corner}.txt"
            if output.exists():
                output.unlink()
            top_spef, slice_spef = spefs[corner] if with_parasitics else ("", "")
            os.environ.update({
                "PLATFORM_DIR": args.platform, "FLAT_CORNER": corner, "FLAT_MODE": mode,
                "FLAT_OUTPUT": str(output), "FLAT_REPORTS": str(work / f"{mode}_{corner}"),
                "FLAT_NETLISTS": f"{Path(args.top_netlist).resolve()} {Path(args.slice_netlist).resolve()}",
                "FLAT_TOP": TOP, "FLAT_SDC": str(ROOT / "constraints" / CONSTRAINTS[mode]),
                "FLAT_SPEF": str(Path(top_spef).resolve()) if top_spef else "",
                "FLAT_SLICE_SPEF": str(Path(slice_spef).resolve()) if slice_spef else "",
                "FLAT_SLICES": " ".join(slices), "FLAT_DAMAGE": "1" if args.damage else "",
                "FLAT_HOOKS": str(Path(args.hooks).resolve()) if args.hooks else ""})
            code = run(shlex.split(args.pnr) + [str(SCRIPT)], work / f"{mode}_{corner}.log", args.timeout, cwd=ROOT,
                       echo=lambda line: line.startswith(("Error", "[ERROR", "damage")))
            result = None
            unannotated = None
            if code == 0 and output.is_file():
                for line in output.read_text().splitlines():
                    words = line.split()
                    if words[:3] == ["RESULT", mode, corner] and len(words) == 7:
                        result = [float(word) for word in words[3:]]
                    elif words[:1] == ["UNANNOTATED"] and len(words) == 2:
                        unannotated = int(words[1])
            if with_parasitics:
                tally.check(f"{mode} {corner} parasitics", unannotated == 0,
                            f"{unannotated} loaded drivers without parasitics" if unannotated is not None else "not read")
            if result is None:
                tally.check(f"{mode} {corner} timed", False, "time-out" if code is None else f"exit {code}, no result")
                continue
            setup_wns, setup_tns, hold_wns, hold_tns = result
            rows.append((mode, corner, setup_wns, setup_tns, hold_wns, hold_tns))
            for line in output.read_text().splitlines():
                if line.startswith("REFERENCE"):
                    print("  " + line, flush=True)
            worst = [line for line in output.read_text().splitlines() if line.startswith("PATH")]
            firsts = [next((line for line in worst if line.startswith(f"PATH {kind} ")), None) for kind in ("max", "min", "data")]
            for line in filter(None, firsts):
                print("  " + line, flush=True)
            tally.check(f"{mode} {corner} setup", setup_wns >= 0, f"WNS {setup_wns:.1f} ps, TNS {setup_tns:.1f} ps")
            tally.check(f"{mode} {corner} hold", hold_wns >= 0, f"WNS {hold_wns:.1f} ps, TNS {hold_tns:.1f} ps")

    # Summary table
    print(f"{'mode':<8}{'corner':<8}{'setup WNS':>14}{'setup TNS':>14}{'hold WNS':>14}{'hold TNS':>14}  (ps)")
    for mode, corner, *figures in rows:
        print(f"{mode:<8}{corner:<8}" + "".join(f"{value:14.1f}" for value in figures))
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
