#!/usr/bin/env python3
"""Four-state check of the control outputs after reset."""

import argparse
import re
import shutil
import sys
from pathlib import Path

from checks import ROOT, Tally, design_files, run, simulation, stop

SPECIFICATION = ROOT / "doc" / "specification.rst"
BENCH = Path(__file__).resolve().parent / "xcheck_bench.sv"
MODELS = sorted((ROOT / "rtl" / "macros").glob("*.*v"))
ADC_WORDS = ROOT / "tests" / "cases" / "workload" / "adc.hex"
TRAFFIC_WORDS = 400
PHASES = ["power-up", "after-shift"]
SLICES = 8
RESET_PINS = {"dsp_rst_n": "dsp_reset_ns", "adc_rst_n": "adc_reset_ns", "cfg_rst_n": "cfg_reset_ns"}
CLOCKS = {"dsp_clk": "dsp_period", "adc_clk": "adc_period", "cfg_clk": "cfg_period", "scan_clk": "scan_period"}

# Damage for the self-test: the configuration response count loses its reset
DAMAGE = ("rtl/top/eq_config.sv", r"response_left <= '0;", "response_left <= response_left;")


def list_tables(text):
    """Rows of every list-table, as lists of cell texts."""
    tables = []
    for block in re.split(r"\n\.\. list-table::", text)[1:]:
        rows = []
        for row in re.split(r"\n\s*\* - ", "\n" + block)[1:]:
            cells = re.split(r"\n\s+- ", row)
            rows.append([" ".join(cell.split()) for cell in cells])
        tables.append(rows)
    return tables


def specification_figures():
    """Clock periods and minimum reset lengths of the specification, in ns, one set per grade.

    A period is written as "X ns", as a range "X to Y ns" (one grade at each end)
    or as "that of ``clock``". The minimum reset lengths are worked out at each
    grade from the periods of that grade."""
    tables = list_tables(SPECIFICATION.read_text())
    written = {}
    lengths = {}
    for rows in tables:
        header = [cell.lower() for cell in rows[0]] if rows else []
        if header[:2] == ["clock", "period"]:
            for row in rows[1:]:
                written[row[0].strip("`")] = row[1]
        if len(header) > 1 and header[1] == "minimum low time":
            for row in rows[1:]:
                lengths[row[0].strip("`")] = row[1]
    ranges = {}
    links = {}
    for clock, text in written.items():
        single = re.fullmatch(r"([\d.]+) ns", text)
        span = re.fullmatch(r"([\d.]+) to ([\d.]+) ns", text)
        link = re.fullmatch(r"that of ``(\w+)``", text)
        if single:
            ranges[clock] = [float(single.group(1))]
        elif span:
            ranges[clock] = [float(span.group(1)), float(span.group(2))]
        elif link:
            links[clock] = link.group(1)
        else:
            raise ValueError(f"cannot read the period of {clock}: {text!r}")
    for clock, other in links.items():
        if other not in ranges:
            raise ValueError(f"the period of {clock} refers to {other}, which has no period of its own")
    spans = [clock for clock, values in ranges.items() if len(values) > 1]
    if len(spans) > 1:
        raise ValueError("more than one clock has a range of periods: " + ", ".join(spans))
    grades = ranges[spans[0]] if spans else [None]
    figures = []
    for grade in grades:
        periods = {clock: (grade if clock in spans else values[0]) for clock, values in ranges.items()}
        periods.update({clock: periods[other] for clock, other in links.items()})
        minimum = {}
        for pin, text in lengths.items():
            terms = re.findall(r"(\d+) ``(\w+)`` cycles", text)
            if not terms or any(clock not in periods for _, clock in terms):
                raise ValueError(f"cannot read the minimum length of {pin}: {text!r}")
            minimum[pin] = round(max(int(count) * periods[clock] for count, clock in terms), 6)
        figures.append((periods, minimum))
    return figures


def damage_copy(files, work):
    """Copy the sources and damage one of them."""
    target, pattern, replacement = DAMAGE
    copies = []
    for path in files:
        copy = work / "damaged" / Path(path).relative_to(ROOT)
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)
        if Path(path) == ROOT / target:
            text, count = re.subn(pattern, replacement, copy.read_text())
            if count != 1:
                raise ValueError(f"{target}: {count} matches of {pattern!r}")
            copy.write_text(text)
        copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--design", default="mindoro_eq", help="design description of the RTL under designs/")
    parser.add_argument("--damage", action="store_true",
                        help="run on a copy of the RTL in which one control register has no reset")
    args = parser.parse_args()
    tally = Tally("xcheck")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the reset lengths and clocks, one set per grade
    try:
        grades = specification_figures()
    except (OSError, ValueError) as error:
        stop(tally, "specification read", str(error))
    for periods, minimum in grades:
        missing = [name for name in list(RESET_PINS) + list(CLOCKS) if name not in minimum and name not in periods]
        if missing:
            stop(tally, "specification read", "no figure for " + ", ".join(missing))
        tally.note(f"grade dsp_clk {periods['dsp_clk']:g} ns: "
                   + ", ".join(f"{pin} low for {minimum[pin]:g} ns" for pin in RESET_PINS))

    # Gather the sources
    try:
        files, _ = design_files(args.design)
    except (OSError, KeyError, ValueError) as error:
        stop(tally, "design description read", str(error))
    files = files + MODELS
    absent = [str(path) for path in files + [BENCH, ADC_WORDS] if not path.is_file()]
    if absent:
        stop(tally, "inputs", "missing " + ", ".join(absent))
    words = sum(1 for line in ADC_WORDS.read_text().splitlines() if line and not line.startswith("//"))
    if words < TRAFFIC_WORDS:
        stop(tally, "inputs", f"{ADC_WORDS} holds {words} words, fewer than {TRAFFIC_WORDS}")
    if args.damage:
        try:
            files = damage_copy(files, work)
        except (OSError, ValueError) as error:
            stop(tally, "damage", str(error))
        tally.note(f"damage: {DAMAGE[0]} with {DAMAGE[2]!r}")
    (work / "files.f").write_text("\n".join(str(path) for path in files + [BENCH]) + "\n")

    expected = ["symbol_valid", "symbol_data when valid", "cfg_in_ready", "cfg_out_valid", "cfg_out_last"]
    expected += [f"u_slice_{j}.{name}" for j in range(SLICES) for name in ("gradient_valid", "fourth_valid", "symbol_valid")]
    for periods, minimum in grades:
        grade = f"at {periods['dsp_clk']:g} ns"
        folder = work / f"dsp_{periods['dsp_clk']:g}ns"
        folder.mkdir(parents=True, exist_ok=True)

        # Simulate
        plusargs = [f"+{RESET_PINS[pin]}={minimum[pin]}" for pin in RESET_PINS]
        plusargs += [f"+{CLOCKS[clock]}={periods[clock]}" for clock in CLOCKS]
        plusargs += [f"+adc_file={ADC_WORDS}", f"+words={TRAFFIC_WORDS}"]
        command = simulation(args.simulator, "xcheck_bench", work / "files.f") + plusargs
        code = run(command, folder / "simulation.log", args.timeout, cwd=folder,
                   echo=lambda line: line.startswith("[") or ": error" in line)
        if code != 0:
            tally.check(f"simulation {grade}", False, "time-out" if code is None else f"exit {code}")
            continue
        log = (folder / "simulation.log").read_text()
        if "XCHECK done" not in log:
            tally.check(f"simulation {grade}", False, "the bench did not finish")
            continue

        # Judge each output
        for phase in PHASES:
            summary = re.search(rf"^XCHECK {phase} samples dsp (\d+) cfg (\d+) symbols (\d+) responses (\d+)", log, re.M)
            if not summary:
                tally.check(f"{phase} ran {grade}", False, "no summary line")
                continue
            dsp_samples, cfg_samples, symbols, responses = (int(value) for value in summary.groups())
            tally.check(f"{phase} ran {grade}", dsp_samples > 0 and cfg_samples > 0,
                        f"{dsp_samples} dsp_clk and {cfg_samples} cfg_clk samples after reset")
            tally.check(f"{phase} symbols came out {grade}", symbols > 0, f"{symbols} blocks with symbol_valid high")
            tally.check(f"{phase} read answered {grade}", responses > 0, f"{responses} responses")
            for name in expected:
                match = re.search(rf"^XCHECK {phase} {re.escape(name)} unknown (\d+) first ([\d.]+)", log, re.M)
                if not match:
                    tally.check(f"{phase} {name} known {grade}", False, "never sampled")
                    continue
                count = int(match.group(1))
                tally.check(f"{phase} {name} known {grade}", count == 0,
                            f"unknown in {count} samples from {match.group(2)} ns" if count else "")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
