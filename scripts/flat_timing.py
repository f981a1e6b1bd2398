#!/usr/bin/env python3
"""Flat timing of the top with its partitions, in every mode and corner"""

import argparse
import os
import re
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"flat timing: {message}")
    sys.exit(1)


def partition_instances(netlist, block):
    with open(netlist) as handle:
        found = re.findall(rf"^\s*{block}\s+(\\\S+\s|\S+)\s*\(", handle.read(), re.M)
    return [name.strip().lstrip("\\") for name in found]


def without_module(netlist, block, out):
    """The top's netlist, less any stub of the partition that would stand in for its netlist"""
    with open(netlist) as handle:
        text = handle.read()
    stripped, count = re.subn(rf"^\s*module\s+{block}\b.*?^\s*endmodule\b", "", text, flags=re.M | re.S)
    if not count:
        return netlist
    copy = os.path.join(out, os.path.basename(netlist))
    with open(copy, "w") as handle:
        handle.write(stripped)
    print(f"flat timing: a stub of {block} taken out of {netlist}")
    return copy


def hold_uncertainty(out, mode, corner, log):
    """Least hold uncertainty in ps of each clock and between clocks, from the constraints as the session wrote them"""
    scale = None
    with open(log) as handle:
        for line in handle:
            if line.startswith("flat timing time unit:"):
                scale = float(line.split(":")[1]) * 1e12
    path = os.path.join(out, f"constraints_{mode}_{corner}.sdc")
    if scale is None or not os.path.exists(path):
        return None
    clocks = {}
    between = []
    with open(path) as handle:
        for line in handle:
            created = re.match(r"create_(?:generated_)?clock -name (\S+)", line)
            if created:
                clocks.setdefault(created.group(1), [])
            if not line.startswith("set_clock_uncertainty"):
                continue
            words = re.sub(r"[][{}]|\bget_clocks\b", " ", line).split()[1:]
            if "-setup" in words and "-hold" not in words:
                continue
            values = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word)]
            if len(values) != 1:
                raise SystemExit(f"flat timing: unparsed line in {path}: {line.strip()}")
            if any(word.endswith(("from", "to")) for word in words if word.startswith("-")):
                between.append(values[0] * scale)
                continue
            for word in words:
                if not word.startswith("-") and not re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word):
                    clocks.setdefault(word, []).append(values[0] * scale)
    return {name: min(values) if values else 0.0 for name, values in clocks.items()}, between


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-parasitics", help="folder of the top's CORNER.spef")
    parser.add_argument("--block-parasitics", help="folder of the partition's CORNER.spef")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC[,SDC]")
    parser.add_argument("--session", required=True, help="command that runs a Tcl script, followed by LOG SCRIPT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--estimate", action="store_true", help="placed netlists with ideal clocks and no parasitics")
    parser.add_argument("--hold-uncertainty-ps", type=float,
                        help="least hold uncertainty that every clock and clock pair must carry in the constraints")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Check the inputs
    needed = [arguments.top_netlist, arguments.block_netlist]
    if not arguments.estimate:
        if not arguments.top_parasitics or not arguments.block_parasitics:
            fail("parasitics of both levels are needed unless --estimate is given")
        for corner in CORNERS:
            needed.append(os.path.join(arguments.top_parasitics, f"{corner}.spef"))
            needed.append(os.path.join(arguments.block_parasitics, f"{corner}.spef"))
    modes = {}
    for entry in arguments.mode:
        name, _, files = entry.partition("=")
        modes[name] = files.split(",")
        needed += modes[name]
    missing = [path for path in needed if not os.path.exists(path)]
    for path in missing:
        print(f"flat timing: missing {path}")
    if missing:
        fail(f"{len(missing)} inputs are missing, so nothing was timed")
    top_netlist = without_module(arguments.top_netlist, arguments.block, arguments.out)
    instances = partition_instances(top_netlist, arguments.block)
    if not instances:
        fail(f"no instance of {arguments.block} in {arguments.top_netlist}")
    kind = "estimate on placed netlists, ideal clocks, no parasitics" if arguments.estimate else "sign-off parasitics"
    print(f"flat timing: {arguments.top} with {len(instances)} instances of {arguments.block}, {kind}")

    # Time each mode at each corner in a session of its own
    results = []
    weak = []
    for mode, sdc in modes.items():
        for corner in CORNERS:
            log = os.path.join(arguments.out, f"{mode}_{corner}.log")
            environment = dict(os.environ,
                               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=arguments.top,
                               FLAT_NETLISTS=f"{arguments.block_netlist} {top_netlist}",
                               FLAT_SDC=" ".join(sdc), FLAT_INSTANCES=" ".join(instances), FLAT_OUT=arguments.out,
                               FLAT_CLOCK_TREE="0" if arguments.estimate else "1",
                               FLAT_TOP_SPEF="" if arguments.estimate else
                               os.path.join(arguments.top_parasitics, f"{corner}.spef"),
                               FLAT_BLOCK_SPEF="" if arguments.estimate else
                               os.path.join(arguments.block_parasitics, f"{corner}.spef"))
            began = time.time()
            command = arguments.session.split() + [log, "scripts/flat_timing.tcl"]
            status = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL,
                                    stderr=subprocess.STDOUT).returncode
            found = None
            if os.path.exists(log):
                with open(log) as handle:
                    for line in handle:
                        if line.startswith(("flat timing reference:", "flat timing endpoint:")):
                            print(line.rstrip())
                        match = re.search(r"flat timing result: mode (\S+) corner (\S+) setup_ns (\S+) "
                                          r"hold_ns (\S+) setup_tns_ns (\S+)", line)
                        if match:
                            found = tuple(float(value) for value in match.groups()[2:])
            if status != 0 or found is None:
                print(f"flat timing: {mode} at {corner} gave no result (exit {status}), see {log}")
                results.append((mode, corner, None))
                continue
            print(f"flat timing: {mode} at {corner}: setup {found[0]:.4f} ns, hold {found[1]:.4f} ns, "
                  f"{time.time() - began:.0f} s")
            results.append((mode, corner, found))

            # Check that the constraints carry the hold uncertainty asked for
            if arguments.hold_uncertainty_ps is not None:
                uncertainty = hold_uncertainty(arguments.out, mode, corner, log)
                if uncertainty is None:
                    print(f"flat timing: {mode} at {corner} wrote no constraints or time unit, see {log}")
                    weak.append((mode, corner))
                    continue
                clocks, between = uncertainty
                text = ", ".join(f"{name} {value:.1f} ps" for name, value in sorted(clocks.items()))
                if between:
                    text += f", {min(between):.1f} ps at least between clocks"
                print(f"flat timing: hold uncertainty in {mode} at {corner}: {text}")
                if not clocks or min(list(clocks.values()) + between) < arguments.hold_uncertainty_ps:
                    print(f"flat timing: {mode} at {corner} is timed with less than "
                          f"{arguments.hold_uncertainty_ps:.1f} ps of hold uncertainty")
                    weak.append((mode, corner))

    # Write the table
    figures = os.path.join(arguments.out, "figures.txt")
    bad = 0
    with open(figures, "w") as handle:
        handle.write(f"# {kind}\nmode corner setup_ns hold_ns setup_tns_ns\n")
        for mode, corner, found in results:
            if found is None:
                handle.write(f"{mode} {corner} none none none\n")
                bad += 1
                continue
            handle.write(f"{mode} {corner} {found[0]:.4f} {found[1]:.4f} {found[2]:.4f}\n")
            if found[0] < 0 or found[1] < 0:
                bad += 1
    print(open(figures).read().rstrip())
    print(f"flat timing: {len(results) - bad} of {len(results)} sessions met setup and hold, "
          f"{time.time() - start:.0f} s")
    if weak:
        print(f"flat timing: {len(weak)} sessions lack the hold uncertainty asked for")
    if bad or weak:
        print("flat timing: FAIL")
        sys.exit(1)
    print("flat timing: ESTIMATE MET" if arguments.estimate else "flat timing: PASS")


if __name__ == "__main__":
    main()
