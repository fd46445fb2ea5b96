#!/usr/bin/env python3
"""GDS geometry by layer"""

import argparse
import hashlib
import sys

import klayout.db as db


def shape_text(shape):
    if shape.is_text():
        return "T " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return "P " + str(shape.polygon)
    if shape.is_edge():
        return "E " + str(shape.edge)
    raise ValueError(f"unexpected shape {shape}")


def layer_digests(path, vias_by_layer=False):
    layout = db.Layout()
    layout.read(path)
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    if not cells:
        raise ValueError(f"{path}: no cells")

    # Hash each layer's shapes cell by cell, in name order
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        digest = hashlib.sha256()
        count = 0
        for cell in cells:
            shapes = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            if shapes:
                digest.update(f"cell {cell.name}\n".encode())
                digest.update("\n".join(shapes).encode())
                count += len(shapes)
        if count:
            digests[name] = (count, digest.hexdigest())

    # Hash the hierarchy: every cell's placements of other cells
    # With vias_by_layer, a placement of a via cell (VIA_*, no cells inside) counts on
    # each layer that the via draws, so that a changed via shows as a change of its
    # metal and cut layers, and the instances hold only the other cells.
    via_layers = {}
    if vias_by_layer:
        for cell in cells:
            if cell.name.startswith("VIA_") and cell.child_cells() == 0:
                via_layers[cell.cell_index()] = sorted(
                    f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                    for index in layout.layer_indexes() if not cell.shapes(index).is_empty())
    via_records = {}
    digest = hashlib.sha256()
    count = 0
    for cell in cells:
        placements = []
        for inst in cell.each_inst():
            text = f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.size()}"
            if inst.cell_index in via_layers:
                for name in via_layers[inst.cell_index]:
                    via_records.setdefault(name, {}).setdefault(cell.name, []).append(text)
            else:
                placements.append(text)
        placements.sort()
        digest.update(f"cell {cell.name}\n".encode())
        digest.update("\n".join(placements).encode())
        count += len(placements)
    digests["instances"] = (count, digest.hexdigest())
    for name, by_cell in via_records.items():
        layer_digest = hashlib.sha256(digests[name][1].encode() if name in digests else b"")
        layer_count = digests[name][0] if name in digests else 0
        for cell_name in sorted(by_cell):
            layer_digest.update(f"vias in {cell_name}\n".encode())
            layer_digest.update("\n".join(sorted(by_cell[cell_name])).encode())
            layer_count += len(by_cell[cell_name])
        digests[name] = (layer_count, layer_digest.hexdigest())
    return digests


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            table[fields[0]] = (int(fields[1]), fields[2])
    if not table:
        raise ValueError(f"{path}: no layers")
    return table


def main():
    parser = argparse.ArgumentParser(description="Per-layer geometry digests of a GDS, and their comparison")
    parser.add_argument("gds")
    parser.add_argument("--reference", help="table of an earlier run to compare with")
    parser.add_argument("--label", default="", help="name of the reference's section to compare with")
    parser.add_argument("--allowed", default="", help="layers that may differ, as 'number/type' with spaces between")
    parser.add_argument("--vias-by-layer", action="store_true",
                        help="count each via placement on the layers that the via draws")
    args = parser.parse_args()

    try:
        digests = layer_digests(args.gds, args.vias_by_layer)
    except Exception as error:
        print(f"gds_layers: {error}")
        return 1
    if not args.reference:
        for name, (count, digest) in digests.items():
            print(f"{name} {count} {digest}")
        return 0

    # Compare layer by layer
    try:
        reference = read_table(args.reference)
    except Exception as error:
        print(f"gds_layers: {error}")
        return 1
    allowed = set(args.allowed.split())
    differ = 0
    barred = 0
    for name in sorted(set(reference) | set(digests)):
        ours = digests.get(name)
        theirs = reference.get(name)
        if ours == theirs:
            print(f"same    {name}: {ours[0]} shapes")
        else:
            differ += 1
            if name not in allowed:
                barred += 1
            print(f"differs {name}: {ours[0] if ours else 'missing'} shapes against "
                  f"{theirs[0] if theirs else 'missing'} in the reference"
                  f"{'' if name in allowed or not allowed else ', not an allowed layer'}")
    print(f"{len(digests)} layers read, {differ} differ")
    if allowed:
        print(f"{barred} of them outside the allowed layers")
        return 1 if barred else 0
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
