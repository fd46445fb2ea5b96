#!/usr/bin/env python3
"""Static drop map and regional power of a sign-off run"""

import argparse
import collections
import csv
import sys


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            power[row["instance"]] = float(row["total_w"])
    return power


def read_nodes(path, nominal):
    nodes = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: unexpected header in {path}: {header}")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"ir_map: unparsed line in {path}: {row}")
            name = row[0].replace("\\", "")
            drop = abs(nominal - float(row[5]))
            nodes.append((name, float(row[3]), float(row[4]), drop))
    if not nodes:
        sys.exit(f"ir_map: no nodes in {path}")
    return nodes


def region_of(name, x, west):
    if ".g_bank[" in name and name.endswith("u_macro"):
        return "FIFO macros"
    if ".g_arm[" in name and name.endswith("u_macro"):
        return "history macros"
    if name.startswith("u_adc_capture."):
        return "ADC capture"
    if name.startswith("u_window_builder."):
        return "window builder"
    if name.startswith("u_sample_fifo."):
        return "sample FIFO logic"
    if name.startswith("u_slice_"):
        return "slices (views)"
    return "other top cells, west strip" if x < west else "other top cells, rest"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder (ir/ and power/)")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--west", type=float, default=70.0, help="east edge of the west strip, um")
    parser.add_argument("--south", type=float, default=60.0, help="south edge of the mapped strip, um")
    parser.add_argument("--square", type=float, default=10.0)
    parser.add_argument("--slice-mw", type=float, default=None, help="power of one slice, mW")
    arguments = parser.parse_args()

    print(f"ir_map: reading {arguments.run}/power/instances.tsv")
    power = read_power(f"{arguments.run}/power/instances.tsv")

    locations = {}
    for net, nominal in (("VDD", arguments.volts), ("VSS", 0.0)):
        print(f"ir_map: reading {arguments.run}/ir/{net}.voltage.csv")
        nodes = read_nodes(f"{arguments.run}/ir/{net}.voltage.csv", nominal)
        worst = collections.defaultdict(float)
        for name, x, y, drop in nodes:
            locations.setdefault(name, (x, y))
            if x < arguments.west and y >= arguments.south:
                key = (int(x // arguments.square), int(y // arguments.square))
                worst[key] = max(worst[key], drop)
        columns = sorted({key[0] for key in worst})
        rows = sorted({key[1] for key in worst}, reverse=True)
        print(f"\n{net}: worst drop (mV) in {arguments.square:g} um squares, x < {arguments.west:g} um")
        print("   y \\ x " + " ".join(f"{column * arguments.square:5.0f}" for column in columns))
        for row in rows:
            cells = " ".join(f"{1000 * worst[(column, row)]:5.1f}" if (column, row) in worst else "    -"
                             for column in columns)
            print(f"  {row * arguments.square:5.0f}  {cells}")
        ranked = sorted(nodes, key=lambda node: node[3], reverse=True)
        print(f"{net}: worst nodes")
        seen = set()
        for name, x, y, drop in ranked:
            if name in seen:
                continue
            seen.add(name)
            print(f"  {1000 * drop:6.2f} mV  ({x:7.2f}, {y:7.2f})  {name}")
            if len(seen) == 5:
                break
        cells = [node for node in ranked if not node[0].endswith("u_macro")]
        name, x, y, drop = cells[0]
        print(f"  worst standard cell: {1000 * drop:6.2f} mV  ({x:7.2f}, {y:7.2f})  {name}")

    totals = collections.defaultdict(float)
    counts = collections.Counter()
    for name, watts in power.items():
        x, y = locations.get(name, (float("inf"), 0.0))
        region = region_of(name, x, arguments.west)
        totals[region] += watts
        counts[region] += 1
    if arguments.slice_mw is not None:
        totals["slices (their own run)"] = 8 * arguments.slice_mw / 1000
        counts["slices (their own run)"] = 8
    print("\nregion power at the workload")
    for region, watts in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"  {region:32s} {counts[region]:8d}  {1000 * watts:8.2f} mW")
    print(f"  {'total':32s} {sum(counts.values()):8d}  {1000 * sum(totals.values()):8.2f} mW")
    for name in sorted(power):
        if name.endswith("u_macro"):
            print(f"  {name:48s} {1000 * power[name]:6.2f} mW")


if __name__ == "__main__":
    main()
