#!/usr/bin/env python3
"""Cell models for netlist simulation"""

import argparse
import os
import re
import subprocess

CLOCK_GATE = re.compile(r"^ICG")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def liberty_models(folder, libraries):
    """Functional models of every Liberty cell, made once per folder"""
    models = os.path.join(folder, "cells.v")
    if os.path.exists(models):
        return models
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "cells.ys")
    with open(script, "w") as handle:
        for library in libraries:
            if not os.path.exists(library):
                raise SystemExit(f"cell models: missing Liberty {library}")
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"write_verilog -noattr {models}.new\n")
    print(f"cell models: reading {len(libraries)} Liberty files")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise SystemExit(f"cell models: reading Liberty failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    os.replace(models + ".new", models)
    return models


def defined_modules(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def instantiated_masters(path):
    """Masters of a netlist's instances, each with whether it has pins"""
    masters = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(\s*(\.)?", text, re.M):
        if not KIT_CELL.search(match.group(1)):
            continue
        masters[match.group(1)] = masters.get(match.group(1), False) or bool(match.group(3))
    return masters


def extra_models(folder, netlists, defined):
    """Clock gates, which Liberty gives no function, and cells with no pins"""
    path = os.path.join(folder, "extra_cells.sv")
    for netlist in netlists:
        defined = defined | defined_modules(netlist)
    masters = {}
    for netlist in netlists:
        for master, has_pins in instantiated_masters(netlist).items():
            if master not in defined:
                masters[master] = masters.get(master, False) or has_pins
    lines = []
    for master, has_pins in sorted(masters.items()):
        if CLOCK_GATE.match(master):
            lines += [f"module {master} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);",
                      "  logic enable;",
                      "  always_latch if (!CLK) enable = ENA | SE;",
                      "  assign GCLK = CLK & enable;",
                      "endmodule", ""]
        elif not has_pins:
            lines += [f"module {master};", "endmodule", ""]
        else:
            raise SystemExit(f"cell models: no model of {master}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell models: own models of {', '.join(sorted(masters)) or 'no cell'}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    cells = liberty_models(arguments.out, arguments.liberty)
    defined = defined_modules(cells)
    for path in arguments.models:
        defined |= defined_modules(path)
    extra_models(arguments.out, arguments.netlist, defined)


if __name__ == "__main__":
    main()
