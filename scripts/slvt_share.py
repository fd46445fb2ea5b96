#!/usr/bin/env python3
"""SLVT share of the cells."""

import argparse
import sys
from collections import Counter

from checks import Tally, stop
from netlist import PHYSICAL, NetlistError, read_netlists, vt_of

LIMIT_PCT = 28.0
SLICES = 8
MACROS = {"fakeregfile_64x64", "fakeram_256x128"}


def count_cells(modules, module, skip, counts, unknown):
    for instance in module.instances:
        cell = instance.cell
        if cell in skip or cell in MACROS or PHYSICAL.match(cell):
            continue
        if cell in modules:
            count_cells(modules, modules[cell], skip, counts, unknown)
            continue
        vt = vt_of(cell)
        if vt is None:
            unknown[cell] += 1
        else:
            counts[vt] += 1


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SLVT"] / total if total else 0.0, total


def describe(counts):
    percent, total = share(counts)
    mix = ", ".join(f"{vt} {100.0 * counts[vt] / total:.1f}%" for vt in ("RVT", "LVT", "SLVT", "SRAM") if counts[vt])
    return f"SLVT {percent:.2f}% of {total:,} cells ({mix}), limit {LIMIT_PCT:g}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="netlist of the slice")
    parser.add_argument("--top", help="netlist of the top")
    parser.add_argument("--slice-module", default="eq_slice")
    parser.add_argument("--top-module", default="mindoro_eq")
    args = parser.parse_args()
    tally = Tally("slvt_share")

    levels = [(name, path) for name, path in ((args.slice_module, args.slice), (args.top_module, args.top)) if path]
    if not levels:
        stop(tally, "netlists", "give --slice, --top or both")

    # Count each level
    per_level = {}
    for name, path in levels:
        tally.note(f"reading {path}")
        try:
            modules = read_netlists([path])
        except (OSError, NetlistError) as error:
            tally.check(f"{name} netlist read", False, str(error))
            continue
        if name not in modules:
            tally.check(f"{name} netlist read", False, f"no module {name} in {path}")
            continue
        counts = Counter()
        unknown = Counter()
        skip = {args.slice_module} if name == args.top_module else set()
        count_cells(modules, modules[name], skip, counts, unknown)
        if unknown:
            names = ", ".join(f"{cell} ({number})" for cell, number in unknown.most_common(5))
            tally.check(f"{name} cells mapped to the kit", False, names)
            continue
        if not counts:
            tally.check(f"{name} cells counted", False, "no standard cells")
            continue
        per_level[name] = counts
        percent, total = share(counts)
        tally.check(f"{name} SLVT share", percent <= LIMIT_PCT, describe(counts))

    # Add up the levels
    if args.slice and args.top:
        if len(per_level) == 2:
            whole = Counter()
            for vt, number in per_level[args.slice_module].items():
                whole[vt] += SLICES * number
            whole.update(per_level[args.top_module])
            percent, total = share(whole)
            tally.check(f"{SLICES} x {args.slice_module} + {args.top_module} SLVT share",
                        percent <= LIMIT_PCT, describe(whole))
        else:
            tally.check("whole block SLVT share", False, "a level could not be counted")
    else:
        tally.note("one level given, so the whole block is not counted")

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
