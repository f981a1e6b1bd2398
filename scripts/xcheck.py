#!/usr/bin/env python3
"""Four-state reset check of RTL or a netlist"""

import argparse
import os
import re
import subprocess
import sys
import time

from cell_models import defined_modules, extra_models, liberty_models


def apply_case(sources, path, out):
    """Copy the source that a bad input names, with its change"""
    fields = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, _, value = line.partition(":")
            fields[key.strip()] = value.strip()
    for key in ("file", "replace", "with"):
        if key not in fields:
            raise SystemExit(f"xcheck: case {path} has no {key} line")
    if fields["file"] not in sources:
        raise SystemExit(f"xcheck: case {path} names {fields['file']}, which is not simulated")
    with open(fields["file"]) as handle:
        text = handle.read()
    changed, count = re.subn(fields["replace"], fields["with"].encode().decode("unicode_escape"), text,
                             count=int(fields.get("count", "1")), flags=re.M)
    if not count:
        raise SystemExit(f"xcheck: case {path}: the pattern matches nothing in {fields['file']}")
    copy = os.path.join(out, "case_" + os.path.basename(fields["file"]))
    with open(copy, "w") as handle:
        handle.write(changed)
    print(f"xcheck: case {path} applied to a copy of {fields['file']}")
    return [copy if source == fields["file"] else source for source in sources]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--sources", nargs="+", required=True, help="package, design and macro models")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--simulate", required=True, help="hook: LOG TOP FILELIST")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="a bad input, which must fail")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Check the inputs
    for path in arguments.sources + [arguments.bench]:
        if not os.path.exists(path):
            print(f"xcheck: missing {path}")
            sys.exit(1)
    sources = arguments.sources
    if arguments.case:
        sources = apply_case(sources, arguments.case, arguments.out)

    # Write the cell models and the file list
    cells = liberty_models(os.path.join(os.path.dirname(arguments.out.rstrip("/")), "models"), arguments.liberty)
    extra = extra_models(arguments.out, sources, defined_modules(cells))
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([cells, extra] + sources + [arguments.bench]) + "\n")

    # Simulate
    log = os.path.join(arguments.out, "sim.log")
    print(f"xcheck: simulating {arguments.top} on {len(sources)} sources")
    result = subprocess.run(arguments.simulate.split() + [log, arguments.top, file_list])
    verdict = None
    unknown = []
    if os.path.exists(log):
        with open(log) as handle:
            for line in handle:
                if re.match(r"^xcheck: \S+ is ", line):
                    unknown.append(line.rstrip())
                found = re.match(r"^xcheck: (PASS|FAIL)\s*$", line)
                if found:
                    verdict = found.group(1)
    for line in unknown[:20]:
        print(line)
    if len(unknown) > 20:
        print(f"xcheck: {len(unknown) - 20} more unknown outputs in {log}")
    if verdict is None:
        if os.path.exists(log):
            with open(log) as handle:
                errors = [line.rstrip() for line in handle if "error" in line.lower()]
            for line in errors[:5]:
                print(line)
        print(f"xcheck: the bench gave no verdict (exit {result.returncode}), see {log}")
        sys.exit(1)
    print(f"xcheck: {arguments.top} {verdict} with {len(unknown)} unknown outputs, {time.time() - start:.0f} s")
    if verdict != "PASS" or result.returncode != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
