#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

PASS_LINE = "BENCH PASS"
FAIL_LINE = "BENCH FAIL"
GATE_LINE = re.compile(
    r"GATE (?P<path>\S+) open=(?P<open>\d+) closed=(?P<closed>\d+) unknown=(?P<unknown>\d+)"
    r" glitches=(?P<glitches>\d+) test_misses=(?P<test_misses>\d+)"
)
OUTPUT_LINE = re.compile(r"OUTPUTS (?P<kind>checkpoint|end) samples=(?P<samples>\d+) hash=(?P<hash>[0-9a-f]{16})")
FIELDS = ("open", "closed", "unknown", "glitches", "test_misses")


def gate_name(monitor_path):
    return monitor_path.rsplit(".", 1)[0]


def read_run(log):
    problems = []
    gates = {}
    outputs = []
    passed = False
    ended = False
    outputs_read = True
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        if line == PASS_LINE:
            passed = True
        elif line.startswith(FAIL_LINE):
            problems.append(f"line {number}: {line}")

        if line.startswith("OUTPUTS"):
            match = OUTPUT_LINE.fullmatch(line)
            if not match or ended:
                problems.append(f"line {number} does not parse or follows the end line: {line}")
                outputs_read = False
                continue
            outputs.append((int(match["samples"]), match["hash"]))
            ended = match["kind"] == "end"

        if line.startswith("GATE"):
            match = GATE_LINE.fullmatch(line)
            if not match:
                problems.append(f"line {number} does not parse: {line}")
                continue
            name = gate_name(match["path"])
            if name in gates:
                problems.append(f"line {number} repeats gate {name}")
                continue
            gates[name] = {field: int(match[field]) for field in FIELDS}
    if not passed:
        problems.append(f"no '{PASS_LINE}' line")
    if not gates:
        problems.append("no gate monitor lines")
    if not ended:
        problems.append("no 'OUTPUTS end' line")

    # outputs that did not read cleanly are not compared
    if not (ended and outputs_read):
        outputs = None
    return gates, outputs, problems


def first_difference(gated, reference):
    pairs = itertools.zip_longest(gated, reference)
    for number, (gated_point, reference_point) in enumerate(pairs, 1):
        if gated_point != reference_point:
            return number, gated_point, reference_point
    return None


def describe(point):
    if point is None:
        return "no line"
    return f"samples={point[0]} hash={point[1]}"


def main():
    parser = argparse.ArgumentParser(description="merge the gate and output monitor lines of several bench runs")
    parser.add_argument("logs", nargs="+", type=Path, help="logs of the gated runs")
    parser.add_argument("--reference", nargs="+", type=Path, required=True, dest="reference_logs",
                        help="logs of the same runs on the sources before gating, matched by file name")
    args = parser.parse_args()

    # a run is its gated log and the reference log of the same name
    reference_logs = {log.stem: log for log in args.reference_logs}
    pairs = {log.stem: (log, reference_logs.pop(log.stem, None)) for log in args.logs}

    failures = []
    failed_runs = set()
    gated_runs = {}
    outputs = {}

    def fail(run, message):
        failures.append(f"FAIL run {run}: {message}")
        failed_runs.add(run)

    for name in reference_logs:
        fail(name, "reference log without a gated run")

    for run, (gated_log, reference_log) in pairs.items():
        if reference_log is None:
            fail(run, "no reference log")
        for log, kind in ((gated_log, "gated"), (reference_log, "reference")):
            if log is None:
                continue
            if not log.is_file():
                fail(run, f"{kind}: no such log {log}")
                continue
            gates, points, problems = read_run(log)
            for problem in problems:
                fail(run, f"{kind}: {problem}")
            if kind == "gated":
                gated_runs[run] = gates
            outputs[run, kind] = points

    # every gated run must see the same gates; the reference has its own, fewer
    names = sorted(set().union(*gated_runs.values()))
    for run, gates in gated_runs.items():
        missing = [name for name in names if name not in gates]
        if gates and missing:
            for name in missing:
                fail(run, f"gated: gate {name} missing")

    # gated and reference outputs must agree at every checkpoint
    for run in pairs:
        gated = outputs.get((run, "gated"))
        reference = outputs.get((run, "reference"))
        if gated is None or reference is None:
            continue
        difference = first_difference(gated, reference)
        if difference:
            number, gated_point, reference_point = difference
            fail(run, f"outputs differ at checkpoint {number}: "
                      f"gated {describe(gated_point)}, reference {describe(reference_point)}")
        else:
            print(f"outputs {run} equal to the reference at {len(gated)} checkpoints ({gated[-1][0]} samples)")

    failed_gates = 0
    for name in names:
        totals = dict.fromkeys(FIELDS, 0)
        open_in = []
        closed_in = []
        for run, gates in gated_runs.items():
            counts = gates.get(name)
            if counts is None:
                continue
            for field in FIELDS:
                totals[field] += counts[field]
            if counts["open"]:
                open_in.append(run)
            if counts["closed"]:
                closed_in.append(run)

        reasons = []
        if not closed_in:
            reasons.append("never closed")
        if not open_in:
            reasons.append("never open")
        for field in ("unknown", "glitches", "test_misses"):
            if totals[field]:
                reasons.append(f"{field}={totals[field]}")
        if reasons:
            failed_gates += 1
            failures.append(f"FAIL gate {name}: {', '.join(reasons)} "
                            f"(open={totals['open']} closed={totals['closed']})")
        else:
            print(f"gate {name} open={totals['open']} closed={totals['closed']} "
                  f"open in {','.join(open_in)} closed in {','.join(closed_in)}")

    for failure in failures:
        print(failure)
    print(f"runs: {len(pairs) - len(failed_runs & set(pairs))} passed, {len(failed_runs)} failed")
    print(f"gates: {len(names) - failed_gates} passed, {failed_gates} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
