#!/usr/bin/env python3
"""Scan shift through every chain."""

import argparse
import os
import random
import re
import sys
from pathlib import Path

from cell_models import cell_ports, model_paths, write_variants
from checks import Tally, run, simulation, stop
from netlist import Flat, NetlistError, read_netlists

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE = "spare_"
SPARE_PINS = ("D", "SI", "SE", "CLK")
SHIFT_PERIOD_NS = 10
PROGRESS_CYCLES = 200


def trace_chain(flat, start, end, chain_ends):
    """Flops from the net start to the net end, through buffers and inverters.

    Returns (flops, inversions) or raises NetlistError."""
    flops = []
    inversions = 0
    net = flat.find(start)
    seen = set()
    while True:
        reached = []
        frontier = [(net, 0)]
        visited = {net}
        while frontier:
            current, inverted = frontier.pop()
            if current == end:
                reached.append(("port", None, inverted))
            elif current in chain_ends:
                reached.append(("other port", chain_ends[current], inverted))
            for leaf, pin in flat.loads(current):
                cell = flat.leaves[leaf][1]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    reached.append(("flop", leaf, inverted))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = flat.output_net(leaf, "Y")
                    if output is not None and output not in visited:
                        visited.add(output)
                        frontier.append((output, inverted + (1 if INVERTER.match(cell) else 0)))
        if len(reached) != 1:
            where = flops[-1] if flops else start
            names = ", ".join(kind if kind != "flop" else flat.leaves[item][0] for kind, item, _ in reached[:4])
            raise NetlistError(f"after {where}: {len(reached)} next links ({names or 'none'})")
        kind, item, inverted = reached[0]
        inversions += inverted
        if kind == "port":
            return flops, inversions
        if kind == "other port":
            raise NetlistError(f"after {flops[-1] if flops else start}: reaches {item}")
        if item in seen:
            raise NetlistError(f"loop at {flat.leaves[item][0]}")
        seen.add(item)
        flops.append(flat.leaves[item][0])
        inversions += 1
        net = flat.output_net(item, "QN")
        if net is None:
            raise NetlistError(f"{flat.leaves[item][0]}: QN is open")


def tied_spare(flat, leaf):
    """Why an unchained flop is no tied spare, or None if it is one.

    A spare goes by its name, spare_*, and has D, SI, SE and CLK on nets that a tie cell
    drives and nothing else does."""
    name = flat.leaves[leaf][0]
    if not name.rsplit("/", 1)[-1].startswith(SPARE):
        return "not a spare"
    for pin in SPARE_PINS:
        net = flat.output_net(leaf, pin)
        if net is None:
            return f"{pin} is open"
        drivers = [flat.leaves[other][1] for other, other_pin, _ in
                   (flat.connections[index] for index in flat.nets.get(net, []))
                   if flat.direction(other, other_pin) != "input"]
        if len(drivers) != 1 or not TIE.match(drivers[0]):
            return f"{pin} is on {net}, driven by {', '.join(drivers) or 'no cell'}"
    return None


def damage_netlist(source, target, instance, pin, value="1'b0"):
    """Put one pin of one instance on a constant or another net in a copy of a netlist."""
    text = Path(source).read_text()
    name = re.escape(instance)
    pattern = re.compile(rf"(\s{name}\s*\((?:[^;]*?))\.{pin}\s*\([^()]*\)", re.DOTALL)
    value = value + " " if value.startswith("\\") else value
    text, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}({value})", text, count=1)
    if count != 1:
        raise NetlistError(f"could not find pin {pin} of {instance} in {source}")
    Path(target).write_text(text)


def write_bench(path, top, module, clock, settings, scan_in, scan_out, chains, cycles):
    lines = ["// Scan shift bench, written by scan_shift.py", "`timescale 1ns/1ps", "",
             "module scan_shift_bench;", "",
             f"  reg clock = 1'b0;",
             f"  reg [{chains - 1}:0] scan_in_bits = {chains}'b0;",
             f"  wire [{chains - 1}:0] scan_out_bits;",
             f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;", "  integer out;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port == clock:
            connections.append(f".{port}(clock)")
        elif port == scan_in:
            connections.append(f".{port}(scan_in_bits)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out_bits)")
        elif direction == "input":
            value = settings.get(port, 0)
            connections.append(f".{port}({width}'d{value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    half = SHIFT_PERIOD_NS // 2
    lines += [
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    out = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in_bits = pattern[cycle];",
        f"      #{half} clock = 1'b1;",
        f"      #{half} clock = 1'b0;",
        '      $fdisplay(out, "%b", scan_out_bits);',
        f"      if (cycle % {PROGRESS_CYCLES} == 0)",
        '        $display("shift cycle %0d", cycle);',
        "    end",
        "    $fclose(out);",
        f'    $display("shift done after {cycles} cycles");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist (repeat for levels)")
    parser.add_argument("--top", required=True, help="module to shift")
    parser.add_argument("--clock", required=True, help="clock port in shift")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--simulator", required=True, help="simulator command, with {top} and {files}")
    parser.add_argument("--netlist-options", default="", help="simulator options for a netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--damage", choices=["cut", "enable", "spare_clock"],
                        help="tie the scan input (cut) or scan enable of a flop in chain 0 low, or put a "
                             "spare flop's clock on the clock net of a chained flop (spare_clock), in a copy")
    args = parser.parse_args()
    tally = Tally("scan_shift")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlists and the cell models
    kit_models = model_paths(args.platform)
    missing = [str(path) for path in kit_models + [Path(p) for p in args.netlist + args.model] if not path.is_file()]
    if missing:
        stop(tally, "inputs", "missing " + ", ".join(missing))
    netlists = [str(Path(path).resolve()) for path in args.netlist]
    models = [str(Path(path).resolve()) for path in args.model]
    try:
        for path in netlists:
            tally.note(f"reading {path}")
        modules = read_netlists(netlists)
        ports = cell_ports(args.platform, models, modules)
    except (OSError, NetlistError) as error:
        stop(tally, "netlists read", str(error))
    if args.top not in modules:
        stop(tally, "netlists read", f"no module {args.top}")
    top = modules[args.top]
    for port in (args.clock, args.scan_in, args.scan_out):
        if port not in top.directions:
            stop(tally, "ports", f"{args.top} has no port {port}")

    # Damage a copy
    if args.damage:
        try:
            probe = Flat(modules, args.top, ports)
            flops, _ = trace_chain(probe, top.bits(args.scan_in)[-1], probe.find(top.bits(args.scan_out)[-1]), {})
            if args.damage == "spare_clock":
                pin, victim, value = "CLK", *spare_clock_damage(probe, modules, set(flops))
            else:
                pin, victim, value = "SI" if args.damage == "cut" else "SE", flops[len(flops) // 2], "1'b0"
            owner = find_owner(netlists, victim)
            copy = work / ("damaged_" + Path(owner[0]).name)
            damage_netlist(owner[0], copy, owner[1], pin, value)
        except (NetlistError, IndexError) as error:
            stop(tally, "damage", str(error))
        tally.note(f"damage: {pin} of {victim} put on {value} in {copy}")
        netlists = [str(copy) if path == owner[0] else path for path in netlists]
        modules = read_netlists(netlists)
        top = modules[args.top]
        ports = cell_ports(args.platform, models, modules)

    # Trace each chain
    try:
        flat = Flat(modules, args.top, ports)
    except NetlistError as error:
        stop(tally, "netlists flattened", str(error))
    ins = top.bits(args.scan_in)
    outs = top.bits(args.scan_out)
    if len(ins) != len(outs):
        stop(tally, "ports", f"{len(ins)} scan inputs and {len(outs)} scan outputs")
    chain_ends = {flat.find(bit): bit for bit in outs}
    chains = []
    chained = set()
    for index in range(len(ins)):
        chain_in = ins[len(ins) - 1 - index]
        chain_out = outs[len(outs) - 1 - index]
        end = flat.find(chain_out)
        ends = {net: name for net, name in chain_ends.items() if net != end}
        try:
            flops, inversions = trace_chain(flat, chain_in, end, ends)
        except NetlistError as error:
            tally.check(f"chain {index} traced", False, str(error))
            chains.append(None)
            continue
        tally.check(f"chain {index} traced", len(flops) > 0,
                    f"{chain_in} to {chain_out}: {len(flops)} flops, {inversions} inversions")
        chains.append((len(flops), inversions % 2) if flops else None)
        chained.update(flops)
    # Pass an unchained flop only as a tied spare
    all_flops = [leaf for leaf, (name, cell) in enumerate(flat.leaves) if FLOP.match(cell)]
    spares = []
    loose = []
    for leaf in all_flops:
        name = flat.leaves[leaf][0]
        if name in chained:
            continue
        try:
            reason = tied_spare(flat, leaf)
        except NetlistError as error:
            reason = str(error)
        if reason is None:
            spares.append(name)
        else:
            loose.append(f"{name} ({reason})")
    tally.check("every flop on a chain or a tied spare", not loose,
                f"{len(chained)} of {len(all_flops)} flops on chains, {len(spares)} tied spares"
                + (f", {len(loose)} neither, first {loose[0]}" if loose else ""))
    if all(chain is None for chain in chains):
        return tally.close()

    # Write the bench
    longest = max(chain[0] for chain in chains if chain)
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in ins] for _ in range(cycles)]
    (work / "pattern.txt").write_text(
        "".join("".join(str(bits[index]) for index in reversed(range(len(ins)))) + "\n" for bits in pattern))
    settings = {}
    for item in args.set:
        port, _, value = item.partition("=")
        if port not in top.directions:
            stop(tally, "ports", f"{args.top} has no port {port}")
        settings[port] = int(value)
    try:
        write_variants(work / "threshold_cells.v", modules, ports, "scan_shift.py")
    except NetlistError as error:
        stop(tally, "cell models", str(error))
    write_bench(work / "scan_shift_bench.v", args.top, top, args.clock, settings,
                args.scan_in, args.scan_out, len(ins), cycles)
    files = [str(work / "scan_shift_bench.v"), str(work / "threshold_cells.v")] + netlists + models
    files += [f"-v {path}" for path in kit_models]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Shift
    result = work / "scan_out.txt"
    if result.exists():
        result.unlink()
    command = simulation(args.simulator, "scan_shift_bench", work / "files.f", args.netlist_options)
    tally.note(f"shifting {cycles} cycles through {len(ins)} chains")
    code = run(command, work / "simulation.log", args.timeout, cwd=work,
               echo=lambda line: line.startswith("shift") or ": error" in line)
    if code != 0:
        stop(tally, "shift simulation", "time-out" if code is None else f"exit {code}")
    if not result.is_file():
        stop(tally, "shift simulation", "no scan_out.txt")
    lines = result.read_text().split()
    if len(lines) != cycles or any(len(line) != len(ins) for line in lines):
        stop(tally, "shift simulation", f"{len(lines)} of {cycles} output lines")

    # Compare each chain
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        length, inverted = chain
        column = len(ins) - 1 - index
        mismatch = None
        for cycle in range(length - 1, cycles):
            expected = str(pattern[cycle - length + 1][index] ^ inverted)
            seen = lines[cycle][column]
            if seen != expected:
                mismatch = f"cycle {cycle}: {seen}, expected {expected}"
                break
        tally.check(f"chain {index} shifts", mismatch is None,
                    mismatch or f"{cycles - length + 1} bits out after {length} cycles"
                    + (", inverted" if inverted else ""))
    return tally.close()


def spare_clock_damage(flat, modules, chained):
    """A spare flop and the clock net of a chained flop in the same module, as the
    netlist names it there."""
    for leaf, (name, cell) in enumerate(flat.leaves):
        if not FLOP.match(cell) or not name.rsplit("/", 1)[-1].startswith(SPARE):
            continue
        scope = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        for other, (other_name, other_cell) in enumerate(flat.leaves):
            if other_name in chained and other_name.startswith(scope) and "/" not in other_name[len(scope):]:
                local = other_name[len(scope):]
                for module in modules.values():
                    for instance in module.instances:
                        if instance.name.lstrip("\\") == local and instance.pins.get("CLK"):
                            return name, instance.pins["CLK"][0]
    raise NetlistError("no spare flop beside a chained flop")


def find_owner(netlists, path):
    """File and local instance name of a flattened instance path."""
    local = path.rsplit("/", 1)[-1]
    for netlist in netlists:
        text = Path(netlist).read_text()
        for name in ("\\" + local, local):
            if re.search(rf"\s{re.escape(name)}\s*\(", text):
                return netlist, name
    raise NetlistError(f"instance {path} not found")


if __name__ == "__main__":
    sys.exit(main())
