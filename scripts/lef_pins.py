#!/usr/bin/env python3
"""Pins of a block abstract"""

import argparse
import sys


def read_lef(path):
    macro = {"name": None, "size": None, "pins": []}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"]:
                    raise ValueError(f"{path}:{number}: a second MACRO")
                macro["name"] = words[1]
            elif key == "SIZE" and pin is None:
                macro["size"] = (words[1], words[3])
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"].append(pin)
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                if layer is None or len(words) != 5:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                pin["shapes"].append(" ".join([layer] + words[1:]))
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
                layer = None
            elif key in ("OBS",):
                pin = None
    if not macro["name"] or not macro["size"] or not macro["pins"]:
        raise ValueError(f"{path}: no macro with a size and pins")
    for pin in macro["pins"]:
        if not pin["direction"] or not pin["shapes"]:
            raise ValueError(f"{path}: pin {pin['name']} has no direction or no shape")
    return macro


def edge_order(macro):
    width, height = (float(value) for value in macro["size"])
    sides = {"west": [], "east": [], "south": [], "north": []}
    for pin in macro["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        for shape in pin["shapes"]:
            x1, y1, x2, y2 = (float(value) for value in shape.split()[1:])
            if x1 <= 0:
                sides["west"].append((y1, pin["name"]))
            elif x2 >= width:
                sides["east"].append((y1, pin["name"]))
            elif y1 <= 0:
                sides["south"].append((x1, pin["name"]))
            elif y2 >= height:
                sides["north"].append((x1, pin["name"]))
            else:
                sides.setdefault("inside", []).append((x1, pin["name"]))
    return {side: [name for _, name in sorted(places)] for side, places in sides.items()}


def table(macro):
    # The writer's statement order is not kept; the order along each edge is
    lines = [f"macro {macro['name']} {macro['size'][0]} {macro['size'][1]}"]
    for side, names in edge_order(macro).items():
        lines.append(f"order {side} {' '.join(names)}")
    for pin in macro["pins"]:
        lines.append(f"pin {pin['name']} {pin['direction']} {pin['use']}")
        lines.extend(f"shape {pin['name']} {shape}" for shape in sorted(pin["shapes"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with a reference")
    parser.add_argument("lef")
    parser.add_argument("--reference", help="a LEF, or a table that this script wrote")
    parser.add_argument("--damage-move", metavar="PIN", help="move this pin by 0.288 um in x first, to see the check fail")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        for pin in macro["pins"]:
            if pin["name"] == args.damage_move:
                pin["shapes"] = [" ".join([shape.split()[0]] + [f"{float(value) + 0.288 * (index % 2 == 0):.3f}".rstrip("0").rstrip(".")
                                                               for index, value in enumerate(shape.split()[1:])])
                                 for shape in pin["shapes"]]
        ours = table(macro)
        if not args.reference:
            print("\n".join(ours))
            return 0
        with open(args.reference) as handle:
            first = handle.readline()
        if first.startswith("macro ") or first.startswith("#"):
            theirs = [line.rstrip("\n") for line in open(args.reference) if line.strip() and not line.startswith("#")]
        else:
            theirs = table(read_lef(args.reference))
    except (OSError, ValueError, IndexError) as error:
        print(f"lef_pins: {error}")
        return 1

    # Compare outline, pin order, directions and shapes
    missing = sorted(set(theirs) - set(ours))
    added = sorted(set(ours) - set(theirs))
    for line in missing[:20]:
        print(f"only in the reference: {line[:160]}")
    for line in added[:20]:
        print(f"only in {args.lef}: {line[:160]}")
    pins = sum(1 for line in ours if line.startswith("pin "))
    shapes = sum(1 for line in ours if line.startswith("shape "))
    print(f"{pins} pins and {shapes} shapes read, {len(missing)} reference lines missing, {len(added)} new")
    return 1 if missing or added else 0


if __name__ == "__main__":
    sys.exit(main())
