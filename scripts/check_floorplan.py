#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition"""

import argparse
import glob
import math
import os
import re
import subprocess
import sys


# Settings and kit, as the flow reads them
def read_settings(settings):
    script = (
        "source flow/common.tcl\n"
        f"source {settings}\n"
        "foreach name [lsort [info globals]] {\n"
        "    if {[array exists ::$name] || $name in {env argv argv0 argc auto_path}} continue\n"
        "    puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def tcl_list(value):
    return value.split()


def read_lef_sizes(files):
    sizes = {}
    pitches = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            pitch = re.search(r"^\s*PITCH ([0-9.]+)", match.group(2), re.M)
            if pitch:
                pitches[match.group(1)] = float(pitch.group(1))
    return sizes, pitches


# Buffers, inverters and hold buffers that repair puts on nets
BUFFERS = r"(BUF|INV|HB|CKINV|CKBUF)"


# Placed design
class Design:
    def __init__(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.components = {}
        for match in re.finditer(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;",
                                 section(text, "COMPONENTS"), re.M):
            name, master, status, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        self.unplaced = len(re.findall(r"^\s+- \S+ \S+ ;", section(text, "COMPONENTS"), re.M))
        self.pins = {}
        for block in re.split(r"\n\s+- ", section(text, "PINS"))[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if "+ SPECIAL" in block:
                continue
            self.pins[name] = (layer.group(1) if layer else None,
                               int(place.group(1)) / self.units if place else None,
                               int(place.group(2)) / self.units if place else None)
        self.blockages = []
        for match in re.finditer(r"- LAYER (\S+)([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES")):
            layer, flags = match.group(1), match.group(2)
            box = [int(value) / self.units for value in match.groups()[2:]]
            self.blockages.append((layer, "EXCEPTPGNET" in flags, box))
        self.straps = []
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                 section(text, "SPECIALNETS")):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.straps.append((layer, int(width) / self.units,
                                [int(x1) / self.units, int(y1) / self.units, int(x2) / self.units, int(y2) / self.units]))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section(text, "SPECIALNETS")))
        self.nets = {}
        self.net_of = {}
        for entry in re.split(r"\n\s+- ", section(text, "NETS"))[1:]:
            net = entry.split()[0]
            pins = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
            self.nets[net] = pins
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


# Checks, each returning a list of faults
def check_utilization(design, settings, sizes):
    margin = float(settings["core_margin"])
    core = (design.die[2] - design.die[0] - 2 * margin) * (design.die[3] - design.die[1] - 2 * margin)
    area = 0.0
    for master, *_ in design.components.values():
        if master not in sizes:
            return [f"no size for {master}"]
        width, height = sizes[master]
        area += width * height
    share = area / core
    target = float(settings["utilization"])
    print(f"  utilization {100 * share:.1f} % of a {core:.0f} um2 core, target {100 * target:.0f} %")
    if abs(share - target) > 0.03:
        return [f"utilization {100 * share:.1f} % is more than 3 points from {100 * target:.0f} %"]
    return []


def macro_boxes(design, settings, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design.components.items():
        if master in (settings["data_sram"], settings["header_sram"]):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, [x, y, x + width, y + height])
    return boxes


def check_keepouts(design, settings, sizes):
    halo = float(settings["macro_halo"])
    faults = []
    boxes = macro_boxes(design, settings, sizes)
    for name, (master, x, y, orient) in design.components.items():
        if name in boxes or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, (_, _, box) in boxes.items():
            if x < box[2] + halo - 1e-3 and x + width > box[0] - halo + 1e-3 and \
               y < box[3] + halo - 1e-3 and y + height > box[1] - halo + 1e-3:
                faults.append(f"{name} ({master}) lies within the {halo} um halo of {macro}")
    print(f"  {len(boxes)} macros, {len(faults)} cells in their halos")
    return faults[:20]


def check_macros(design, settings, sizes):
    faults = []
    boxes = macro_boxes(design, settings, sizes)
    margin = float(settings["core_margin"])
    left, right = design.die[0] + margin, design.die[2] - margin
    top = design.die[3] - margin - float(settings["north_band"])
    site = float(settings["site_width"])
    counts = {settings["data_sram"]: 0, settings["header_sram"]: 0}
    for name, (master, orient, box) in sorted(boxes.items()):
        counts[master] += 1
        west = (box[0] + box[2]) / 2 < (design.die[0] + design.die[2]) / 2
        # pins on the left edge face the centre only when the west column is mirrored
        wanted = "FN" if west else "N"
        if orient != wanted:
            faults.append(f"{name} is {orient}, the {'west' if west else 'east'} column needs {wanted}")
        if west and abs(box[0] - left) > site:
            faults.append(f"{name} stands {box[0] - left:.3f} um off the west edge of the core")
        if not west and abs(right - box[2]) > site:
            faults.append(f"{name} stands {right - box[2]:.3f} um off the east edge of the core")
        if box[3] > top + 0.3:
            faults.append(f"{name} reaches into the north band")
    for master, count in counts.items():
        wanted = 4 if master == settings["data_sram"] else 2
        if count != wanted:
            faults.append(f"{count} {master} placed, {wanted} wanted")
    for column in ("west", "east"):
        members = [(box, master) for name, (master, orient, box) in boxes.items()
                   if ((box[0] + box[2]) / 2 < (design.die[0] + design.die[2]) / 2) == (column == "west")]
        data = [box for box, master in members if master == settings["data_sram"]]
        headers = [box for box, master in members if master == settings["header_sram"]]
        if data and headers and max(box[3] for box in headers) > min(box[1] for box in data) + 1e-3:
            faults.append(f"the {column} header SRAM is not below its data SRAMs")
    print(f"  {sum(counts.values())} macros checked for orientation and place")
    return faults


def port_bits(pins, port):
    bits = [name for name in pins if name == port or re.fullmatch(re.escape(port) + r"\[\d+\]", name)]
    return sorted(bits, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else -1)


def check_pins(design, settings):
    faults = []
    layers = tcl_list(settings["pin_layers"])
    north, south = design.die[3], design.die[1]
    middle = (design.die[0] + design.die[2]) / 2
    placed = set()
    for edge, ports, y in (("north", tcl_list(settings["north_ports"]), north),
                           ("south", tcl_list(settings["south_ports"]), south)):
        order = []
        for port in ports:
            bits = port_bits(design.pins, port)
            if not bits:
                faults.append(f"port {port} is missing")
            order.extend(bits)
        last = -math.inf
        for name in order:
            layer, x, pin_y = design.pins[name]
            placed.add(name)
            if x is None:
                faults.append(f"{name} is not placed")
                continue
            if abs(pin_y - y) > 0.5:
                faults.append(f"{name} is not on the {edge} edge")
            if layer not in layers:
                faults.append(f"{name} is on {layer}, not on {' or '.join(layers)}")
            if x <= last:
                faults.append(f"{name} breaks the port order of the {edge} edge")
            last = x
        print(f"  {len(order)} pins on the {edge} edge")
    clock = settings["clock_port"]
    placed.add(clock)
    layer, x, y = design.pins.get(clock, (None, None, None))
    if x is None or abs(y - south) > 0.5 or abs(x - middle) > 2.0:
        faults.append(f"{clock} is not in the middle of the south edge")
    for name in design.pins:
        if name not in placed:
            faults.append(f"{name} belongs to no edge")
    return faults[:20]


def check_layers(design, settings):
    faults = []
    low, high = settings["routing_layers"].split("-")
    signal_low, signal_high = settings["signal_layers"].split("-")
    allowed = {f"M{index}" for index in range(int(low[1:]), int(high[1:]) + 1)}
    if (low, high) != ("M1", "M6"):
        faults.append(f"the partition routes {low} to {high}, not M1 to M6")
    if signal_high not in allowed or signal_low not in allowed:
        faults.append(f"signals route {signal_low} to {signal_high}, beyond {low} to {high}")
    for name, (layer, x, y) in design.pins.items():
        if layer not in allowed:
            faults.append(f"pin {name} is on {layer}")
    for layer in design.special_layers:
        if layer not in allowed:
            faults.append(f"the grid uses {layer}")
    print(f"  routing layers {low} to {high}, signals {signal_low} to {signal_high}")
    return faults


def check_band(design, settings, pitches):
    faults = []
    layer = settings["band_layer"]
    height = design.die[3] - design.die[1]
    band = [box for name, except_pg, box in design.blockages if name == layer and except_pg
            and box[1] <= design.die[1] + 1e-3 and box[0] <= design.die[0] + 1e-3 and box[2] >= design.die[2] - 1e-3]
    if not band:
        return [f"no {layer} signal blockage along the south edge"]
    top = max(box[3] for box in band)
    pitch = pitches[layer]
    total = int(height / pitch)
    straps = [(width, box) for name, width, box in design.straps if name == layer]
    blocked = set()
    for width, box in straps:
        if box[1] != box[3] or box[1] > top:
            continue
        reach = width / 2 + pitch / 2
        for track in range(int((box[1] - reach) / pitch), int((box[1] + reach) / pitch) + 2):
            if abs(track * pitch - box[1]) < reach:
                blocked.add(track)
    band_tracks = int(top / pitch)
    free = band_tracks - len([track for track in blocked if 0 <= track < band_tracks])
    crossing = [box for width, box in straps if box[1] == box[3] and box[1] < top]
    print(f"  {layer} band {top:.2f} um tall, {free} free tracks of {total} ({100 * free / total:.1f} %), "
          f"{len(crossing)} straps across it")
    if free * 3 < total:
        faults.append(f"the band leaves {free} free tracks, under a third of {total}")
    if not crossing:
        faults.append(f"no {layer} supply strap crosses the band")
    return faults


def check_scan(design, settings):
    faults = []
    flops = {name for name, (master, *_) in design.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_) in design.components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", master)]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    chains = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    enable = settings["scan_enable_port"]

    def driver_port(net, through):
        # follow a net back through buffers, inverters and clock gates to a port
        for _ in range(64):
            pins = design.nets.get(net, [])
            ports = [pin for instance, pin in pins if instance == "PIN"]
            if ports:
                return ports[0]
            drivers = [(instance, pin) for instance, pin in pins
                       if instance in design.components and pin in ("Y", "GCLK")]
            if not drivers:
                return None
            instance, pin = drivers[0]
            master = design.components[instance][0]
            source = "CLK" if master.startswith("ICG") else "A"
            if not re.match(through, master):
                return None
            net = design.net_of.get((instance, source))
        return None

    def through_buffers(net):
        # the loads of a net and of the buffers and inverters that repair put on it
        found = []
        nets = [net]
        while nets:
            for instance, pin in design.nets.get(nets.pop(), []):
                master = design.components.get(instance, ("",))[0]
                if pin == "A" and re.match(BUFFERS, master):
                    nets.append(design.net_of.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    seen = set()
    for chain in range(chains):
        net = design.net_of.get(("PIN", f"{scan_in}[{chain}]"))
        members = []
        domains = set()
        while net is not None:
            loads = [instance for instance, pin in through_buffers(net) if pin == "SI" and instance in flops]
            if not loads:
                break
            if len(loads) > 1:
                faults.append(f"chain {chain} forks at {net}")
                break
            flop = loads[0]
            if flop in seen:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            members.append(flop)
            domains.add(driver_port(design.net_of.get((flop, "CLK")), BUFFERS + "|ICG"))
            if driver_port(design.net_of.get((flop, "SE")), BUFFERS) != enable:
                faults.append(f"{flop} has its scan enable off {enable}")
            net = design.net_of.get((flop, "QN"))
        if net is None or ("PIN", f"{scan_out}[{chain}]") not in through_buffers(net):
            faults.append(f"chain {chain} does not end on {scan_out}[{chain}]")
        if len(members) > limit:
            faults.append(f"chain {chain} holds {len(members)} flops, over {limit}")
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {chain} spans the clocks {sorted(str(domain) for domain in domains)}")
        print(f"  chain {chain}: {len(members)} flops, clock {', '.join(sorted(str(domain) for domain in domains))}")
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return faults[:20]


def run_checks(text, settings, sizes, pitches):
    design = Design(text)
    checks = [
        ("utilization", lambda: check_utilization(design, settings, sizes)),
        ("keepouts", lambda: check_keepouts(design, settings, sizes)),
        ("macros", lambda: check_macros(design, settings, sizes)),
        ("pins", lambda: check_pins(design, settings)),
        ("layers", lambda: check_layers(design, settings)),
        ("band", lambda: check_band(design, settings, pitches)),
        ("scan", lambda: check_scan(design, settings)),
    ]
    failed = []
    if design.unplaced:
        failed.append("placement")
        print(f"FAIL placement: {design.unplaced} components are not placed")
    for name, check in checks:
        print(f"checking {name}")
        try:
            faults = check()
        except Exception as error:  # a check that can't run fails
            faults = [f"the check could not run: {error!r}"]
        for fault in faults:
            print(f"  fault: {fault}")
        print(f"{'PASS' if not faults else 'FAIL'} {name}")
        if faults:
            failed.append(name)
    return failed


def apply_case(text, path):
    expect = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    edits = []
    for line in lines:
        if line.startswith("expect: "):
            expect = line[len("expect: "):].strip()
        elif line.startswith("replace: "):
            edits.append([line[len("replace: "):], None])
        elif line.startswith("with: "):
            edits[-1][1] = line[len("with: "):]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement or "", text, flags=re.M)
        if not count:
            raise SystemExit(f"case {path}: the pattern {pattern!r} matches nothing")
    return text, expect


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cases", help="folder of bad inputs, each of which must fail")
    arguments = parser.parse_args()

    print(f"reading {arguments.settings} and {arguments.def_file}")
    settings = read_settings(arguments.settings)
    sizes, pitches = read_lef_sizes([settings["tech_lef"]] + tcl_list(settings["cell_lefs"]))
    with open(arguments.def_file) as handle:
        text = handle.read()

    if not arguments.cases:
        failed = run_checks(text, settings, sizes, pitches)
        print(f"floorplan check: {'passed' if not failed else 'FAILED: ' + ', '.join(failed)}")
        sys.exit(1 if failed else 0)

    cases = sorted(glob.glob(os.path.join(arguments.cases, "*.case")))
    if not cases:
        raise SystemExit(f"no cases in {arguments.cases}")
    missed = []
    for path in cases:
        print(f"== case {path}")
        changed, expect = apply_case(text, path)
        failed = run_checks(changed, settings, sizes, pitches)
        if expect not in failed:
            missed.append(path)
            print(f"case {path}: the check {expect} passed a bad input")
        else:
            print(f"case {path}: refused by {expect}, as it must be")
    print(f"floorplan cases: {len(cases) - len(missed)} of {len(cases)} refused")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
