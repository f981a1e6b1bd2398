#!/usr/bin/env python3
"""Placed cells by kind"""

import argparse
import re
import sys

STANDARD = r"(?!FILLER|DECAP|TAPCELL|fakeram_|spc_bank$)"
REGISTER = r"^(SDF|DFF)"
BUFFER = r"^BUF"

# Kinds of instance, by name and master
# Each name pattern is the one that a flow step or a layout command gives its cells. A cell must match exactly
# one kind, so a new step that names its cells otherwise shows up as unclassified.
KINDS = [
    ("port buffers", r"^(input\d+|output\d+|port_buffer\d+)$", BUFFER),
    ("scan port buffers", r"^scan_(in|out)_buffer_\d+$", BUFFER),
    ("clock tree buffers", r"^clkbuf_", r"^(BUF|INV|CKINV)"),
    ("bank clock delay buffers", r"^bank_clock_delay_\d+$", BUFFER),
    ("aclk delay cells", r"^aclk_delay\d*$", r"^(BUF|HB)"),
    ("SRAM clock buffers", r"^sram_clock_(tap|pin)_\d+$", BUFFER),
    ("hold buffers", r"^hold\d+$", BUFFER),
    ("setup repair buffers", r"^(rebuffer|split)\d+$", r"^(BUF|INV|CKINV)"),
    ("logic rebuilt by setup repair", r"^remap\d+$", "^" + STANDARD),
    ("slew and load repair buffers", r"^(load_slew|wire)\d+$", BUFFER),
    ("synthesized logic", r"^_\d+_$", "^" + STANDARD + r"(?!SDF|DFF|ICG|TIE)"),
    ("synthesized registers", r"\$_[A-Z0-9]*DFF", REGISTER),
    ("clock gates", r"(^|\.)u_icg$", r"^ICG"),
    ("tie cells", r"^_\d+_(_\d+)?$", r"^TIE"),
    ("tap cells", r"^TAP_TAPCELL_ROW_", r"^TAPCELL"),
    ("row end cells", r"^PHY_EDGE_ROW_", r"^TAPCELL"),
    ("fill", r".", r"^(FILLER|DECAP)"),
    ("SRAM macros", r".", r"^fakeram_"),
    ("bank partitions", r".", r"^spc_bank$"),
]
ADDED = ["port buffers", "scan port buffers", "clock tree buffers", "bank clock delay buffers", "aclk delay cells",
         "SRAM clock buffers", "hold buffers", "setup repair buffers", "logic rebuilt by setup repair",
         "slew and load repair buffers"]
SYNTHESIZED = ["synthesized logic", "synthesized registers", "clock gates", "tie cells"]
TAPS = ["tap cells", "row end cells"]
MACROS = ["SRAM macros", "bank partitions"]


# Instances of the COMPONENTS section
def read_components(path):
    declared = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields and fields[0] == "-":
                components.append((fields[1].replace("\\", ""), fields[2]))
    if declared is None:
        sys.exit(f"cell_breakdown: {path} has no COMPONENTS section")
    if declared != len(components):
        sys.exit(f"cell_breakdown: {path} declares {declared} components and lists {len(components)}")
    return components


# Sizes of masters in um
def read_lef_sizes(files):
    sizes = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def classify(components):
    kinds = [(kind, re.compile(name), re.compile(master)) for kind, name, master in KINDS]
    counts = {kind: {} for kind, _, _ in KINDS}
    unclassified = []
    for name, master in components:
        found = [kind for kind, name_pattern, master_pattern in kinds
                 if name_pattern.search(name) and master_pattern.search(master)]
        if len(found) != 1:
            unclassified.append((name, master, found))
            continue
        counts[found[0]][master] = counts[found[0]].get(master, 0) + 1
    return counts, unclassified


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF files, for the area column")
    args = parser.parse_args()

    # Read the layout
    print(f"cell_breakdown: reading {args.def_file}", flush=True)
    components = read_components(args.def_file)
    print(f"cell_breakdown: {len(components)} instances", flush=True)
    sizes = read_lef_sizes(args.lef) if args.lef else None

    # Sort every instance into its kind
    counts, unclassified = classify(components)
    if unclassified:
        for name, master, found in unclassified[:20]:
            print(f"cell_breakdown: unclassified {name} ({master}), kinds matched: {', '.join(found) or 'none'}")
        sys.exit(f"cell_breakdown: FAIL, {len(unclassified)} instances fall in no kind or in more than one")

    # Check that every master has a size
    if sizes is not None:
        missing = sorted({master for kind in counts for master in counts[kind] if master not in sizes})
        if missing:
            sys.exit(f"cell_breakdown: FAIL, no LEF size for {', '.join(missing)}")

    def total(kinds):
        return sum(sum(counts[kind].values()) for kind in kinds)

    def area(kinds):
        return sum(number * sizes[master] for kind in kinds for master, number in counts[kind].items())

    # Print the table
    rows = [(kind, [kind]) for kind in ADDED + SYNTHESIZED]
    rows.append(("standard cells without taps and fill", ADDED + SYNTHESIZED))
    rows += [(kind, [kind]) for kind in TAPS]
    rows.append(("standard cells with taps, without fill", ADDED + SYNTHESIZED + TAPS))
    rows += [(kind, [kind]) for kind in ["fill"] + MACROS]
    rows.append(("all instances", [kind for kind, _, _ in KINDS]))
    width = max(len(label) for label, _ in rows)
    header = f"{'kind':<{width}}  {'cells':>9}"
    if sizes is not None:
        header += f"  {'area um2':>11}"
    print(header)
    for label, kinds in rows:
        line = f"{label:<{width}}  {total(kinds):>9,}"
        if sizes is not None:
            line += f"  {area(kinds):>11,.1f}"
        print(line)
    print("cell_breakdown: PASS, every instance falls in exactly one kind")


if __name__ == "__main__":
    main()
