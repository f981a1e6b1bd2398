#!/usr/bin/env python3
"""Scan shift check of a stitched netlist"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from cell_models import defined_modules, extra_models, liberty_models


SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCKS = ("clk", "aclk")
RESETS = ("rst_n", "aresetn")
CHAIN_LIMIT = 1000
STEP_LIMIT = 20000


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


# Structural netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.buses = {}
        self.instances = []


def bits(low_high):
    msb, lsb = low_high
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concatenation(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    inner = text[1:-1]
    parts = []
    current = ""
    escaped = False
    for char in inner:
        if char == "\\" and not current.strip():
            escaped = True
        if char == " " and escaped:
            escaped = False
        if char == "," and not escaped:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts]


def parse_netlist(text, source):
    modules = {}
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        module.order = [net_name(port) for port in match.group(2).split(",") if port.strip()]
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if msb is not None:
                        module.buses[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[name] = (kind, (int(msb), int(lsb)) if msb is not None else None)
                continue
            assignment = re.match(r"^assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s*|[^;\s]+)$", statement)
            if assignment:
                module.instances.append(("assign", f"assign {net_name(assignment.group(1))}",
                                         {"A": assignment.group(2), "Y": assignment.group(1)}))
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"scan shift: {source}: unparsed assignment in {module.name}: {statement[:80]}")
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"scan shift: {source}: unparsed statement in {module.name}: {statement[:80]}")
            master, name, body = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\\\S+\s|\w+)\s*\(\s*((?:\{[^{}]*\})|[^()]*?)\s*\)", body, re.S):
                pins[net_name(pin.group(1))] = pin.group(2)
            module.instances.append((master, net_name(name), pins))
        modules[module.name] = module
    if not modules:
        raise SystemExit(f"scan shift: {source}: no module found")
    return modules


def pin_bits(module, expression, width=None):
    """Bit nets of a pin connection, most significant first"""
    result = []
    for part in split_concatenation(expression):
        name = net_name(part)
        if name in module.buses and not re.search(r"\[\d+\]$", part.strip()):
            result.extend(f"{name}[{index}]" for index in bits(module.buses[name]))
        else:
            result.append(name)
    if width is not None and len(result) != width:
        raise SystemExit(f"scan shift: {module.name}: {expression[:60]} gives {len(result)} bits for {width}")
    return result


# Chain trace through buffers, inverters, scan flops and partitions
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.flops = {}
        self.cache = {}

    def index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        flops = set()
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in pins.items():
                    kind, width = child.ports.get(pin, (None, None))
                    if kind != "input":
                        continue
                    size = len(bits(width)) if width else 1
                    for bit, net in zip(bits(width) if width else [None], pin_bits(module, expression, size)):
                        loads.setdefault(net, []).append(("part", name, master, pin, bit))
                continue
            if SCAN_FLOP.match(master):
                flops.add(name)
                if "SI" in pins:
                    loads.setdefault(net_name(pins["SI"]), []).append(("flop", name, pins.get("QN")))
            elif BUFFER.match(master) or INVERTER.match(master):
                if "A" in pins and "Y" in pins:
                    inverting = bool(INVERTER.match(master))
                    loads.setdefault(net_name(pins["A"]), []).append(("cell", name, pins["Y"], inverting))
        for port, (kind, width) in module.ports.items():
            if kind == "output":
                for bit in (bits(width) if width else [None]):
                    net = f"{port}[{bit}]" if bit is not None else port
                    loads.setdefault(net, []).append(("port", port, bit))
        self.loads[module.name] = loads
        self.flops[module.name] = flops
        return loads

    def next_stops(self, module, net):
        """Chain stops reached from a net through buffers and inverters, with their inversion"""
        loads = self.index(module)
        stops = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversion = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in loads.get(current, []):
                if load[0] == "cell":
                    frontier.append((net_name(load[2]), inversion ^ int(load[3])))
                elif load[0] == "port" and load[1] == SCAN_OUT:
                    stops.append((load, inversion))
                elif load[0] in ("flop", "part"):
                    if load[0] == "part" and load[3] != SCAN_IN:
                        continue
                    stops.append((load, inversion))
        return stops

    def trace(self, module_name, chain):
        """Length, inversion and end bit of the chain entering at scan_in[chain]"""
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net = f"{SCAN_IN}[{chain}]"
        length = 0
        inversion = 0
        members = []
        for _ in range(STEP_LIMIT):
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                names = ", ".join(str(stop[0][1]) for stop in stops[:4]) or "nothing"
                raise ChainError(f"{module_name} chain {chain}: after {length} flops the net {net} reaches {names}")
            stop, flipped = stops[0]
            inversion ^= flipped
            if stop[0] == "port":
                result = (length, inversion, stop[2], members)
                self.cache[key] = result
                return result
            if stop[0] == "flop":
                if stop[2] is None:
                    raise ChainError(f"{module_name} chain {chain}: {stop[1]} has no QN net")
                members.append(stop[1])
                length += 1
                inversion ^= 1
                net = net_name(stop[2])
            else:
                _, instance, master, _, bit = stop
                inner_length, inner_inversion, out_bit, _ = self.trace(master, bit)
                length += inner_length
                inversion ^= inner_inversion
                members.append(f"{instance}/{SCAN_IN}[{bit}]")
                net = self.partition_output(module, instance, master, out_bit)
        raise ChainError(f"{module_name} chain {chain}: longer than {STEP_LIMIT} steps")

    def partition_output(self, module, instance, master, bit):
        child = self.modules[master]
        for _, name, pins in module.instances:
            if name == instance:
                width = child.ports[SCAN_OUT][1]
                nets = pin_bits(module, pins[SCAN_OUT], len(bits(width)))
                return nets[bits(width).index(bit)]
        raise ChainError(f"{module.name}: no instance {instance}")


class ChainError(Exception):
    pass


# Bench wrapper around the design
def write_wrapper(folder, top, chains):
    lines = ["module scan_dut (", "  input  logic clk,", f"  input  logic [{chains - 1}:0] scan_in,",
             f"  output logic [{chains - 1}:0] scan_out", ");", f"  {top.name} core ("]
    connections = []
    for port in top.order:
        kind = top.ports[port][0]
        if port in CLOCKS:
            value = "clk"
        elif port in RESETS:
            value = "1'b1"
        elif port == SCAN_ENABLE:
            value = "1'b1"
        elif port in (SCAN_IN, SCAN_OUT):
            value = port
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    path = os.path.join(folder, "scan_dut.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


# Bad inputs
def apply_case(text, path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, _, value = line.partition(":")
            fields[key.strip()] = value.strip()
    if "replace" not in fields or "with" not in fields:
        raise SystemExit(f"scan shift: case {path} needs replace and with lines")
    changed, count = re.subn(fields["replace"], fields["with"], text, count=int(fields.get("count", "1")), flags=re.M)
    if not count:
        raise SystemExit(f"scan shift: case {path}: the pattern matches nothing")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="hook: FOLDER TOP FILELIST PARAMETERS...")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="a bad input applied to the first netlist")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the netlists
    modules = {}
    netlists = []
    for number, path in enumerate(arguments.netlist):
        if not os.path.exists(path):
            fail(f"missing netlist {path}")
        with open(path) as handle:
            text = handle.read()
        if number == 0 and arguments.case:
            text = apply_case(text, arguments.case)
            path = os.path.join(arguments.out, "case_" + os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(text)
            print(f"scan shift: case {arguments.case} applied to {path}")
        for name, module in parse_netlist(text, path).items():
            modules.setdefault(name, module)
        netlists.append(path)
        print(f"scan shift: read {path}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    if top.ports.get(SCAN_IN, (None, None))[1] != (arguments.chains - 1, 0):
        fail(f"{arguments.top} has no {SCAN_IN}[{arguments.chains - 1}:0]")

    # Trace every chain in the netlist
    tracer = Tracer(modules)
    expected = {}
    problems = []
    for chain in range(arguments.chains):
        try:
            length, inversion, out_bit, _ = tracer.trace(arguments.top, chain)
        except ChainError as error:
            problems.append(str(error))
            continue
        if out_bit != chain:
            problems.append(f"chain {chain} ends at {SCAN_OUT}[{out_bit}]")
        expected[chain] = (length, inversion)
    for name, flops in tracer.flops.items():
        covered = set()
        for (module_name, chain), result in tracer.cache.items():
            if module_name == name:
                covered.update(member for member in result[3] if "/" not in member)
        missing = flops - covered
        if missing:
            problems.append(f"{name}: {len(missing)} of {len(flops)} scan flops on no chain, such as {sorted(missing)[0]}")
        print(f"scan shift: {name} holds {len(flops)} scan flops, {len(covered)} on chains")
    for (module_name, chain), result in tracer.cache.items():
        own = len([member for member in result[3] if "/" not in member])
        if own > CHAIN_LIMIT:
            problems.append(f"{module_name} chain {chain} holds {own} flops, over {CHAIN_LIMIT}")
    lengths = [length for length, _ in expected.values()]
    if lengths:
        print(f"scan shift: traced {len(expected)} of {arguments.chains} chains, {min(lengths)} to {max(lengths)} flops")
    for problem in problems:
        print(f"scan shift: trace: {problem}")

    # Write the models and the wrapper
    models = liberty_models(os.path.join(arguments.out, "models"), arguments.liberty)
    defined = defined_modules(models)
    for path in arguments.models:
        defined |= defined_modules(path)
    extra = extra_models(arguments.out, netlists, defined)
    wrapper = write_wrapper(arguments.out, top, arguments.chains)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([models, extra] + arguments.models + netlists + [wrapper, arguments.bench]) + "\n")

    # Build and run the bench
    longest = max(lengths) if lengths else CHAIN_LIMIT * 8
    cycles = longest + 300
    print(f"scan shift: building and shifting {cycles} cycles")
    simulation = os.path.join(arguments.out, "sim")
    shutil.rmtree(simulation, ignore_errors=True)
    os.makedirs(simulation)
    command = arguments.simulate.split() + [simulation, "scan_shift_tb", file_list,
                                            f"-GCHAINS={arguments.chains}", f"-GCYCLES={cycles}"]
    result = subprocess.run(command)
    log = os.path.join(simulation, "run.log")
    if result.returncode != 0 or not os.path.exists(log):
        fail(f"the simulation failed (exit {result.returncode}), see {simulation}")

    # Compare measured chains with the trace
    measured = {}
    with open(log) as handle:
        for line in handle:
            found = re.match(r"^chain (\d+) (?:length (\d+) inverted (\d)|broken)\s*$", line)
            if found:
                chain = int(found.group(1))
                measured[chain] = None if found.group(2) is None else (int(found.group(2)), int(found.group(3)))
    bad = 0
    for chain in range(arguments.chains):
        if chain not in measured:
            print(f"chain {chain}: no result in {log}")
            bad += 1
        elif measured[chain] is None:
            print(f"chain {chain}: the output never repeats the input")
            bad += 1
        elif chain not in expected:
            print(f"chain {chain}: {measured[chain][0]} flops shifted, but the netlist trace failed")
            bad += 1
        elif measured[chain] != expected[chain]:
            print(f"chain {chain}: shifted {measured[chain]} against traced {expected[chain]} (length, inversion)")
            bad += 1
    good = arguments.chains - bad
    print(f"scan shift: {good} of {arguments.chains} chains shift their pattern at the traced length, "
          f"{len(problems)} trace problems, {time.time() - start:.0f} s")
    if bad or problems:
        print("scan shift: FAIL")
        sys.exit(1)
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
