#!/usr/bin/env python3
# Murphi model runs

import argparse
import pathlib
import re
import subprocess
import sys
import time

MODEL_DIR = pathlib.Path(__file__).resolve().parent
THREADS = 4
TIME_LIMIT_S = 300

# Each run sets some of the model's constants. A run with an expected message
# must stop on exactly that message, which shows the model catches the fault
# that the constant brings back.
# The AXI write runs beside the smallest size only, to keep the others fast.
SIZES = {
    "2w2b1r": {"WAVES": "2", "BANKS": "2", "REGISTERS": "1", "AXI": "false"},
    "2w1b2r": {"WAVES": "2", "BANKS": "1", "REGISTERS": "2", "AXI": "false"},
    "1w2b2r": {"WAVES": "1", "BANKS": "2", "REGISTERS": "2", "AXI": "true"},
}

# Three entries of one header SRAM with uniform registers only, for the
# header store, and two entries with slots, overflow and backpressure.
HEADERS = {"ENTRIES": "3", "SRAM0_ENTRIES": "3", "GRANULES": "false", "SLOTS": "7",
           "BACKPRESSURE": "false", "PAIRS": "3"}
SLOTS = {"ENTRIES": "2", "SRAM0_ENTRIES": "1", "GRANULES": "true", "SLOTS": "2",
         "BACKPRESSURE": "true", "PAIRS": "1", "OUTSTANDING": "2"}

RUNS = []
for size, constants in SIZES.items():
    RUNS.append(("park_resume_%s" % size, "park_resume", constants, None))
    RUNS.append(("park_resume_%s_live" % size, "park_resume", dict(constants, RESETS="false"), None))
RUNS += [
    ("park_resume_shared_valid", "park_resume", dict(SIZES["1w2b2r"], PER_BANK_VALID="false"),
     "fill of an empty entry"),
    ("park_resume_park_during_resume", "park_resume",
     dict(SIZES["1w2b2r"], PARK_WAITS_FOR_RESUME="false"),
     "spill of a register that has not returned from its resume"),
    ("header_buffer", "header_buffer", {"WAITING": "3"}, None),
    ("header_buffer_two_places", "header_buffer", {"WAITING": "2"}, None),
    ("header_buffer_one_place", "header_buffer", {"WAITING": "1"}, "header buffer overflow"),
    ("report_queue", "report_queue", {"REPORTS": "8"}, None),
    ("report_queue_five_places", "report_queue", {"REPORTS": "5"}, None),
    ("report_queue_four_places", "report_queue", {"REPORTS": "4"}, "stored report queue overflow"),
    ("bank_pipeline_headers", "bank_pipeline", HEADERS, None),
    ("bank_pipeline_slots", "bank_pipeline", SLOTS, None),
    ("bank_pipeline_newest_header_first", "bank_pipeline", dict(HEADERS, DRAIN_OLDEST="false", DRAIN_CHECK="false"),
     "fill read a header other than the newest of its entry"),
]


def set_constants(text, constants):
    for name, value in constants.items():
        pattern = re.compile(r"^(\s*%s:\s*)[^;]+;" % name, re.MULTILINE)
        text, count = pattern.subn(r"\g<1>%s;" % value, text)
        if count != 1:
            raise SystemExit("constant %s not found exactly once" % name)
    return text


def render_trace(output):
    """List the rules of a counterexample, one a line, with the operation
    that each clock edge of the bank pipeline issued."""
    values = {}
    lines = []
    cycle = 0
    steps = output.split("----------")
    for step in steps:
        rule = re.search(r'^(Rule "([^"]+)"(.*) fired\.|Startstate .* fired\.)', step, re.MULTILINE)
        for name, value in re.findall(r"^(\S+):(\S+)$", step, re.MULTILINE):
            values[name] = value
        if not rule:
            continue
        text = rule.group(0)
        if rule.group(2) == "clock" and "bank.check.valid" in values:
            cycle += 1
            issued = "none"
            if values.get("bank.check.valid") == "true":
                kind = "spill" if values.get("bank.check.spill") == "true" else \
                    "fill (%s)" % values.get("bank.check.kind", "?").lower()
                issued = "%s of entry %s" % (kind, values.get("bank.check.entry", "?"))
            text = "cycle %d: issued %s, %s headers waiting (%s)" % (
                cycle, issued, values.get("bank.waiting_count", "?"), rule.group(3).strip(", "))
        lines.append(text)
    failure = re.search(r"error trace for the error:\s*\n\s*([^\n]+)", output)
    if failure:
        if lines:
            lines[-1] += ", where it fails"
        lines.append(failure.group(1).strip())
    return "\n".join(lines) + "\n"


def run_one(build, name, model, constants, expected):
    source = set_constants((MODEL_DIR / (model + ".m")).read_text(), constants)
    model_path = build / (name + ".m")
    model_path.write_text(source)
    c_path = build / (name + ".c")
    binary = build / name
    log_path = build / (name + ".log")

    # generate and compile the checker
    subprocess.run(["rumur", "--threads", str(THREADS), "--deadlock-detection", "stuck",
                    "--output", str(c_path), str(model_path)], check=True)
    subprocess.run(["cc", "-std=gnu11", "-O2", "-mcx16", "-o", str(binary), str(c_path),
                    "-lpthread"], check=True)

    # check the model
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT_S)
        output = result.stdout
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if expired.stdout else ""
        timed_out = True
    seconds = time.monotonic() - start
    log_path.write_text(output)
    if "error trace" in output:
        (build / (name + ".trace")).write_text(render_trace(output))

    states = re.search(r"^\s*(\d+) states, (\d+) rules fired", output, re.MULTILINE)
    failure = re.search(r"error trace for the error:\s*\n\s*([^\n]+)", output) or \
        re.search(r"^\s*(\S[^\n]*(?:violated|deadlock)[^\n]*)", output, re.MULTILINE)
    clean = "No error found." in output and states is not None
    message = failure.group(1).strip() if failure else ""

    if timed_out:
        verdict = "FAIL (time limit of %d s)" % TIME_LIMIT_S
        passed = False
    elif expected is None:
        passed = clean and result.returncode == 0
        verdict = "PASS" if passed else "FAIL %s" % (message or "(no summary)")
    else:
        passed = (not clean) and expected in message
        verdict = ("PASS (found: %s)" % expected) if passed else \
                  "FAIL (expected '%s', got %s)" % (expected, message or "no error")
    count = states.group(1) if states else "?"
    print("%-34s %12s states %7.1f s  %s" % (name, count, seconds, verdict), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/murphi")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    selected = [run for run in RUNS if not arguments.names or run[0] in arguments.names]
    if not selected:
        raise SystemExit("no run selected")
    passed = 0
    failed = 0
    for name, model, constants, expected in selected:
        print("checking %s" % name, flush=True)
        if run_one(build, name, model, constants, expected):
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
