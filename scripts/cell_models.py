"""The kit's cell models for netlist simulation."""

import re
from pathlib import Path

from netlist import NetlistError, read_cell_ports

MODEL_FOLDER = "verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
VARIANT = re.compile(r"_ASAP7_75t_(L|SL|SRAM)$")


def model_paths(platform):
    return [Path(platform) / MODEL_FOLDER / name for name in MODEL_FILES]


def cell_ports(platform, macro_models, modules):
    """Port directions of every cell that the netlists use.

    The kit has models of its RVT cells only, and the other thresholds have the same ports."""
    ports = read_cell_ports(model_paths(platform) + list(macro_models))
    for module in modules.values():
        for instance in module.instances:
            cell = instance.cell
            if cell in ports or cell in modules:
                continue
            base = VARIANT.sub("_ASAP7_75t_R", cell)
            if base in ports:
                ports[cell] = ports[base]
    return ports


def write_variants(path, modules, ports, generator):
    """Modules for the LVT and SLVT cells, each standing on its RVT model."""
    used = {instance.cell for module in modules.values() for instance in module.instances}
    lines = [f"// Threshold variants of the kit's RVT cell models, written by {generator}", ""]
    for cell in sorted(used):
        if not VARIANT.search(cell) or cell in modules:
            continue
        base = VARIANT.sub("_ASAP7_75t_R", cell)
        if base not in ports:
            raise NetlistError(f"no model of {base} for {cell}")
        names = list(ports[base])
        lines.append(f"module {cell} ({', '.join(names)});")
        for name in names:
            lines.append(f"  {ports[base][name]} {name};")
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
