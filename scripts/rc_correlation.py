#!/usr/bin/env python3
"""Parasitic estimate against extraction."""

import argparse
import csv
import gzip
import math
import os
import re
import subprocess
import sys
import time

import numpy as np

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"rc_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Routed wires of a DEF

def via_cut(name):
    match = re.match(r"(?i)via_?(\d)_?(\d)", name)
    if not match:
        return None, 1
    cut = f"V{match.group(1)}"
    array = re.match(r"(?i)via\d\d_(\d+)_(\d+)", name)
    cuts = int(array.group(1)) * int(array.group(2)) if array else 1
    return cut, cuts


def read_def_wires(path):
    """Per net: class, length per metal (um) and conductance-weighted via counts."""
    nets = {}
    units = None
    in_nets = False
    statement = []
    with opener(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if not in_nets:
                if re.match(r"^NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                parse_net(" ".join(statement), nets, units)
                statement = []
    if units is None or not nets:
        fail(f"{path}: no UNITS or no NETS section")
    return nets


def parse_net(text, nets, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unparsed DEF net: {text[:80]}")
    name = plain(tokens[1])
    kind = "signal"
    if "CLOCK" in tokens[tokens.index("+") if "+" in tokens else 0:]:
        kind = "clock"
    if "NONDEFAULTRULE" in tokens:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        if rule.startswith("trunk"):
            kind = "trunk"
    lengths = dict.fromkeys(METALS, 0.0)
    vias = dict.fromkeys(CUTS, 0.0)
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 2
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" else float(values[0])
                    y = last[1] if values[1] == "*" else float(values[1])
                    if last is not None and layer in lengths:
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                elif token in ("RECT", "VIRTUAL"):
                    close = tokens.index(")", index)
                    index = close + 1
                elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    index += 1 if token == "TAPER" else 2
                else:
                    cut, cuts = via_cut(token)
                    if cut in vias:
                        vias[cut] += 1.0 / cuts
                    index += 1
            continue
        index += 1
    if sum(lengths.values()) > 0:
        nets[name] = {"kind": kind, "lengths": lengths, "vias": vias}


# Totals of a SPEF

def read_spef_totals(path):
    """Per net: total capacitance (fF) and summed resistance (ohm)."""
    names = {}
    totals = {}
    cap_scale = {"PF": 1000.0, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1000.0}
    c_unit = r_unit = None
    net = None
    section = None
    with opener(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                c_unit = float(parts[1]) * cap_scale[parts[2].upper()]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                r_unit = float(parts[1]) * res_scale[parts[2].upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                net = plain(names.get(parts[1], parts[1]))
                totals[net] = [float(parts[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    totals[net][1] += float(parts[3]) * r_unit
            elif line.startswith("*") and net is None and not line.startswith("*NAME_MAP"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
    if c_unit is None or r_unit is None or not totals:
        fail(f"{path}: no units or no nets")
    return totals


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient at or above zero (active set)."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = np.zeros(matrix.shape[1])
        if not free:
            return solution
        values, *_ = np.linalg.lstsq(matrix[:, free], target, rcond=None)
        if (values >= 0).all():
            solution[free] = values
            return solution
        free.pop(int(np.argmin(values)))


def fit(args):
    if len(args.def_file) != len(args.spef):
        fail("give one --spef for each --def")
    wires = {}
    totals = {}
    for number, (def_file, spef) in enumerate(zip(args.def_file, args.spef)):
        level_wires = read_def_wires(need(def_file))
        level_totals = read_spef_totals(need(spef))
        level_missing = [name for name in level_wires if name not in level_totals]
        if len(level_missing) > 0.01 * len(level_wires):
            fail(f"{len(level_missing)} of {len(level_wires)} routed nets of {def_file} have no entry in {spef}")
        wires.update({f"{number}:{name}": wire for name, wire in level_wires.items()})
        totals.update({f"{number}:{name}": total for name, total in level_totals.items()})
    cut_ohms = {}
    for line in open(need(args.via_rc)):
        match = re.match(r"\s*set_layer_rc -via (V\d) -resistance (\S+)", line)
        if match:
            cut_ohms[match.group(1)] = float(match.group(2)) * 1000.0
    if not all(cut in cut_ohms for cut in CUTS):
        fail(f"{args.via_rc}: no via resistance for every cut")
    missing = [name for name in wires if name not in totals]
    if len(missing) > 0.01 * len(wires):
        fail(f"{len(missing)} of {len(wires)} routed nets have no SPEF entry (another netlist?)")
    rows = []
    print(f"fit: {len(wires)} routed nets, {len(totals)} extracted, {len(missing)} routed nets unmatched")
    for kind in ("signal", "clock", "trunk"):
        names = [name for name, wire in wires.items() if wire["kind"] == kind and name in totals]
        if not names:
            continue
        lengths = np.array([[wires[name]["lengths"][layer] for layer in METALS] for name in names])
        vias = np.array([[wires[name]["vias"][cut] for cut in CUTS] for name in names])
        capacitance = np.array([totals[name][0] for name in names])
        resistance = np.array([totals[name][1] for name in names])
        via_ohms = vias @ np.array([cut_ohms[cut] for cut in CUTS])
        used = [index for index, layer in enumerate(METALS) if lengths[:, index].sum() > args.min_length]
        # Weight each net by its length, so that long nets, whose per-micron values
        # the estimate scales, set the fit rather than the many stubs.
        weight = 1.0 / np.sqrt(np.maximum(lengths.sum(axis=1), 1.0))
        c_fit = nonnegative_fit(lengths[:, used] * weight[:, None], capacitance * weight)
        r_fit = nonnegative_fit(lengths[:, used] * weight[:, None], (resistance - via_ohms) * weight)
        free_fit = nonnegative_fit(np.hstack([lengths[:, used], vias]) * weight[:, None], resistance * weight)
        print(f"fit: {kind}: free fit of the cuts (ohm): "
              + ", ".join(f"{cut} {value:.1f} against {cut_ohms[cut]:.1f}" for cut, value in zip(CUTS, free_fit[len(used):])))
        c_model = lengths[:, used] @ c_fit
        r_model = lengths[:, used] @ r_fit + via_ohms
        c_error = (capacitance.sum() - c_model.sum()) / capacitance.sum()
        r_error = (resistance.sum() - r_model.sum()) / resistance.sum()
        total_length = lengths.sum()
        print(f"fit: {kind}: {len(names)} nets, {total_length:.0f} um, C {capacitance.sum():.0f} fF "
              f"(residual {100 * c_error:+.2f}%), R {resistance.sum() / 1000:.0f} kohm "
              f"(vias {via_ohms.sum() / 1000:.0f}, residual {100 * r_error:+.2f}%)")
        for position, index in enumerate(used):
            layer = METALS[index]
            rows.append({
                "class": kind, "layer": layer, "nets": int((lengths[:, index] > 0).sum()),
                "length_um": round(float(lengths[:, index].sum()), 1),
                "share": round(float(lengths[:, index].sum() / total_length), 4),
                "r_ohm_per_um": round(float(r_fit[position]), 3),
                "c_ff_per_um": round(float(c_fit[position]), 4),
            })
        rows.append({
            "class": kind, "layer": "all", "nets": len(names), "length_um": round(float(total_length), 1),
            "share": 1.0,
            "r_ohm_per_um": round(float((resistance.sum() - via_ohms.sum()) / total_length), 3),
            "c_ff_per_um": round(float(capacitance.sum() / total_length), 4),
        })
        rows.append({
            "class": kind, "layer": "all+vias", "nets": len(names), "length_um": round(float(total_length), 1),
            "share": 1.0,
            "r_ohm_per_um": round(float(resistance.sum() / total_length), 3),
            "c_ff_per_um": round(float(capacitance.sum() / total_length), 4),
        })
    if not rows:
        fail("no routed net matched the SPEF")
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    print(f"fit: wrote {args.output}")


# Timing sessions

def session(args):
    sta_tcl = need(args.signoff_sta)
    text = open(sta_tcl).read()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not libs:
        fail(f"{sta_tcl}: no library list")
    libraries = re.findall(r'"([^"]+)"', libs.group(1))
    if args.slice_views:
        libraries = [re.sub(r"^.*/(eq_slice_\w+\.lib)$", os.path.join(args.slice_views, r"\1"), lib)
                     for lib in libraries]
    for lib in libraries:
        need(lib)
    sdc = re.search(r'^set ::so::sdc \[list "([^"]+)"\]', text, re.M)
    if not sdc:
        fail(f"{sta_tcl}: no constraints")
    constraints = os.path.join(args.root, "constraints", os.path.basename(sdc.group(1)))
    configs = []
    for item in args.config:
        parts = item.split(":")
        if len(parts) != 3:
            fail(f"configuration {item} is not name:kind:settings")
        configs += [parts[0], parts[1], parts[2] or "-"]
    environment = dict(os.environ)
    environment.update({
        "RC_LIBS": " ".join(libraries), "RC_DB": need(args.db), "RC_SPEF": need(args.spef),
        "RC_SDC": need(constraints), "RC_MODE": args.mode, "RC_CORNER": args.corner,
        "RC_ROLE": {"SS": "slow", "FF": "fast", "TT": "typical"}[args.corner],
        "RC_ROOT": args.root, "RC_OUT": args.out, "RC_CONFIGS": " ".join(configs),
    })
    os.makedirs(args.out, exist_ok=True)
    command = args.pnr.split() + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "rc_correlation.tcl")]
    print(f"session: {args.out}: {' '.join(command)}", flush=True)
    start = time.time()
    with open(os.path.join(args.out, "session.log"), "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        fail(f"session {args.out} exited {result.returncode} after {seconds:.0f} s (see its session.log)")
    for name in configs[0::3]:
        for suffix in ("clock", "hold"):
            need(os.path.join(args.out, f"{name}.{suffix}.tsv"))
    print(f"session: {args.out} done in {seconds:.0f} s")


# Comparison

def read_rows(path):
    with open(need(path)) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def leaf_means(folder, name):
    nets = {}
    for pin, net, late, early in read_rows(os.path.join(folder, f"{name}.clock.tsv")):
        nets.setdefault(net, []).append(float(late))
    return {net: sum(values) / len(values) for net, values in nets.items()}


def net_caps(folder, name):
    return {row[0]: (row[1], float(row[2])) for row in read_rows(os.path.join(folder, f"{name}.nets.tsv"))}


def hold_slacks(folder, name):
    return {row[0]: (float(row[1]), row[2], row[3], row[4]) for row in read_rows(os.path.join(folder, f"{name}.hold.tsv"))}


def summary(errors):
    if not errors:
        return None
    values = np.array(errors)
    return {"count": len(values), "mean": float(values.mean()), "std": float(values.std()),
            "min": float(values.min()), "max": float(values.max()),
            "p01": float(np.percentile(values, 1)), "p975": float(np.percentile(values, 97.5)),
            "p99": float(np.percentile(values, 99))}


def crossing_ends(folder, reference):
    """Hold ends of the scan clock whose launch and capture flops sit in different functional domains."""
    domains = {}
    for row in read_rows(os.path.join(folder, "..", "func", "domains.tsv")):
        domains[row[0]] = row[1] if len(row) > 1 else ""
    ends = []
    for pin, (slack, start, launch, capture) in reference.items():
        end_cell = pin.rsplit("/", 1)[0]
        start_cell = start.rsplit("/", 1)[0]
        if end_cell in domains and start_cell in domains and domains[end_cell] and domains[start_cell] \
                and domains[end_cell] != domains[start_cell]:
            ends.append(pin)
    return ends


def compare(args):
    reference_name = args.reference
    margins = {}
    for item in args.margin:
        level, _, value = item.partition("=")
        margins[level] = float(value)
    rows = []
    for folder in args.folders:
        parts = os.path.normpath(folder).split(os.sep)
        level, corner, mode = parts[-3], parts[-2], parts[-1]
        reference_leaves = leaf_means(folder, reference_name)
        reference_holds = hold_slacks(folder, reference_name)
        worst = sorted(reference_holds, key=lambda pin: reference_holds[pin][0])
        if mode == "func":
            chosen = worst[:args.worst]
            selection = f"{len(chosen)} worst"
        else:
            crossings = set(crossing_ends(folder, reference_holds))
            chosen = [pin for pin in worst if pin in crossings][:args.worst]
            selection = f"{len(chosen)} worst crossings"
            if not chosen:
                chosen = worst[:args.worst]
                selection = f"{len(chosen)} worst (no crossing)"
        reference_caps = net_caps(folder, reference_name)
        for name in args.estimates:
            caps = net_caps(folder, name)
            ratios = {}
            for kind in ("SIGNAL", "CLOCK"):
                names = [net for net, (net_kind, _) in reference_caps.items() if net_kind == kind and net in caps]
                extracted = sum(reference_caps[net][1] for net in names)
                if not names or extracted <= 0:
                    fail(f"{folder}: no {kind.lower()} wire capacitance in {reference_name}")
                ratios[kind] = sum(caps[net][1] for net in names) / extracted
            leaves = leaf_means(folder, name)
            holds = hold_slacks(folder, name)
            leaf_errors = [leaves[net] - reference_leaves[net] for net in reference_leaves if net in leaves]
            hold_errors = [holds[pin][0] - reference_holds[pin][0] for pin in chosen if pin in holds]
            if len(leaf_errors) < len(reference_leaves) or len(hold_errors) < len(chosen):
                fail(f"{folder}: {name} lacks leaves or ends that extraction has")
            # The ends that hold repair on the estimate would see first
            estimate_worst = sorted(holds, key=lambda pin: holds[pin][0])[:args.worst]
            seen_errors = [holds[pin][0] - reference_holds[pin][0] for pin in estimate_worst if pin in reference_holds]
            margin = margins.get(level)
            if margin is None:
                fail(f"no hold margin given for {level}")
            padded = [pin for pin in holds if holds[pin][0] < margin]
            needed = [pin for pin in reference_holds if reference_holds[pin][0] < margin]
            spare = [pin for pin in padded if pin in reference_holds and reference_holds[pin][0] >= margin]
            # Every end within the window of extraction, for the margin
            near_errors = [holds[pin][0] - reference_holds[pin][0] for pin in reference_holds
                           if reference_holds[pin][0] < args.window and pin in holds]
            near = summary(near_errors)
            if near is None:
                fail(f"{folder}: no end within {args.window} ps for {name}")
            leaf = summary(leaf_errors)
            hold = summary(hold_errors)
            seen = summary(seen_errors)
            if leaf is None or hold is None or seen is None:
                fail(f"{folder}: empty table for {name}")
            rows.append({"level": level, "corner": corner, "mode": mode, "estimate": name,
                         "signal_c_ratio": ratios["SIGNAL"], "clock_c_ratio": ratios["CLOCK"],
                         "leaves": leaf["count"], "leaf_mean": leaf["mean"], "leaf_std": leaf["std"],
                         "leaf_min": leaf["min"], "leaf_max": leaf["max"],
                         "ends": selection, "hold_mean": hold["mean"], "hold_std": hold["std"],
                         "hold_min": hold["min"], "hold_max": hold["max"], "hold_p01": hold["p01"],
                         "hold_p99": hold["p99"],
                         "seen_mean": seen["mean"], "seen_std": seen["std"], "seen_min": seen["min"],
                         "seen_max": seen["max"], "margin": margin, "below_estimate": len(padded),
                         "below_extracted": len(needed), "below_estimate_only": len(spare),
                         "deficit_estimate": sum(margin - holds[pin][0] for pin in padded),
                         "deficit_extracted": sum(margin - reference_holds[pin][0] for pin in needed),
                         "near_count": near["count"], "near_mean": near["mean"], "near_std": near["std"],
                         "near_p01": near["p01"], "near_p975": near["p975"], "near_p99": near["p99"],
                         "near_min": near["min"], "near_above_margin": sum(1 for error in near_errors if error > margin),
                         "near_max": near["max"]})
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.3f}" if key.endswith("ratio") else f"{value:.2f}") if isinstance(value, float) else value
                             for key, value in row.items()})
    for row in rows:
        print(f"{row['level']:10} {row['corner']} {row['mode']:7} {row['estimate']:14} "
              f"C {row['signal_c_ratio']:.3f}/{row['clock_c_ratio']:.3f} "
              f"leaf {row['leaf_mean']:+7.2f} sd {row['leaf_std']:5.2f} [{row['leaf_min']:+7.2f} {row['leaf_max']:+7.2f}]  "
              f"hold {row['hold_mean']:+7.2f} sd {row['hold_std']:5.2f} [{row['hold_min']:+7.2f} {row['hold_max']:+7.2f}] "
              f"({row['ends']})  seen {row['seen_mean']:+6.2f} sd {row['seen_std']:5.2f} [{row['seen_min']:+7.2f} {row['seen_max']:+7.2f}]  "
              f"below {row['margin']:.0f} ps: {row['below_estimate']} est, {row['below_extracted']} ext, "
              f"{row['below_estimate_only']} est only, deficit {row['deficit_estimate']:.0f}/{row['deficit_extracted']:.0f} ps")
    print(f"compare: wrote {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("fit", help="resistance and capacitance per micron of each layer, from routed DEFs and their SPEFs")
    command.add_argument("--def", dest="def_file", action="append", required=True, help="routed DEF; repeat to pool levels")
    command.add_argument("--spef", action="append", required=True, help="SPEF extracted from the DEF given at the same place")
    command.add_argument("--via-rc", required=True, help="settings file with set_layer_rc -via lines")
    command.add_argument("--min-length", type=float, default=200.0)
    command.add_argument("--output", required=True)
    command = commands.add_parser("session", help="time one level at one corner and mode with each configuration")
    command.add_argument("--signoff-sta", required=True, help="sign-off timing script of the level, mode and corner")
    command.add_argument("--slice-views", default="")
    command.add_argument("--db", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    command.add_argument("--root", default=os.getcwd())
    command.add_argument("--config", action="append", required=True, help="name:kind:settings")
    command.add_argument("--pnr", required=True, help="command that runs a layout Tcl script")
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="leaf clock arrival and hold slack error of each estimate against extraction")
    command.add_argument("--reference", default="extracted")
    command.add_argument("--estimates", nargs="+", required=True)
    command.add_argument("--worst", type=int, default=300)
    command.add_argument("--window", type=float, default=30.0, help="extracted hold slack below which an end counts for the margin")
    command.add_argument("--margin", action="append", required=True, help="LEVEL=PS, the hold margin of a level's repair")
    command.add_argument("--output", required=True)
    command.add_argument("folders", nargs="+", help="session folders LEVEL/CORNER/MODE")
    args = parser.parse_args()
    {"fit": fit, "session": session, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
