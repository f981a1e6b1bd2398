#!/usr/bin/env python3
"""B0 ECO targets of one level"""

import argparse
import math
import os
import re
import subprocess
import sys
import time

from flat_timing import partition_instances, without_module

STANDARD_CELL = re.compile(r"_ASAP7_75t_")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REFILLED = re.compile(r"^(FILLER|DECAP)")
HOLD_MASTER = re.compile(r"^HB")
CHANGE_LIMIT_PCT = 4.0
MOVE_LIMIT_UM = 2.0
HOLD_AREA_LIMIT_PCT = 10.0
SLEW_LIMIT_PS = 80.0
SLEW_CORNERS = ("SS", "FF")
WORST_SHOWN = 10


class CannotRun(Exception):
    pass


def stop(message):
    print(f"eco checks: {message}")
    sys.exit(2)


def is_logic(master):
    return bool(STANDARD_CELL.search(master)) and not PHYSICAL_ONLY.match(master)


# Layout
class Layout:
    """Components of a DEF: name to (master, x, y, orientation), in um, with None where unplaced"""

    def __init__(self, path):
        if not os.path.exists(path):
            raise CannotRun(f"missing layout {path}")
        self.path = path
        self.units = None
        self.cells = {}
        declared = None
        statement = ""
        inside = False
        with open(path) as handle:
            for line in handle:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    elif line.startswith("COMPONENTS "):
                        declared = int(line.split()[1])
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                self.read_component(statement.strip())
                statement = ""
        if self.units is None or declared is None:
            raise CannotRun(f"{path} has no units or no components")
        if len(self.cells) != declared:
            raise CannotRun(f"{path} declares {declared} components, {len(self.cells)} were read")

    def read_component(self, text):
        fields = text.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CannotRun(f"{self.path}: unparsed component '{text[:80]}'")
        name = fields[1].replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if place:
            x, y, orientation = place.groups()
            self.cells[name] = (fields[2], int(x) / self.units, int(y) / self.units, orientation)
        else:
            self.cells[name] = (fields[2], None, None, None)

    def placed_logic(self):
        return {name: cell[0] for name, cell in self.cells.items() if is_logic(cell[0]) and cell[1] is not None}

    def logic(self):
        return {name: cell[0] for name, cell in self.cells.items() if is_logic(cell[0])}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"missing LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def write_table(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


# Targets, each returning (key, figure text, passed)
def change_budget(level, start, final, out):
    base = start.placed_logic()
    if not base:
        raise CannotRun(f"no placed logic cells in {start.path}")
    changed = final.logic()
    added = sorted(name for name in changed if name not in base)
    removed = sorted(name for name in base if name not in changed)
    resized = sorted(name for name in changed if name in base and changed[name] != base[name])
    write_table(os.path.join(out, f"{level}_added.tsv"), [(name, changed[name]) for name in added])
    write_table(os.path.join(out, f"{level}_removed.tsv"), [(name, base[name]) for name in removed])
    write_table(os.path.join(out, f"{level}_resized.tsv"), [(name, base[name], changed[name]) for name in resized])
    share = 100.0 * (len(added) + len(resized)) / len(base)
    text = (f"{len(added)} added and {len(resized)} resized of {len(base)} A0 logic cells, {share:.2f} % "
            f"({len(removed)} removed), limit {CHANGE_LIMIT_PCT:.0f} %")
    return "budget", text, share <= CHANGE_LIMIT_PCT


def largest_move(level, start, final, out):
    moves = []
    lost = []
    compared = 0
    for name, (master, x, y, _) in start.cells.items():
        if REFILLED.match(master) or x is None or name not in final.cells:
            continue
        new_master, new_x, new_y, _ = final.cells[name]
        if REFILLED.match(new_master):
            continue
        compared += 1
        if new_x is None:
            lost.append(name)
            continue
        distance = math.hypot(new_x - x, new_y - y)
        if distance > 0:
            moves.append((distance, name, new_x - x, new_y - y))
    if not compared:
        raise CannotRun(f"no placed cell of {start.path} is in {final.path}")
    moves.sort(reverse=True)
    write_table(os.path.join(out, f"{level}_moves.tsv"),
                [(name, f"{distance:.3f}", f"{dx:.3f}", f"{dy:.3f}") for distance, name, dx, dy in moves])
    for distance, name, dx, dy in moves[:WORST_SHOWN]:
        print(f"   {distance:7.3f} um  {name} (dx {dx:.3f}, dy {dy:.3f})")
    for name in lost[:WORST_SHOWN]:
        print(f"   unplaced in the final layout: {name}")
    worst = moves[0][0] if moves else 0.0
    text = (f"{len(moves)} of {compared} cells moved, largest {worst:.3f} um"
            + (f" ({moves[0][1]})" if moves else "") + (f", {len(lost)} no longer placed" if lost else "")
            + f", limit {MOVE_LIMIT_UM:.0f} um")
    return "moves", text, worst <= MOVE_LIMIT_UM and not lost


def hold_area(start, final, sizes, pattern):
    shares = []
    for layout in (start, final):
        cells = 0.0
        hold = 0.0
        count = 0
        for name, (master, *_) in layout.cells.items():
            if not is_logic(master):
                continue
            if master not in sizes:
                raise CannotRun(f"no LEF size for {master} in {layout.path}")
            cells += sizes[master]
            if pattern.fullmatch(name) or HOLD_MASTER.match(master):
                hold += sizes[master]
                count += 1
        if not cells:
            raise CannotRun(f"no logic cells in {layout.path}")
        shares.append((100.0 * hold / cells, count, hold, cells))
    share, count, hold, cells = shares[1]
    text = (f"{share:.2f} % of {cells:.0f} um2 in {count} hold buffers ({hold:.1f} um2), against "
            f"{shares[0][0]:.2f} % in {shares[0][1]} at A0, limit {HOLD_AREA_LIMIT_PCT:.0f} %")
    return "hold_area", text, share < HOLD_AREA_LIMIT_PCT


# Slew of every pin, in one timing session for each corner
TRANSITION_SCRIPT = r"""# Slew of every pin

# Read the kit and the level, with its partitions flat
source flow/common.tcl
set corner $::env(ECO_CORNER)
foreach library [corner_libs $corner {R L SL}] { read_liberty $library }
foreach netlist $::env(ECO_NETLISTS) { read_verilog $netlist }
link_design $::env(ECO_TOP)

# Read the parasitics, a partition's once for each instance
# Any warning stops the run, because a net left without parasitics would show too fast a slew.
utl::teeStringBegin
read_spef $::env(ECO_SPEF)
foreach instance $::env(ECO_INSTANCES) {
    read_spef -path $instance $::env(ECO_BLOCK_SPEF)
}
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} [utl::teeStringEnd]]} {
    error "eco transition: warnings while reading the parasitics"
}

# Stop on a loaded driver without parasitics
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set loaded 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
}
if {$loaded > 0} { error "eco transition: $loaded loaded drivers have no parasitics" }

# Read the functional constraints with the built clock trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
foreach sdc $::env(ECO_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Write the slew of every leaf pin and port in ps
set scale [expr {[sta::unit_scale time] * 1e12}]
set table [open $::env(ECO_OUT) w]
set count 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    puts $table [format "%s\t%.2f" [get_full_name $pin] [expr {[get_property $pin slew_max] * $scale}]]
    incr count
}
foreach port [get_ports *] {
    puts $table [format "%s\t%.2f" [get_full_name $port] [expr {[get_property $port slew_max] * $scale}]]
    incr count
}
close $table
puts "eco transition: $count pins at $corner written"
"""


def transition(arguments, out):
    for name in ("top", "netlist", "parasitics", "session"):
        if not getattr(arguments, name):
            raise CannotRun(f"no --{name} is given for the slew sessions")
    if not arguments.sdc:
        raise CannotRun("no constraints are given for the slew sessions")
    if arguments.block_netlist and not arguments.block_parasitics:
        raise CannotRun("a partition netlist needs its parasitics folder")
    spefs = {}
    for corner in arguments.corners.split(","):
        spefs[corner] = (os.path.join(arguments.parasitics, f"{corner}.spef"),
                         os.path.join(arguments.block_parasitics, f"{corner}.spef") if arguments.block_netlist else "")
    needed = [arguments.netlist] + arguments.sdc + [path for pair in spefs.values() for path in pair if path]
    if arguments.block_netlist:
        needed.append(arguments.block_netlist)
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        raise CannotRun("missing " + ", ".join(missing))
    netlists = [arguments.netlist]
    instances = []
    if arguments.block_netlist:
        netlists = [arguments.block_netlist, without_module(arguments.netlist, arguments.block, out)]
        instances = partition_instances(netlists[1], arguments.block)
        if not instances:
            raise CannotRun(f"no instance of {arguments.block} in {arguments.netlist}")
        print(f"eco checks: {arguments.top} read flat with {len(instances)} instances of {arguments.block}")
    script = os.path.join(out, "transition.tcl")
    with open(script, "w") as handle:
        handle.write(TRANSITION_SCRIPT)

    # Time each corner in a session of its own
    worst = {}
    for corner, (spef, block_spef) in spefs.items():
        table = os.path.join(out, f"slew_{corner}.tsv")
        log = os.path.join(out, f"transition_{corner}.log")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, ECO_CORNER=corner, ECO_TOP=arguments.top, ECO_NETLISTS=" ".join(netlists),
                           ECO_SPEF=spef, ECO_BLOCK_SPEF=block_spef, ECO_INSTANCES=" ".join(instances),
                           ECO_SDC=" ".join(arguments.sdc), ECO_OUT=table)
        began = time.time()
        status = subprocess.run(arguments.session.split() + [log, script], env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(table):
            raise CannotRun(f"the slew session at {corner} failed (exit {status}), see {log}")
        pins = 0
        with open(table) as handle:
            for line in handle:
                name, _, value = line.rstrip("\n").partition("\t")
                slew = float(value)
                pins += 1
                if slew > worst.get(name, (-1.0, ""))[0]:
                    worst[name] = (slew, corner)
        if not pins:
            raise CannotRun(f"no pin slews in {table}")
        print(f"eco checks: {pins} pin slews at {corner}, {time.time() - began:.0f} s")

    # Judge the worst corner of each pin
    ranked = sorted(((slew, name, corner) for name, (slew, corner) in worst.items()), reverse=True)
    over = [entry for entry in ranked if entry[0] > SLEW_LIMIT_PS]
    write_table(os.path.join(out, "slew_over.tsv"), [(name, f"{slew:.2f}", corner) for slew, name, corner in over])
    for slew, name, corner in ranked[:WORST_SHOWN]:
        print(f"   {slew:7.2f} ps  {name} ({corner})")
    text = (f"{len(over)} of {len(ranked)} pins over {SLEW_LIMIT_PS:.0f} ps at {' or '.join(spefs)}, worst "
            f"{ranked[0][0]:.2f} ps at {ranked[0][1]} ({ranked[0][2]})")
    return "transition", text, not over


# Bad inputs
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
        stop(f"case {path} has no expect line")
    if "corners" in fields:
        arguments.corners = fields["corners"]
    if "sdc" in fields:
        extra = os.path.join(arguments.out, "case.sdc")
        with open(extra, "w") as handle:
            handle.write(fields["sdc"] + "\n")
        arguments.sdc = arguments.sdc + [extra]
    if "replace" in fields or "move_um" in fields:
        if not arguments.final:
            stop(f"case {path} changes the final layout, and none is given")
        with open(arguments.final) as handle:
            text = handle.read()
        if "replace" in fields:
            text, count = re.subn(fields["replace"], fields["with"], text, count=int(fields.get("count", "1")),
                                  flags=re.M)
            if not count:
                stop(f"case {path}: the pattern matches nothing")
            print(f"eco checks: case {path} changed {count} lines")
        if "move_um" in fields:
            text = move_first_logic_cell(text, path, *[float(value) for value in fields["move_um"].split()])
        copy = os.path.join(arguments.out, "case_" + os.path.basename(arguments.final))
        with open(copy, "w") as handle:
            handle.write(text)
        arguments.final = copy
    print(f"eco checks: case {path}, which must fail {fields['expect']}")
    return fields["expect"]


def move_first_logic_cell(text, path, dx, dy):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    for match in re.finditer(r"^(\s*- (\S+) (\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", text, re.M):
        if not is_logic(match.group(3)):
            continue
        scale = int(units.group(1))
        x = int(match.group(4)) + round(dx * scale)
        y = int(match.group(5)) + round(dy * scale)
        print(f"eco checks: case {path} moves {match.group(2)} by ({dx}, {dy}) um")
        return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(6)}" + text[match.end():]
    stop(f"case {path}: no placed logic cell to move")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name in the figures, such as bank or top")
    parser.add_argument("--start", help="the A0 routed layout (DEF) that the ECO began from")
    parser.add_argument("--final", help="the B0 layout (DEF) after the ECO")
    parser.add_argument("--lef", nargs="+", default=[], help="technology and cell LEFs, for the cell areas")
    parser.add_argument("--hold-pattern", default=r"(eco_)?hold\d+",
                        help="instance names of hold buffers, matched whole (default: %(default)s)")
    parser.add_argument("--top", help="module of the level, for the slew sessions")
    parser.add_argument("--netlist", help="the level's final netlist from its sign-off run")
    parser.add_argument("--parasitics", help="the level's sign-off parasitics folder (CORNER.spef)")
    parser.add_argument("--block", default="spc_bank", help="partition module, read flat at the top")
    parser.add_argument("--block-netlist", help="the partition's final netlist, to read the top flat")
    parser.add_argument("--block-parasitics", help="the partition's sign-off parasitics folder")
    parser.add_argument("--sdc", nargs="+", default=[], help="the level's functional constraints")
    parser.add_argument("--corners", default=",".join(SLEW_CORNERS))
    parser.add_argument("--session", help="command that runs a Tcl script, followed by LOG SCRIPT")
    parser.add_argument("--only", help="keys to run, with commas between them")
    parser.add_argument("--case", help="a bad input, which must fail the key that it names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start_time = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    only = set(arguments.only.split(",")) if arguments.only else None
    if arguments.case:
        only = {apply_case(arguments, arguments.case)}
    try:
        pattern = re.compile(arguments.hold_pattern)
    except re.error as error:
        stop(f"bad --hold-pattern: {error}")

    # Read both layouts once for the keys that need them
    layouts = {}

    def layout(role):
        if role not in layouts:
            path = getattr(arguments, role)
            print(f"eco checks: reading {path}")
            try:
                layouts[role] = Layout(path) if path else CannotRun(f"no {role} layout is given")
            except CannotRun as error:
                layouts[role] = error
        if isinstance(layouts[role], CannotRun):
            raise layouts[role]
        return layouts[role]

    # Judge each target
    level = arguments.level
    checks = [
        ("budget", lambda: change_budget(level, layout("start"), layout("final"), arguments.out)),
        ("moves", lambda: largest_move(level, layout("start"), layout("final"), arguments.out)),
        ("hold_area", lambda: hold_area(layout("start"), layout("final"), read_sizes(arguments.lef), pattern)),
        ("transition", lambda: transition(arguments, arguments.out)),
    ]
    unknown = only - {key for key, _ in checks} if only else set()
    if unknown:
        stop(f"unknown keys {sorted(unknown)}")
    results = []
    for key, judge in checks:
        if only and key not in only:
            continue
        print(f"== {level} {key}")
        try:
            results.append(judge() + (True,))
        except CannotRun as error:
            results.append((key, f"could not run: {error}", False, False))
        print(f"   {results[-1][1]}")

    # Write the figures and the rows for the pending list
    with open(os.path.join(arguments.out, "eco_checks.txt"), "w") as handle:
        for key, text, passed, _ in results:
            handle.write(f"{level}\t{key}\t{'pass' if passed else 'fail'}\t{text}\n")
    failed = [(key, text) for key, text, passed, _ in results if not passed]
    for key, text in failed:
        print(f"pending row: b0_{key}_{level}  {text}")
    print(f"eco checks: {len(results) - len(failed)} of {len(results)} met on the {level}, "
          f"{time.time() - start_time:.0f} s")
    if any(not ran for *_, ran in results):
        print("eco checks: FAIL (a check could not run)")
        sys.exit(2)
    if failed:
        print("eco checks: FAIL")
        sys.exit(1)
    print("eco checks: PASS")


if __name__ == "__main__":
    main()
