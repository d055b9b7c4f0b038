#!/usr/bin/env python3
# =============================================================================
# cell_models.py
# Simulation models of the cells that a netlist uses
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

CELL_PATTERN = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL))\s+\S", re.M)
MACRO_PATTERN = re.compile(r"^\s*(fakeram[A-Za-z0-9_]*)\s+\S", re.M)
MODULE_PATTERN = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)

# Cells without signal pins
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_")


def read_args():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells of netlists")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("netlists", nargs="+")
    return parser.parse_args()


def used_cells(netlists):
    cells = set()
    macros = set()
    for netlist in netlists:
        text = Path(netlist).read_text()
        defined = set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
        cells.update(CELL_PATTERN.findall(text))
        macros.update(MACRO_PATTERN.findall(text))
        macros -= defined
    return sorted(cells), sorted(macros)


def kit_modules(kit_dir):
    modules = {}
    for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in MODULE_PATTERN.finditer(path.read_text()):
            modules[match.group(1)] = match
    return modules


# =============================================================================
# Kit model to plain Verilog
# =============================================================================

# The function is rebuilt from the ports, because the kit's delayed_* nets are
# driven only by $setuphold, which Verilator ignores. Each state table becomes
# a process with a nonblocking update. The kit's primitives update at once, and
# a flip-flop behind a deeper zero-delay clock tree would then take its
# neighbour's new value.
def translate(name, match):
    ports = match.group(2)
    body = match.group(3)
    head, _, function = body.partition("// Function")
    function, _, _ = function.partition("// Timing")

    declarations = [line.strip() for line in head.splitlines()
                    if re.match(r"\s*(input|output)\b", line)]
    statements = []
    state = 0
    for line in function.splitlines():
        line = re.sub(r"\bdelayed_(\w+)", r"\1", line.strip())
        if not line:
            continue
        primitive = re.match(r"(altos_\w+)\s*\((.*)\);", line)
        if not primitive:
            statements.append(line)
            continue
        kind = primitive.group(1)
        pins = [pin.strip() for pin in primitive.group(2).split(",")]
        if kind == "altos_dff_err":
            continue
        if kind == "altos_dff":
            output, _, clock, data, _ = pins
            statements.append(f"reg state_{state};")
            statements.append(f"always @(posedge {clock}) state_{state} <= {data};")
        elif kind == "altos_latch":
            output, _, enable, data = pins
            statements.append(f"reg state_{state};")
            statements.append(f"always @({enable} or {data}) if ({enable}) state_{state} <= {data};")
        else:
            sys.exit(f"cell_models: {name} uses {kind}, which has no translation")
        statements.append(f"assign {output} = state_{state};")
        state += 1

    lines = [f"module {name} ({ports});"]
    lines += ["  " + line for line in declarations + statements]
    lines.append("endmodule")
    return "\n".join(lines)


def renamed(text, source, target):
    return re.sub(rf"\bmodule\s+{source}\b", f"module {target}", text, count=1)


# =============================================================================
# Model file
# =============================================================================

def main():
    args = read_args()
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    root = Path(os.environ.get("HPE_ROOT", Path(__file__).resolve().parent.parent))
    kit_dir = flow_home / "platforms/asap7/verilog/stdcell"
    if not kit_dir.is_dir():
        sys.exit(f"cell_models: no kit models in {kit_dir}")

    cells, macros = used_cells(args.netlists)
    kit = kit_modules(kit_dir)
    project_cells = {path.stem: path.read_text() for path in (root / "model/cells").glob("*.v")}

    models = []
    missing = []
    for cell in cells:
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if PHYSICAL_ONLY.match(cell):
            models.append(f"module {cell};\nendmodule")
        elif base in project_cells:
            models.append(renamed(project_cells[base], base, cell))
        elif base in kit:
            models.append(renamed(translate(base, kit[base]), base, cell))
        else:
            missing.append(cell)

    for macro in macros:
        path = root / "model/macros" / f"{macro}.v"
        if path.is_file():
            models.append(path.read_text())
        else:
            missing.append(macro)

    if missing:
        sys.exit("cell_models: no model for " + ", ".join(missing))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        out.write("\n\n".join(models) + "\n")
    print(f"cell_models: {len(cells)} cells and {len(macros)} macros written to {args.out}")


if __name__ == "__main__":
    main()
