#!/usr/bin/env python3
"""Top floorplan check."""

import argparse
import re
import sys
import tomllib

# Floorplan targets of the specification
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT = 60.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
MAX_CHANNEL = 12.0
TOP_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
DSP_CLK_REACH = 10.0

# Wires may reach this far into a slice to meet its pins
PIN_DEPTH = 1.0

# Floorplan targets of the top flow
MAX_TOP_UTILIZATION = 0.70
PIN_SIDES = [
    (r"adc_", "west"),
    (r"symbol_", "east"),
    (r"cfg_", "north"),
    (r"dsp_clk$|dsp_rst_n$|scan_", "south"),
]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIPPED = {"N": "N", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))
        sys.stdout.flush()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    design = {}
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(v) / unit for v in die.groups()]
    design["components"] = {}
    components = section(text, "COMPONENTS")
    if components is None:
        raise ValueError("no COMPONENTS section")
    for statement in components.split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        entry = {"master": head.group(2), "placed": None}
        if place:
            entry["status"] = place.group(1)
            entry["placed"] = (float(place.group(2)) / unit, float(place.group(3)) / unit)
            entry["orient"] = place.group(4)
        design["components"][head.group(1).replace("\\", "")] = entry
    design["pins"] = {}
    pins = section(text, "PINS") or ""
    for statement in pins.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][head.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "placed": (float(place.group(2)) / unit, float(place.group(3)) / unit) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["placement_blockages"] = []
    design["routing_blockages"] = {}
    blockages = section(text, "BLOCKAGES") or ""
    for statement in blockages.split(";"):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rect:
            continue
        box = [float(v) / unit for v in rect.groups()]
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        if layer:
            design["routing_blockages"].setdefault(layer.group(1), []).append(box)
        elif re.search(r"-\s+PLACEMENT", statement):
            design["placement_blockages"].append(box)
    design["vias"] = {}
    vias = section(text, "VIAS") or ""
    for statement in vias.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head:
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
            rects = re.findall(r"\+\s+RECT\s+(\S+)", statement)
            design["vias"][head.group(1)] = sorted(set(layers.groups() if layers else rects))
    design["wires"] = {"special": wires(section(text, "SPECIALNETS") or "", unit),
                       "signal": wires(section(text, "NETS") or "", unit)}
    return design


def wires(text, unit):
    """Return (net, layer, box) for every wire segment and (net, via, point) for every via."""
    segments = []
    for statement in text.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+", statement)[1:]:
            tokens = re.findall(r"\(\s*[^)]*\)|\S+", piece)
            if not tokens:
                continue
            layer = tokens[0]
            width = 0.0
            if len(tokens) > 1 and re.fullmatch(r"\d+", tokens[1]):
                width = float(tokens[1]) / unit
            last = None
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token.strip("() ").split()
                    x = last[0] if values[0] == "*" else float(values[0]) / unit
                    y = last[1] if values[1] == "*" else float(values[1]) / unit
                    if last is not None:
                        half = width / 2
                        box = [min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half]
                        segments.append((net, layer, box))
                    last = (x, y)
                elif token.startswith("+") or token in ("SHAPE", "MASK", "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "RING", "IOWIRE"):
                    continue
                elif re.fullmatch(r"[A-Za-z]\S*", token) and last is not None and token != layer:
                    segments.append((net, "via:" + token, [last[0], last[1], last[0], last[1]]))
    return segments


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def shrink(box, margin):
    return [box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin]


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setup", default="flow/mindoro_eq/setup.tcl")
    parser.add_argument("--limits", default="signoff/mindoro_eq.limits.toml")
    args = parser.parse_args()
    checker = Checker()

    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    components = design["components"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    def box_of(name):
        entry = components[name]
        w, h = sizes[entry["master"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = entry["placed"]
        return [x, y, x + w, y + h]

    # Die
    print("die")
    aspect = width / height
    checker.check("die aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1")

    # Placement
    print("placement")
    unknown = sorted({c["master"] for c in components.values()} - set(sizes))
    checker.check("masters known", not unknown, ", ".join(unknown[:5]))
    unplaced = [n for n, c in components.items() if c["placed"] is None]
    checker.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    if unknown or unplaced:
        print(f"{checker.passed} passed, {checker.failed} failed")
        return 1

    # PLL keep-out
    print("keep-out")
    keepout = [x0, y0, x0 + KEEPOUT, y0 + KEEPOUT]
    checker.check("keep-out placement blockage", any(covers(b, keepout) for b in design["placement_blockages"]))
    for layer in KEEPOUT_LAYERS:
        checker.check(f"keep-out routing blockage {layer}",
                      any(covers(b, keepout) for b in design["routing_blockages"].get(layer, [])))
    inside = [n for n in components if overlap(box_of(n), keepout)]
    checker.check("no instance in keep-out", not inside, ", ".join(inside[:3]))
    for kind in ("special", "signal"):
        found = []
        for net, layer, box in design["wires"][kind]:
            layers = design["vias"].get(layer[4:], []) if layer.startswith("via:") else [layer]
            if any(l in KEEPOUT_LAYERS for l in layers) and overlap(box, keepout):
                found.append(f"{net} {layer}")
        checker.check(f"no {kind} wire on M1 to M6 in keep-out", not found, ", ".join(found[:3]))

    # Slices
    print("slices")
    slices = {}
    for j in range(8):
        name = f"u_slice_{j}"
        ok = name in components and components[name]["master"] == "eq_slice"
        checker.check(f"{name} present", ok)
        if ok:
            slices[j] = components[name]
            checker.check(f"{name} orientation R0", components[name]["orient"] == "N", components[name]["orient"])
    if len(slices) == 8:
        boxes = {j: box_of(f"u_slice_{j}") for j in range(8)}
        order_ok = all(boxes[2 * c][0] == boxes[2 * c + 1][0] for c in range(4)) and \
            all(boxes[2 * c][0] < boxes[2 * c + 2][0] for c in range(3)) and \
            all(boxes[2 * c][1] > boxes[2 * c + 1][1] for c in range(4))
        checker.check("slice j at column j/2, row j%2 (row 0 north)", order_ok)
        gaps = [boxes[2 * c + 2][0] - boxes[2 * c][2] for c in range(3)]
        rows = [boxes[2 * c][1] - boxes[2 * c + 1][3] for c in range(4)]
        checker.check("channels between columns", all(0 < g <= MAX_CHANNEL for g in gaps),
                      " ".join(f"{g:.3f}" for g in gaps) + " um")
        checker.check("channel between rows", all(0 < g <= MAX_CHANNEL for g in rows),
                      " ".join(f"{g:.3f}" for g in sorted(set(rows))) + " um")
        west_edge = min(b[0] for b in boxes.values())
        east_edge = max(b[2] for b in boxes.values())
    else:
        west_edge, east_edge = x0, x1

    # SRAMs
    print("macros")
    fifo = [n for n, c in components.items() if c["master"] == "fakeregfile_64x64"]
    history = [n for n, c in components.items() if c["master"] == "fakeram_256x128"]
    checker.check("six FIFO macros", len(fifo) == 6, str(len(fifo)))
    checker.check("four history macros", len(history) == 4, str(len(history)))
    for name in fifo:
        box = box_of(name)
        checker.check(f"{name} west, above the keep-out, pins east",
                      box[2] <= west_edge and box[1] >= y0 + KEEPOUT and components[name]["orient"] == "FN",
                      f"{FLIPPED.get(components[name]['orient'])} at {box[0]:.3f} {box[1]:.3f}")
    east_facing = [n for n in history if components[n]["orient"] == "FN"]
    west_facing = [n for n in history if components[n]["orient"] == "N"]
    for name in history:
        box = box_of(name)
        checker.check(f"{name} east of the slices", box[0] >= east_edge, f"at {box[0]:.3f} {box[1]:.3f}")
    pairs = 0
    for west in west_facing:
        wbox = box_of(west)
        for east in east_facing:
            ebox = box_of(east)
            if abs(wbox[2] - ebox[0]) < 1e-3 and abs(wbox[1] - ebox[1]) < 1e-3:
                pairs += 1
    checker.check("history macros in two back-to-back pairs", pairs == 2 and len(history) == 4, f"{pairs} pairs")
    macros = fifo + history + [f"u_slice_{j}" for j in slices]
    grid = [n for n in macros if any(abs(v * 1000 - round(v * 1000)) > 1e-6 for v in components[n]["placed"])]
    checker.check("macros on the manufacturing grid", not grid, ", ".join(grid[:3]))
    clashes = [(a, b) for i, a in enumerate(macros) for b in macros[i + 1:] if overlap(box_of(a), box_of(b))]
    checker.check("macros apart", not clashes, ", ".join(f"{a}/{b}" for a, b in clashes[:3]))
    outside = [n for n in macros if not covers(design["die"], box_of(n))]
    checker.check("macros inside the die", not outside, ", ".join(outside[:3]))

    # Pins
    print("pins")
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal_pins.items() if p["placed"] is None]
    checker.check("every pin placed", not unplaced, ", ".join(unplaced[:3]))
    for pattern, side in PIN_SIDES:
        names = [n for n in signal_pins if re.match(pattern, n) and signal_pins[n]["placed"]]
        edge = {"west": lambda p: abs(p[0] - x0) < 1.0, "east": lambda p: abs(p[0] - x1) < 1.0,
                "south": lambda p: abs(p[1] - y0) < 1.0, "north": lambda p: abs(p[1] - y1) < 1.0}[side]
        wrong = [n for n in names if not edge(signal_pins[n]["placed"])]
        checker.check(f"{pattern} pins on the {side} edge", names and not wrong,
                      f"{len(names)} pins" + (f", {len(wrong)} off, such as {wrong[0]}" if wrong else ""))
    adc_low = [n for n in signal_pins if n.startswith("adc_") and signal_pins[n]["placed"] and signal_pins[n]["placed"][1] < y0 + KEEPOUT]
    checker.check("ADC pins above the keep-out", not adc_low, ", ".join(adc_low[:3]))
    if "dsp_clk" in signal_pins and signal_pins["dsp_clk"]["placed"]:
        x = signal_pins["dsp_clk"]["placed"][0]
        checker.check("dsp_clk just east of the keep-out", x0 + KEEPOUT < x <= x0 + KEEPOUT + DSP_CLK_REACH, f"x {x:.3f} um")
    else:
        checker.check("dsp_clk just east of the keep-out", False, "no dsp_clk pin")

    # Utilization of the top's own area
    print("utilization")
    fixed = sum((box_of(n)[2] - box_of(n)[0]) * (box_of(n)[3] - box_of(n)[1]) for n in macros)
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for n, c in components.items() if n not in macros)
    free = width * height - fixed - KEEPOUT * KEEPOUT
    utilization = cells / free
    checker.check("top cells within the free area", utilization <= MAX_TOP_UTILIZATION,
                  f"{cells:.0f} um2 of cells in {free:.0f} um2 outside macros and keep-out, {100 * utilization:.1f}%")

    # Routing layers
    print("routing layers")
    limits = tomllib.load(open(args.limits, "rb"))
    checker.check("limits top layer", limits.get("routing", {}).get("top_layer") == TOP_LAYER,
                  str(limits.get("routing", {}).get("top_layer")))
    setup = open(args.setup).read()
    for kind in ("signal", "clock"):
        match = re.search(rf"set {kind}_layers (\S+)-(\S+)", setup)
        checker.check(f"flow {kind} layers up to {TOP_LAYER}", bool(match) and match.group(2) == TOP_LAYER,
                      match.group(0) if match else "not set")
    high_pins = [n for n, p in signal_pins.items() if p["layer"] and layer_index(p["layer"]) > layer_index(TOP_LAYER)]
    checker.check(f"pins on {TOP_LAYER} or below", not high_pins, ", ".join(high_pins[:3]))
    high_wires = [f"{net} {layer}" for net, layer, box in design["wires"]["signal"]
                  if not layer.startswith("via:") and layer_index(layer) > layer_index(TOP_LAYER)]
    checker.check(f"signal wires on {TOP_LAYER} or below", not high_wires, ", ".join(high_wires[:3]))
    supply_layers = {layer for net, layer, box in design["wires"]["special"] if not layer.startswith("via:")}
    checker.check("supply mesh on M8 and M9", all(l in supply_layers for l in SUPPLY_LAYERS), " ".join(sorted(supply_layers)))
    low_over_slices = []
    for net, layer, box in design["wires"]["signal"]:
        if layer.startswith("via:") or layer_index(layer) >= layer_index(TOP_LAYER):
            continue
        if any(overlap(box, shrink(box_of(f"u_slice_{j}"), PIN_DEPTH)) for j in slices):
            low_over_slices.append(f"{net} {layer}")
    checker.check("top signal wires cross slices only on M7", not low_over_slices, ", ".join(low_over_slices[:3]))

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
