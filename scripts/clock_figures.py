#!/usr/bin/env python3
"""Insertion delay, skew and clock-pin slew of each clock domain and partition, timed flat"""

import argparse
import os
import subprocess
import sys
import time

from flat_timing import partition_instances, without_module

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "aclk")
NETWORK_SLEW_PS = 80.0
REGISTER_SLEW_PS = 60.0
REGISTER_SLEW_CORNER = "TT"
SESSION_LIMIT_S = 1800


def fail(message):
    """Stop with exit 2, which tells a check that could not run from one that failed"""
    print(f"clock figures: {message}")
    print("clock figures: FAIL, could not run")
    sys.exit(2)


def read_table(path, corner, instances):
    """Rows of one corner's table, keyed by (kind, clock, group)"""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[0] not in ("registers", "network"):
                fail(f"{path} line {number} is not a table row: {line.rstrip()}")
            kind, clock, group, count = fields[:4]
            try:
                if kind == "registers":
                    times = [float(value) * 1e12 for value in fields[4:8]]
                    rows[(kind, clock, group)] = (int(count), *times, fields[8])
                else:
                    rows[(kind, clock, group)] = (int(count), int(fields[4]), float(fields[7]) * 1e12, fields[8])
            except ValueError:
                fail(f"{path} line {number} has a field that is not a number: {line.rstrip()}")
    for clock in CLOCKS:
        for kind, group in [("network", "all"), ("registers", "all"), ("registers", "top")]:
            if (kind, clock, group) not in rows:
                fail(f"{path} has no {kind} row of {clock} for {group} at {corner}")
    for instance in instances:
        if ("registers", "clk", instance) not in rows:
            fail(f"{path} has no registers of {instance} on clk at {corner}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of the top's CORNER.spef")
    parser.add_argument("--block-parasitics", required=True, help="folder of the partition's CORNER.spef")
    parser.add_argument("--sdc", action="append", required=True, help="the functional mode's constraints")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default: every corner")
    parser.add_argument("--session", required=True, help="command that runs a Tcl script, followed by LOG SCRIPT")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    corners = arguments.corner or list(CORNERS)

    # Check the inputs
    needed = [arguments.top_netlist, arguments.block_netlist] + arguments.sdc
    for corner in corners:
        needed.append(os.path.join(arguments.top_parasitics, f"{corner}.spef"))
        needed.append(os.path.join(arguments.block_parasitics, f"{corner}.spef"))
    missing = [path for path in needed if not os.path.exists(path)]
    for path in missing:
        print(f"clock figures: missing {path}")
    if missing:
        fail(f"{len(missing)} inputs are missing, so nothing was timed")
    top_netlist = without_module(arguments.top_netlist, arguments.block, arguments.out)
    instances = partition_instances(top_netlist, arguments.block)
    if not instances:
        fail(f"no instance of {arguments.block} in {arguments.top_netlist}")
    print(f"clock figures: {arguments.top} with {len(instances)} instances of {arguments.block}, "
          f"constraints {' '.join(arguments.sdc)}")

    # Time each corner in a session of its own
    tables = {}
    for corner in corners:
        log = os.path.join(arguments.out, f"clock_{corner}.log")
        table = os.path.join(arguments.out, f"clock_{corner}.tsv")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ,
                           FLAT_MODE="func", FLAT_CORNER=corner, FLAT_TOP=arguments.top,
                           FLAT_NETLISTS=f"{arguments.block_netlist} {top_netlist}",
                           FLAT_SDC=" ".join(arguments.sdc), FLAT_INSTANCES=" ".join(instances),
                           FLAT_OUT=arguments.out, FLAT_CLOCK_TREE="1",
                           FLAT_TOP_SPEF=os.path.join(arguments.top_parasitics, f"{corner}.spef"),
                           FLAT_BLOCK_SPEF=os.path.join(arguments.block_parasitics, f"{corner}.spef"),
                           CLOCK_TABLE=table, CLOCK_SLEW_LIMIT=str(NETWORK_SLEW_PS))
        began = time.time()
        print(f"clock figures: timing {corner}")
        try:
            status = subprocess.run(arguments.session.split() + [log, "scripts/clock_figures.tcl"], env=environment,
                                    stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"the session at {corner} ran past {SESSION_LIMIT_S} s, see {log}")
        if status != 0 or not os.path.exists(table):
            fail(f"the session at {corner} gave no table (exit {status}), see {log}")
        tables[corner] = read_table(table, corner, instances)
        print(f"clock figures: {corner} read in {time.time() - began:.0f} s")

    # Print the table
    print(f"{'corner':6} {'clock':5} {'registers':9} {'of':>7} {'insertion min':>13} {'mean':>7} {'max':>7} "
          f"{'skew':>6} {'worst clock-pin slew':>20}")
    for corner in corners:
        for clock in CLOCKS:
            groups = ["top"] + [instance for instance in instances if ("registers", clock, instance) in tables[corner]]
            for group in groups + ["all"]:
                count, low, mean, high, slew, _ = tables[corner][("registers", clock, group)]
                print(f"{corner:6} {clock:5} {group:9} {count:7d} {low:13.1f} {mean:7.1f} {high:7.1f} "
                      f"{high - low:6.1f} {slew:20.1f}")
            count, over, slew, pin = tables[corner][("network", clock, "all")]
            print(f"{corner:6} {clock:5} {'network':9} {count:7d} {'':13} {'':7} {'':7} {'':6} {slew:20.1f}  "
                  f"{pin}, {over} pins over {NETWORK_SLEW_PS:.0f} ps")
    print("insertion delay, skew and slew in ps; latency is midway between early and late, as the port budgets take it")

    # Judge the slews
    failed = 0
    for corner in corners:
        for clock in CLOCKS:
            count, over, slew, pin = tables[corner][("network", clock, "all")]
            passed = slew <= NETWORK_SLEW_PS
            failed += not passed
            print(f"clock figures: {'pass' if passed else 'FAIL'} {corner} {clock} every clock pin at most "
                  f"{NETWORK_SLEW_PS:.0f} ps, {over} of {count} over, worst {slew:.1f} ps at {pin}")
    if REGISTER_SLEW_CORNER in corners:
        for clock in CLOCKS:
            count, *_, slew, pin = tables[REGISTER_SLEW_CORNER][("registers", clock, "all")]
            passed = slew <= REGISTER_SLEW_PS
            failed += not passed
            print(f"clock figures: {'pass' if passed else 'FAIL'} {REGISTER_SLEW_CORNER} {clock} register clock pins "
                  f"at most {REGISTER_SLEW_PS:.0f} ps, worst {slew:.1f} ps at {pin}")
    print(f"clock figures: {len(corners)} corners in {time.time() - start:.0f} s")
    if failed:
        print("clock figures: FAIL")
        sys.exit(1)
    if REGISTER_SLEW_CORNER not in corners:
        fail(f"the register clock pins were not judged, since {REGISTER_SLEW_CORNER} was not timed")
    print("clock figures: PASS")


if __name__ == "__main__":
    main()
