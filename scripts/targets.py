#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure"""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_BUFFER_NAME = re.compile(r"^hold\d+$")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SLVT_LIMIT_PCT = 32.0
HOLD_AREA_LIMIT_PCT = 8.0
UTILIZATION_PCT = 50.0
UTILIZATION_TOLERANCE_PCT = 3.0
CHANNEL_LIMIT_UM = 12.0
IR_LIMIT_PCT = 3.0
BAND_SHARE = 1.0 / 3.0
NET_SLEW_PS = 80.0
NET_HOLD_PS = 10.0
NET_CORNERS = ("SS", "FF")
BANKS = 8


# Library views
def read_lefs(paths):
    """Cell sizes, layer widths and spacings, and the layers of each via"""
    sizes, widths, spacings, vias = {}, {}, {}, {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"targets: missing LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH ([0-9.]+)", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
            spacings[match.group(1)] = layer_spacings(match.group(2))
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"LAYER (M\d+)", match.group(0)))
    return sizes, widths, spacings, vias


def layer_spacings(text):
    """(width, spacing) rows of a layer, widest last, from its spacing table or its one spacing"""
    table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+[0-9.]+\s+(.*?);", text, re.M | re.S)
    if table:
        return [(float(width), float(spacing)) for width, spacing in
                re.findall(r"WIDTH\s+([0-9.]+)\s+([0-9.]+)", table.group(1))]
    spacing = re.search(r"^\s*SPACING ([0-9.]+) ;", text, re.M)
    return [(0.0, float(spacing.group(1)))] if spacing else []


# Layout
class Layout:
    """The parts of a DEF that the targets read, taken line by line"""

    def __init__(self, path, layer=None):
        if not os.path.exists(path):
            raise SystemExit(f"targets: missing layout {path}")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.tracks = []
        self.vias = {}
        self.shapes = []
        self.via_points = []
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if not section:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif stripped.startswith("ROW "):
                        self.read_row(stripped)
                    elif stripped.startswith("TRACKS "):
                        self.read_tracks(stripped)
                    elif re.match(r"^(COMPONENTS|BLOCKAGES|VIAS|SPECIALNETS|NETS) \d+ ;", stripped):
                        section = stripped.split()[0]
                    continue
                if stripped.startswith(f"END {section}"):
                    section = None
                    continue
                if section in ("NETS", "SPECIALNETS") and layer is None:
                    continue
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                self.read_statement(section, statement.strip(), layer)
                statement = ""
        if self.units is None or self.die is None:
            raise SystemExit(f"targets: {path} has no units or die area")

    def read_row(self, text):
        fields = text.split()
        x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def read_tracks(self, text):
        fields = text.split()
        self.tracks.append((fields[1], int(fields[2]) / self.units, int(fields[4]), int(fields[6]) / self.units,
                            fields[8]))

    def read_statement(self, section, text, layer):
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, orient)
            elif text.startswith("- "):
                self.components[text.split()[1]] = (text.split()[2], None, None, None)
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER (\S+)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                box = [int(value) / self.units for value in match.groups()[2:]]
                self.blockages.append((match.group(1), "EXCEPTPGNET" in match.group(2), box))
        elif section == "VIAS":
            name = text.split()[1]
            self.vias[name] = set(re.findall(r"\b(M\d+)\b", text))
        else:
            self.read_wiring(text, layer, section == "SPECIALNETS")

    def read_wiring(self, text, layer, special):
        """Wires that run on one layer, as (y low, y high, width, special), and the points of every via"""
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            wire_layer = tokens[0]
            width = None
            if special and len(tokens) > 1 and re.match(r"^\d+$", tokens[1]):
                width = int(tokens[1]) / self.units
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if values[0] == "*" else int(values[0]) / self.units
                    y = previous[1] if values[1] == "*" else int(values[1]) / self.units
                    points.append((x, y))
                    index = close + 1
                    continue
                if token in ("RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "+", ";"):
                    if token == "RECT":
                        close = tokens.index(")", index)
                        index = close + 1
                        continue
                    index += 1 if token in ("+", ";") else 2
                    continue
                if points and re.match(r"^[A-Za-z_]", token):
                    self.via_points.append((token, points[-1][1], special))
                index += 1
            if wire_layer != layer:
                continue
            for start, end in zip(points, points[1:]):
                low, high = sorted((start[1], end[1]))
                self.shapes.append((low, high, width, special))

    def area(self, sizes, keep):
        total = 0.0
        for master, *_ in self.components.values():
            if keep(master):
                if master not in sizes:
                    raise SystemExit(f"targets: no LEF size for {master} in {self.path}")
                total += sizes[master]
        return total


# Targets, each returning (key, figure text, passed)
def logic_cells(layout):
    return [master for master, *_ in layout.components.values() if not PHYSICAL_ONLY.match(master)
            and re.search(r"_ASAP7_75t_", master)]


def slvt_share(bank, top):
    bank_cells = logic_cells(bank)
    top_cells = logic_cells(top)
    bank_slvt = len([master for master in bank_cells if SLVT.search(master)])
    top_slvt = len([master for master in top_cells if SLVT.search(master)])
    whole = 100.0 * (BANKS * bank_slvt + top_slvt) / (BANKS * len(bank_cells) + len(top_cells))
    worst = max(100.0 * bank_slvt / len(bank_cells), 100.0 * top_slvt / len(top_cells), whole)
    text = (f"{whole:.1f} % of all cells SLVT (bank {bank_slvt} of {len(bank_cells)}, top {top_slvt} of "
            f"{len(top_cells)}), limit {SLVT_LIMIT_PCT:.0f} %")
    return "slvt_share", text, worst <= SLVT_LIMIT_PCT


def hold_buffer_area(bank, top, sizes):
    figures = []
    for layout in (bank, top):
        cells = 0.0
        hold = 0.0
        count = 0
        for name, (master, *_) in layout.components.items():
            if PHYSICAL_ONLY.match(master) or not re.search(r"_ASAP7_75t_", master):
                continue
            cells += sizes[master]
            if HOLD_BUFFER_NAME.match(name) or master.startswith("HB"):
                hold += sizes[master]
                count += 1
        figures.append((hold, cells, count))
    whole = 100.0 * (BANKS * figures[0][0] + figures[1][0]) / (BANKS * figures[0][1] + figures[1][1])
    worst = max(100.0 * hold / cells for hold, cells, _ in figures)
    text = (f"{whole:.2f} % of the cell area in hold buffers (bank {100 * figures[0][0] / figures[0][1]:.2f} % in "
            f"{figures[0][2]}, top {100 * figures[1][0] / figures[1][1]:.2f} % in {figures[1][2]}), "
            f"limit {HOLD_AREA_LIMIT_PCT:.0f} %")
    return "hold_buffer_area", text, max(worst, whole) < HOLD_AREA_LIMIT_PCT


def partition_utilization(bank, sizes):
    if not bank.rows:
        raise SystemExit(f"targets: {bank.path} has no rows")
    low_x = min(row[0] for row in bank.rows)
    high_x = max(row[2] for row in bank.rows)
    low_y = min(row[1] for row in bank.rows)
    height = sorted({row[1] for row in bank.rows})
    high_y = height[-1] + (height[-1] - height[-2])
    core = (high_x - low_x) * (high_y - low_y)
    used = bank.area(sizes, lambda master: not master.startswith(("FILLER", "DECAP")))
    share = 100.0 * used / core
    text = f"{share:.1f} % of a {core:.0f} um2 core, target {UTILIZATION_PCT:.0f} % within {UTILIZATION_TOLERANCE_PCT:.0f} points"
    return "partition_utilization", text, abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT


def partition_channels(top, sizes_by_side, block):
    boxes = []
    for name, (master, x, _, orient) in top.components.items():
        if master != block:
            continue
        if x is None:
            raise SystemExit(f"targets: {name} is not placed in {top.path}")
        width, height = sizes_by_side[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, x + width, name))
    if len(boxes) != BANKS:
        raise SystemExit(f"targets: {len(boxes)} instances of {block} in {top.path}, not {BANKS}")
    boxes.sort()
    channels = [(right[0] - left[1], left[2], right[2]) for left, right in zip(boxes, boxes[1:])]
    widest = max(channels)
    text = (f"channels of {min(channels)[0]:.2f} to {widest[0]:.2f} um (widest between {widest[1]} and {widest[2]}), "
            f"limit {CHANNEL_LIMIT_UM:.0f} um")
    return "partition_channel", text, widest[0] <= CHANNEL_LIMIT_UM and min(channels)[0] >= 0


def ir_drop_sum(reports):
    per_rail = {}
    left_out = []
    for level, path in reports.items():
        if not path:
            raise SystemExit(f"targets: no sign-off report of the {level} is given")
        if not os.path.exists(path):
            raise SystemExit(f"targets: missing sign-off report {path}")
        with open(path) as handle:
            report = json.load(handle)
        check = report.get("checks", {}).get("ir")
        if not check or not check.get("items"):
            raise SystemExit(f"targets: {path} has no ir check with items")

        # Take the static drop of each rail, and only list the other items (such as a note on the pending list)
        for item in check["items"]:
            name = item.get("name", "")
            if not name.startswith("drop/"):
                left_out.append(f"{level} {name}")
                continue
            found = re.match(r"^\s*(-?[0-9.]+) ?%", item.get("text", ""))
            if not found:
                raise SystemExit(f"targets: {path}: unparsed drop item {item}")
            per_rail.setdefault(name.removeprefix("drop/"), {})[level] = float(found.group(1))
        if not any(level in levels for levels in per_rail.values()):
            raise SystemExit(f"targets: {path} has no drop/RAIL item in its ir check")
    parts = []
    passed = True
    for rail, levels in sorted(per_rail.items()):
        if set(levels) != set(reports):
            raise SystemExit(f"targets: rail {rail} is reported by {sorted(levels)} only")
        total = sum(levels.values())
        passed = passed and total <= IR_LIMIT_PCT
        parts.append(f"{rail} {total:.2f} % (" + ", ".join(f"{level} {value:.2f}" for level, value in sorted(levels.items())) + ")")
    text = "; ".join(parts) + f", limit {IR_LIMIT_PCT:.0f} % per rail"
    if left_out:
        text += f"; not drops: {', '.join(left_out)}"
    return "ir_drop_sum", text, passed


def band_settings(path):
    """Layer and share of the reserved band and the row height, from the partition's flow settings"""
    if not os.path.exists(path):
        raise SystemExit(f"targets: missing settings {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^set (band_layer|band_share|row_height) (\S+)$", line.strip())
            if found:
                values[found.group(1)] = found.group(2)
    missing = {"band_layer", "band_share", "row_height"} - set(values)
    if missing:
        raise SystemExit(f"targets: {path} sets no {', '.join(sorted(missing))}")
    return values["band_layer"], float(values["band_share"]), float(values["row_height"])


def free_tracks(positions, shapes, width, spacings):
    """Tracks of evenly spaced positions on which a wire of the layer's width keeps its spacing to every shape"""
    if not positions:
        return 0
    step = positions[1] - positions[0] if len(positions) > 1 else 1.0
    blocked = set()
    for low, high, shape_width in shapes:
        wider = max(shape_width, width)
        spacing = [value for least, value in spacings if least <= wider + 1e-9][-1]
        reach = shape_width / 2 + spacing + width / 2 - 1e-6
        first = max(0, int((low - reach - positions[0]) / step))
        last = min(len(positions) - 1, int((high + reach - positions[0]) / step) + 1)
        for index in range(first, last + 1):
            if low - reach < positions[index] < high + reach:
                blocked.add(index)
    return len(positions) - len(blocked)


def band_tracks(bank, top, settings, widths, spacings, lef_vias, block, height, report):
    layer, share, row_height = settings
    if layer not in widths or not spacings.get(layer):
        raise SystemExit(f"targets: the LEFs give no width or spacing of {layer}")
    width = widths[layer]

    # Find the band that the layout reserves and the one that the settings ask for
    band = [box for name, except_pg, box in bank.blockages if name == layer and except_pg
            and box[1] <= bank.die[1] + 1e-3]
    if not band:
        raise SystemExit(f"targets: {bank.path} has no {layer} blockage along the south edge")
    band_top = max(box[3] for box in band)
    die_height = bank.die[3] - bank.die[1]
    planned = math.ceil(share * die_height / (2 * row_height) - 1e-9) * 2 * row_height
    tracks = [entry for entry in bank.tracks if entry[0] == "Y" and entry[4] == layer]
    if not tracks:
        raise SystemExit(f"targets: {bank.path} has no {layer} tracks across the partition")
    _, start, count, step, _ = tracks[0]
    needed = count * BAND_SHARE

    # Collect the partition's wires and vias on the layer
    via_layers = dict(lef_vias)
    via_layers.update(bank.vias)
    shapes = [(low, high, shape_width or width, special) for low, high, shape_width, special in bank.shapes]
    shapes += [(y, y, width, special) for name, y, special in bank.via_points if layer in via_layers.get(name, set())]
    shapes = [shape for shape in shapes if shape[0] < band_top + 1.0]
    signal = len([shape for shape in shapes if not shape[3] and shape[0] < band_top])
    outlines = [shape[:3] for shape in shapes]

    # Count free tracks on the partition's own grid
    positions = [start + index * step for index in range(count) if start + index * step < band_top]
    free = free_tracks(positions, outlines, width, spacings[layer])

    # Count them again on the top's grid, under the top's blockage over each partition
    top_tracks = [entry for entry in top.tracks if entry[0] == "Y" and entry[4] == layer]
    if not top_tracks:
        raise SystemExit(f"targets: {top.path} has no {layer} tracks")
    _, top_start, top_count, top_step, _ = top_tracks[0]
    at_top = {}
    for name, (master, x, y, orient) in sorted(top.components.items()):
        if master != block:
            continue
        if orient not in ("N", "FN"):
            raise SystemExit(f"targets: {name} stands in orientation {orient}, which the band count does not read")
        covering = [box[1] for blockage, _, box in top.blockages if blockage == layer and box[0] <= x + 1e-3
                    and box[2] >= x + bank.die[2] - 1e-3 and y < box[1] < y + height]
        window = min([y + band_top] + covering)
        first = max(0, math.ceil((y - top_start) / top_step - 1e-9))
        grid = [top_start + index * top_step for index in range(first, top_count)
                if top_start + index * top_step < window]
        placed = [(y + low, y + high, shape_width) for low, high, shape_width in outlines]
        at_top[name] = (free_tracks(grid, placed, width, spacings[layer]), window - y)
    if len(at_top) != BANKS:
        raise SystemExit(f"targets: {len(at_top)} instances of {block} in {top.path}, not {BANKS}")
    least = min(at_top, key=lambda name: at_top[name][0])

    # Tie the layout to the partition's sign-off run
    judged = "not compared with a sign-off run"
    if report:
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        digest = [value for key, value in inputs.items() if os.path.normpath(key) == os.path.normpath(bank.path)]
        if not digest:
            raise SystemExit(f"targets: {report} did not judge {bank.path}")
        with open(bank.path, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != digest[0]:
                raise SystemExit(f"targets: {bank.path} has changed since {report} judged it")
        judged = f"the layout that {report} judged"

    text = (f"{free} free {layer} tracks in the {band_top:.2f} um band (settings {planned:.2f} um), "
            f"{at_top[least][0]} on the top's grid under its blockage at {at_top[least][1]:.2f} um ({least}), "
            f"against a third of {count} ({needed:.0f}); {signal} signal wires or vias in the band; {judged}")
    passed = free >= needed and at_top[least][0] >= needed and abs(band_top - planned) < 1e-3 and not signal
    return "m6_band_tracks", text, passed


def sram_port_nets(levels, session, out):
    """SRAM input and port nets over 80 ps of transition or under 10 ps of hold slack, at any corner"""
    worst = {}
    for level, setup in levels.items():
        for corner in NET_CORNERS:
            table = os.path.join(out, f"nets_{level}_{corner}.tsv")
            log = os.path.join(out, f"nets_{level}_{corner}.log")
            environment = dict(os.environ, NETS_CORNER=corner, NETS_OUT=table,
                               NETS_SPEF=os.path.join(setup["spef"], f"{corner}.spef") if setup["spef"] else "",
                               NETS_LIBS=setup["libs"].get(corner, ""),
                               **{name: value for name, value in setup.items() if name.startswith("NETS_")})
            if os.path.exists(table):
                os.remove(table)
            began = time.time()
            status = subprocess.run(session.split() + [log, "scripts/sram_port_nets.tcl"], env=environment,
                                    stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
            if status != 0 or not os.path.exists(table):
                raise SystemExit(f"targets: the net session of {level} at {corner} failed (exit {status}), see {log}")
            with open(table) as handle:
                for line in handle:
                    kind, net, slew, hold = line.rstrip("\n").split("\t")
                    key = (level, kind, net)
                    old = worst.get(key, (0.0, 1e30))
                    worst[key] = (max(old[0], float(slew)), min(old[1], float(hold)))
            print(f"targets: {level} nets at {corner} timed in {time.time() - began:.0f} s")
    failing = {key: value for key, value in worst.items() if value[0] > NET_SLEW_PS or value[1] < NET_HOLD_PS}
    with open(os.path.join(out, "nets_failing.tsv"), "w") as handle:
        for (level, kind, net), (slew, hold) in sorted(failing.items()):
            handle.write(f"{level}\t{kind}\t{net}\t{slew:.1f}\t{hold:.1f}\n")
    parts = []
    for level in levels:
        for kind in ("sram", "port"):
            nets = [key for key in worst if key[0] == level and key[1] == kind]
            bad = [key for key in failing if key[0] == level and key[1] == kind]
            slew = len([key for key in bad if failing[key][0] > NET_SLEW_PS])
            hold = len([key for key in bad if failing[key][1] < NET_HOLD_PS])
            if nets:
                parts.append(f"{level} {kind} {len(bad)} of {len(nets)} ({slew} over {NET_SLEW_PS:.0f} ps, "
                             f"{hold} under {NET_HOLD_PS:.0f} ps hold)")
    text = f"{len(failing)} nets: " + "; ".join(parts)
    return "sram_port_nets", text, not failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--bank-flow-def", help="the flow's own layout of the partition, with the band's blockage "
                        "(default: --bank-def)")
    parser.add_argument("--bank-settings", default="flow/bank/settings.tcl", help="the partition's flow settings")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-lef", required=True, help="the partition's abstract")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--bank-report", help="the partition's sign-off report.json")
    parser.add_argument("--top-report", help="the top's sign-off report.json")
    parser.add_argument("--bank-spef", help="the partition's parasitics folder (CORNER.spef)")
    parser.add_argument("--top-spef", help="the top's parasitics folder (CORNER.spef)")
    parser.add_argument("--bank-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--bank-lib", action="append", default=[], help="CORNER=FILE, the partition's timing views")
    parser.add_argument("--session", required=True, help="command that runs a Tcl script, followed by LOG SCRIPT")
    parser.add_argument("--estimate", action="store_true", help="placed layouts, estimated parasitics, ideal clocks")
    parser.add_argument("--only", help="keys to run, with commas between them")
    parser.add_argument("--case", help="a bad input, which must fail the key that it names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    only = set(arguments.only.split(",")) if arguments.only else None
    if arguments.case:
        only = {apply_case(arguments, arguments.case)}

    # Read the views and both layouts
    sizes, widths, spacings, lef_vias = read_lefs(arguments.lef + [arguments.bank_lef])
    with open(arguments.bank_lef) as handle:
        outline = re.search(r"^MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", handle.read(), re.M | re.S)
    block = outline.group(1)
    flow_def = arguments.bank_flow_def or arguments.bank_def
    band_needed = not only or "m6_band_tracks" in only
    print(f"targets: reading {arguments.bank_def}")
    bank = Layout(arguments.bank_def, layer="M6" if band_needed and flow_def == arguments.bank_def else None)
    band_layout = bank
    if band_needed and flow_def != arguments.bank_def:
        print(f"targets: reading {flow_def} for the band")
        band_layout = Layout(flow_def, layer="M6")
    print(f"targets: reading {arguments.top_def}")
    top = Layout(arguments.top_def)

    # Judge each target
    checks = [
        ("slvt_share", lambda: slvt_share(bank, top)),
        ("hold_buffer_area", lambda: hold_buffer_area(bank, top, sizes)),
        ("partition_utilization", lambda: partition_utilization(bank, sizes)),
        ("partition_channel", lambda: partition_channels(
            top, {block: (float(outline.group(2)), float(outline.group(3)))}, block)),
        ("m6_band_tracks", lambda: band_tracks(band_layout, top, band_settings(arguments.bank_settings), widths,
                                               spacings, lef_vias, block, float(outline.group(3)),
                                               arguments.bank_report)),
        ("ir_drop_sum", lambda: ir_drop_sum({"bank": arguments.bank_report or "", "top": arguments.top_report or ""})),
        ("sram_port_nets", lambda: sram_port_nets(net_levels(arguments, bank, top), arguments.session, arguments.out)),
    ]
    results = []
    for key, judge in checks:
        if only and key not in only:
            continue
        print(f"== {key}")
        try:
            results.append(judge())
        except SystemExit as error:
            results.append((key, f"could not run: {str(error).removeprefix('targets: ')}", False))
        print(f"   {results[-1][1]}")

    # Write the figures and the rows for the pending list
    kind = "estimate on the latest layouts" if arguments.estimate else "final layouts"
    with open(os.path.join(arguments.out, "targets.txt"), "w") as handle:
        handle.write(f"# {kind}\n")
        for key, text, passed in results:
            handle.write(f"{key}\t{'pass' if passed else 'fail'}\t{text}\n")
    failed = [(key, text) for key, text, passed in results if not passed]
    if not results:
        print(f"targets: no key among {sorted(only)} was judged")
        sys.exit(1)
    if arguments.case and results[0][1].startswith("could not run"):
        print(f"targets: case {arguments.case} proves nothing, because {results[0][0]} could not run")
        sys.exit(0)
    for key, text in failed:
        print(f"pending row: {key}  {text}")
    print(f"targets: {len(results) - len(failed)} of {len(results)} met on {kind}, {time.time() - start:.0f} s")
    if failed:
        print("targets: FAIL")
        sys.exit(1)
    print("targets: ESTIMATE MET" if arguments.estimate else "targets: PASS")


def apply_case(arguments, path):
    """Point the arguments at copies of the inputs with the case's change, and return the key it must fail"""
    fields = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, _, value = line.partition(":")
            fields[key.strip()] = value.strip()
    if "expect" not in fields:
        raise SystemExit(f"targets: case {path} has no expect line")
    for name in ("bank_report", "top_report"):
        if name in fields:
            setattr(arguments, name, fields[name])
    if "layout" in fields:
        attribute = f"{fields['layout']}_def"
        with open(getattr(arguments, attribute)) as handle:
            text = handle.read()
        changed, count = re.subn(fields["replace"], fields["with"], text, count=int(fields.get("count", "1")),
                                 flags=re.M)
        if not count:
            raise SystemExit(f"targets: case {path}: the pattern matches nothing")
        copy = os.path.join(arguments.out, "case_" + os.path.basename(getattr(arguments, attribute)))
        with open(copy, "w") as handle:
            handle.write(changed)
        setattr(arguments, attribute, copy)
    print(f"targets: case {path}, which must fail {fields['expect']}")
    return fields["expect"]


def clock_tree(layout):
    return any(name.startswith(("clkbuf", "clkload")) for name in layout.components)


def net_levels(arguments, bank, top):
    """Session settings of each level; an estimate propagates the clocks of a level that has its tree"""
    trees = {level: "1" if not arguments.estimate or clock_tree(layout) else "0"
             for level, layout in (("bank", bank), ("top", top))}
    views = dict(entry.split("=", 1) for entry in arguments.bank_lib)
    for corner in NET_CORNERS:
        if corner not in views or not os.path.exists(views[corner]):
            raise SystemExit(f"targets: no timing view of the partition at {corner} for the top")
    levels = {
        "bank": dict(NETS_DEF=arguments.bank_def, NETS_LEFS="", NETS_SDC=arguments.bank_sdc,
                     NETS_CLOCKS="clk", NETS_CLOCK_TREE=trees["bank"], libs={}, spef=""),
        "top": dict(NETS_DEF=arguments.top_def, NETS_LEFS=arguments.bank_lef, NETS_SDC=arguments.top_sdc,
                    NETS_CLOCKS="clk aclk", NETS_CLOCK_TREE=trees["top"], libs=views, spef=""),
    }
    for level, folder in (("bank", arguments.bank_spef), ("top", arguments.top_spef)):
        if arguments.estimate:
            continue
        if not folder:
            raise SystemExit(f"targets: no parasitics of the {level} are given")
        missing = [corner for corner in NET_CORNERS if not os.path.exists(os.path.join(folder, f"{corner}.spef"))]
        if missing:
            raise SystemExit(f"targets: missing {', '.join(os.path.join(folder, corner + '.spef') for corner in missing)}")
        levels[level]["spef"] = folder
    return levels


if __name__ == "__main__":
    main()
