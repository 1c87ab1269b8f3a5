#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PASS_LINE = "BENCH PASS"
FAIL_LINE = "BENCH FAIL"
GATE_LINE = re.compile(
    r"GATE (?P<path>\S+) open=(?P<open>\d+) closed=(?P<closed>\d+) unknown=(?P<unknown>\d+)"
    r" glitches=(?P<glitches>\d+) test_misses=(?P<test_misses>\d+)"
)
FIELDS = ("open", "closed", "unknown", "glitches", "test_misses")


def gate_name(monitor_path):
    return monitor_path.rsplit(".", 1)[0]


def read_run(log):
    problems = []
    gates = {}
    passed = False
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        if line == PASS_LINE:
            passed = True
        elif line.startswith(FAIL_LINE):
            problems.append(f"line {number}: {line}")
        if not line.startswith("GATE"):
            continue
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
    return gates, problems


def main():
    parser = argparse.ArgumentParser(description="merge the gate monitor lines of several bench runs")
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()

    failures = []
    failed_runs = set()
    runs = {}
    for log in args.logs:
        if not log.is_file():
            failures.append(f"FAIL run {log}: no such log")
            failed_runs.add(log)
            continue
        gates, problems = read_run(log)
        failures += [f"FAIL run {log}: {problem}" for problem in problems]
        if problems:
            failed_runs.add(log)
        runs[log] = gates

    # every run must see the same gates
    names = sorted(set().union(*runs.values()))
    for log, gates in runs.items():
        missing = [name for name in names if name not in gates]
        if gates and missing:
            failures += [f"FAIL run {log}: gate {name} missing" for name in missing]
            failed_runs.add(log)

    failed_gates = 0
    for name in names:
        totals = dict.fromkeys(FIELDS, 0)
        open_runs = []
        closed_runs = []
        for log, gates in runs.items():
            counts = gates.get(name)
            if counts is None:
                continue
            for field in FIELDS:
                totals[field] += counts[field]
            if counts["open"]:
                open_runs.append(log.stem)
            if counts["closed"]:
                closed_runs.append(log.stem)

        reasons = []
        if not closed_runs:
            reasons.append("never closed")
        if not open_runs:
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
                  f"open in {','.join(open_runs)} closed in {','.join(closed_runs)}")

    for failure in failures:
        print(failure)
    print(f"runs: {len(args.logs) - len(failed_runs)} passed, {len(failed_runs)} failed")
    print(f"gates: {len(names) - failed_gates} passed, {failed_gates} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
