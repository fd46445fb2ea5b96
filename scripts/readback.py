#!/usr/bin/env python3
"""Read-back of a level's hand-off views."""

import argparse
import os
import shlex
import sys
from pathlib import Path

from checks import ROOT, Tally, run, stop

CORNERS = ["slow", "fast", "typical"]
TOP = "mindoro_eq"
SLICE = "eq_slice"
SRAMS = ["fakeregfile_64x64", "fakeram_256x128"]
SCRIPT = Path(__file__).resolve().parent / "readback.tcl"

# Each set of views: the mode of the constraints that each corner's netlist session reads,
# the clock ports of the top with their periods (ps) for the timing reports of a timing view
# in its host, and the modes of those reports with the ports held in each
VIEW_SETS = {
    "func": {"constraints": {"slow": "func", "fast": "shift"},
             "clocks": "dsp_clk 1000 adc_clk 1000 cfg_clk 4000 scan_clk 10000",
             "modes": "func {scan_en 0 scan_mode 0}"},
    "shift": {"constraints": {"slow": "capture"},
              "clocks": "scan_clk 10000",
              "modes": "shift {scan_mode 1 scan_en 1} capture {scan_mode 1 scan_en 0}"},
}


def view_files(level, folder, views):
    """The hand-off views of a set, by their names in the results, and the files they are read with."""
    support = {"lef": folder / f"{level}.lef", "netlist": folder / "views" / f"{level}.v"}
    for corner in CORNERS:
        support[f"spef_{corner}"] = folder / "views" / f"{level}_{corner}.spef"
    if views == "shift":
        files = {f"liberty_shift_{corner}": folder / f"{level}_shift_{corner}.lib" for corner in CORNERS}
        files["sdc_capture"] = folder / "views" / f"{level}_capture.sdc"
        return files, support
    files = {"gds": folder / "final.gds", **support}
    for corner in CORNERS:
        files[f"liberty_{corner}"] = folder / f"{level}_{corner}.lib"
    for mode in ("func", "shift"):
        files[f"sdc_{mode}"] = folder / "views" / f"{level}_{mode}.sdc"
    return files, {}


def read_gds(path, level, allowed_empty):
    """Top cell, size and cells of a stream, or an error text."""
    try:
        import klayout.db as db
    except ImportError as error:
        return False, f"no layout reader: {error}"
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return False, f"unreadable: {str(error).splitlines()[0]}"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return False, f"top cells {tops}, expected [{level!r}]"
    top = layout.cell(level)
    box = top.dbbox()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in allowed_empty]
    detail = (f"top cell {level}, {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}),"
              f" {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
    if box.empty() or box.width() <= 0:
        return False, detail + "; no shapes"
    if unexpected:
        return False, detail + f"; unexpected empty cells {', '.join(unexpected)}"
    return True, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=[SLICE, TOP])
    parser.add_argument("--views", required=True, help="the level's results folder")
    parser.add_argument("--slice-views", help="the slice's results folder, for the top's macros")
    parser.add_argument("--host-netlist", help="the top's netlist, in which the slice's views are linked")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--mode", choices=list(VIEW_SETS), default="func",
                        help="func reads the functional hand-off; shift the shift views and the capture constraints")
    parser.add_argument("--damage", action="store_true",
                        help="read a damaged copy of the slow timing view: cut off at half its length (func), "
                             "or the functional view under the shift view's library name (shift)")
    args = parser.parse_args()
    view_set = VIEW_SETS[args.mode]
    tally = Tally(f"readback {args.level}" + (f" {args.mode}" if args.mode != "func" else ""))
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    folder = Path(args.views).resolve()
    files, support = view_files(args.level, folder, args.mode)
    platform = Path(args.platform)
    prefix = "liberty_shift" if args.mode == "shift" else "liberty"
    libraries = {corner: f"{args.level}_shift_{corner}" if args.mode == "shift" else f"{args.level}_{corner}"
                 for corner in CORNERS}

    # Damage the slow view for the self-test
    # The functional view has no scan_clk arcs, which is the fault that the shift views mend.
    if args.damage:
        source = folder / f"{args.level}_slow.lib" if args.mode == "shift" else files[f"{prefix}_slow"]
        damaged = work / files[f"{prefix}_slow"].name
        if not source.is_file():
            stop(tally, "damage", f"missing {source}")
        if args.mode == "shift":
            text = source.read_text()
            damaged.write_text(text.replace(f"library ({args.level}_slow)", f"library ({libraries['slow']})", 1))
            tally.note(f"damage: {damaged} is {source} under the library name {libraries['slow']}")
        else:
            text = source.read_bytes()
            damaged.write_bytes(text[:len(text) // 2])
            tally.note(f"damage: {damaged} holds the first {len(text) // 2:,} of {len(text):,} bytes of {source}")
        files[f"{prefix}_slow"] = damaged

    # Find the views and the host
    missing = {}
    for view, path in {**support, **files}.items():
        if not path.is_file():
            missing[view] = f"missing {path}"
        elif path.stat().st_size == 0:
            missing[view] = f"empty {path}"
    sram_lefs = [str(platform / "lef" / f"{name}.lef") for name in SRAMS]
    sram_libs = [str(platform / "lib" / "NLDM" / f"{name}.lib") for name in SRAMS]
    host = None
    if args.level == SLICE:
        host = Path(args.host_netlist).resolve() if args.host_netlist else None
        if host is None or not host.is_file() or host.stat().st_size == 0:
            for corner in CORNERS:
                missing.setdefault(f"{prefix}_{corner}", f"no host netlist {args.host_netlist}")
    else:
        slice_folder = Path(args.slice_views or "").resolve()
        for name in [f"{SLICE}.lef"] + [f"{SLICE}_{corner}.lib" for corner in CORNERS]:
            if not (slice_folder / name).is_file():
                for view in files:
                    if view.startswith(("netlist", "spef", "sdc")):
                        missing.setdefault(view, f"missing slice view {slice_folder / name}")

    # Read the stream
    if "gds" in files and "gds" not in missing:
        tally.note(f"reading {files['gds']}")
        ok, detail = read_gds(files["gds"], args.level, SRAMS if args.level == TOP else [])
        tally.check(f"{args.level} gds", ok, detail)

    # Time each corner in a session of its own
    # A view session reads the LEF and one Liberty view into the host and times it in each
    # mode of the set; a netlist session links the level's own netlist with that corner's
    # parasitics and one mode's constraints. Files that another set judges are read, and
    # must be there, but give no line here.
    paths = {**support, **files}
    results = {}
    base = {"PLATFORM_DIR": str(platform), "READBACK_LEVEL": args.level, "READBACK_CLOCKS": view_set["clocks"],
            "READBACK_MODES": view_set["modes"]}
    for corner in CORNERS:
        sessions = []
        liberty = f"{prefix}_{corner}"
        view_keys = [key for key in ("lef", liberty) if key in files and (key != "lef" or corner == "slow")]
        if not any(key in missing for key in ["lef", liberty]):
            environment = {"READBACK_TASK": "view", "READBACK_LEF": str(paths["lef"]),
                           "READBACK_LIB": str(paths[liberty]), "READBACK_VIEW": liberty,
                           "READBACK_LIBRARY": libraries[corner],
                           "READBACK_WRAPPER": str(work / "wrapper.v"),
                           "READBACK_REPORT": str(work / f"{liberty}.timing.txt")}
            if args.level == SLICE:
                environment.update(READBACK_MACRO_LEFS=" ".join(sram_lefs), READBACK_MACRO_LIBS=" ".join(sram_libs),
                                   READBACK_HOST_NETLIST=str(host), READBACK_HOST=TOP)
            else:
                environment.update(READBACK_MACRO_LEFS="", READBACK_MACRO_LIBS="", READBACK_HOST_NETLIST="",
                                   READBACK_HOST="")
            sessions.append(("view", view_keys, environment))
        mode = view_set["constraints"].get(corner, "")
        if f"sdc_{mode}" in missing:
            mode = ""
        read = [f"spef_{corner}", "netlist"] + ([f"sdc_{mode}"] if mode else [])
        netlist_keys = [key for key in read if key in files and (key != "netlist" or corner == "slow")]
        if netlist_keys and not any(key in missing for key in read):
            environment = {"READBACK_TASK": "netlist", "READBACK_NETLIST": str(paths["netlist"]),
                           "READBACK_SPEF": str(paths[f"spef_{corner}"]), "READBACK_MODE": mode,
                           "READBACK_SDC": str(paths[f"sdc_{mode}"]) if mode else "",
                           "READBACK_REPORT": str(work / f"sdc_{mode}.timing.txt")}
            if args.level == SLICE:
                environment.update(READBACK_MACRO_LEFS="", READBACK_MACRO_LIBS="")
            else:
                environment.update(READBACK_MACRO_LEFS=" ".join(sram_lefs + [str(slice_folder / f"{SLICE}.lef")]),
                                   READBACK_MACRO_LIBS=" ".join(sram_libs + [str(slice_folder / f"{SLICE}_{corner}.lib")]))
            sessions.append(("netlist", netlist_keys, environment))
        for task, keys, environment in sessions:
            output = work / f"{task}_{corner}.txt"
            if output.exists():
                output.unlink()
            os.environ.update(base, **environment, READBACK_CORNER=corner, READBACK_OUTPUT=str(output))
            code = run(shlex.split(args.pnr) + [str(SCRIPT)], work / f"{task}_{corner}.log", args.timeout, cwd=ROOT,
                       echo=lambda line: line.startswith(("readback:", "Error")))
            found = {}
            if output.is_file():
                for line in output.read_text().splitlines():
                    words = line.split(maxsplit=3)
                    if len(words) < 3 or words[0] != "RESULT" or words[2] not in ("PASS", "FAIL"):
                        found.setdefault("unparsed", f"cannot read {line[:80]!r}")
                        continue
                    found[words[1]] = (words[2] == "PASS", words[3] if len(words) > 3 else "")
            for key in keys:
                if key in found:
                    results[key] = found[key]
                else:
                    reason = "time-out" if code is None else f"exit {code}"
                    results[key] = (False, f"no result from the {task} session ({reason}, log {work / f'{task}_{corner}.log'})")
            for key in set(found) - set(keys) - {"unparsed"}:
                if not found[key][0]:
                    tally.check(f"{args.level} {key} as read for {task} {corner}", False, found[key][1])
            if "unparsed" in found:
                tally.check(f"{args.level} {task} {corner} output", False, found["unparsed"])

    # One line a view
    for view in files:
        if view == "gds":
            if "gds" in missing:
                tally.check(f"{args.level} gds", False, missing["gds"])
            continue
        if view in missing:
            tally.check(f"{args.level} {view}", False, missing[view])
        else:
            ok, detail = results.get(view, (False, "not read, since a file that its session needs is missing"))
            tally.check(f"{args.level} {view}", ok, f"{detail} ({files[view].name})")
    for name, path in support.items():
        if name in missing:
            tally.check(f"{args.level} {name}, read with the views", False, missing[name])
    return tally.close()

if __name__ == "__main__":
    sys.exit(main())
