#!/usr/bin/env python3
"""Spare cell inventory of a level."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import open_text

SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_([a-z0-9]+)$")
GROUP_SIZE = 13
COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def read_components(path):
    """Spare components of a DEF: name, cell, status, x, y (database units), orientation."""
    units = None
    spares = []
    inside = False
    statement = ""
    for line in open_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = int(words[words.index("MICRONS") + 1])
        elif words[0] == "COMPONENTS":
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            inside = False
            break
        elif inside:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            match = COMPONENT.match(text)
            if match is None:
                raise ValueError(f"unparsed component: {text[:80]}")
            name = match.group(1).replace("\\", "")
            if SPARE.match(name):
                status, x, y, orient = match.group(3, 4, 5, 6)
                spares.append((name, match.group(2), status, x, y, orient))
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    if inside or statement:
        raise ValueError("COMPONENTS section does not end")
    return units, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--level", required=True, help="name of the level in the inventory")
    parser.add_argument("--out", help="inventory file (TSV); standard output if left out")
    parser.add_argument("--used", help="list of the spare cells that a change has taken, a name a line")
    args = parser.parse_args()

    # Read the spare cells
    print(f"spare_inventory: reading {args.def_file}", file=sys.stderr, flush=True)
    try:
        units, spares = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"spare_inventory: {args.def_file}: {error}", file=sys.stderr)
        return 1
    if not spares:
        print(f"spare_inventory: {args.def_file} holds no spare cells", file=sys.stderr)
        return 1

    # Check the groups
    groups = defaultdict(list)
    for name, cell, status, x, y, orient in spares:
        region, number, kind = SPARE.match(name).groups()
        groups[(region, int(number))].append((kind, cell, status))
    faults = []
    for (region, number), cells in sorted(groups.items()):
        if len(cells) != GROUP_SIZE:
            faults.append(f"spare_{region}_{number}: {len(cells)} cells, not {GROUP_SIZE}")
        loose = [kind for kind, _, status in cells if status != "FIXED"]
        if loose:
            faults.append(f"spare_{region}_{number}: not FIXED: {', '.join(loose)}")

    # Read the cells that a change has taken
    used = set()
    if args.used:
        try:
            used = {line.strip() for line in Path(args.used).read_text().splitlines() if line.strip()}
        except OSError as error:
            print(f"spare_inventory: {error}", file=sys.stderr)
            return 1
        unknown = sorted(used - {name for name, *_ in spares})
        if unknown:
            faults.append(f"used cells that are no spare cells: {', '.join(unknown)}")

    # Write the table
    lines = ["level\tinstance\tcell\tregion\tgroup\tx_um\ty_um\torientation\tstate"]
    def order(item):
        region, number, kind = SPARE.match(item[0]).groups()
        return region, int(number), kind

    for name, cell, status, x, y, orient in sorted(spares, key=order):
        region, number, _ = SPARE.match(name).groups()
        where = f"{int(x) / units:.3f}\t{int(y) / units:.3f}\t{orient}" if status else "\t\tunplaced"
        state = "used" if name in used else "free"
        lines.append(f"{args.level}\t{name}\t{cell}\t{region}\t{number}\t{where}\t{state}")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)

    # Summarize
    regions = Counter(region for region, _ in groups)
    cells = Counter(cell for _, cell, *_ in spares)
    summary = ", ".join(f"{count} {region}" for region, count in sorted(regions.items()))
    print(f"spare_inventory: {args.level}: {len(groups)} groups ({summary}), {len(spares)} cells", file=sys.stderr)
    for cell, count in sorted(cells.items()):
        print(f"spare_inventory:   {count} {cell}", file=sys.stderr)
    if args.used:
        for region in sorted(regions):
            free = Counter(cell for name, cell, *_ in spares
                           if SPARE.match(name).group(1) == region and name not in used)
            taken = sum(1 for name, *_ in spares if SPARE.match(name).group(1) == region and name in used)
            print(f"spare_inventory:   {region}: {taken} used, free "
                  + ", ".join(f"{count} {cell}" for cell, count in sorted(free.items())), file=sys.stderr)
    for fault in faults:
        print(f"spare_inventory: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
