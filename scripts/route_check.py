#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def metric(logs, step, name):
    file = logs / f"{step}.json"
    if not file.exists():
        raise SystemExit(f"route_check: {file} is missing")
    values = json.loads(file.read_text())
    if name not in values:
        raise SystemExit(f"route_check: {file} has no {name}")
    return float(values[name])


def report_lines(path):
    if not path.exists():
        raise SystemExit(f"route_check: {path} is missing")
    return enumerate(path.read_text().splitlines(), 1)


def unreadable(path, number, line):
    raise SystemExit(f"route_check: {path}:{number}: cannot read '{line}'")


# router DRC report, in which each violation has a type, a source and a box line
DRC_SOURCES = re.compile(r"\tsrcs:( \S+)* *")
DRC_BOX = re.compile(r"\tbbox = \( *-?[\d.]+, *-?[\d.]+ *\) - \( *-?[\d.]+, *-?[\d.]+ *\) on Layer \S+ *")


def drc_violations(path):
    count = 0
    open_entry = False
    for number, line in report_lines(path):
        if line.startswith("violation type: ") and not open_entry:
            count += 1
            open_entry = True
        elif open_entry and DRC_SOURCES.fullmatch(line):
            pass
        elif open_entry and DRC_BOX.fullmatch(line):
            open_entry = False
        else:
            unreadable(path, number, line)
    if open_entry:
        raise SystemExit(f"route_check: {path} ends inside a violation")
    return count


# antenna report, which lists each violating net with its pins, layers and ratios
ANTENNA_LINES = [
    re.compile(r"Net: \S+"),
    re.compile(r"  Pin: +\S+ \(\S+\)"),
    re.compile(r"    Layer: \S+"),
    re.compile(r"      (Partial|Cumulative) area ratio: +[\d.]+"),
    re.compile(r"      Required ratio: +[\d.]+ \((Gate|Side|Cumulative|Cumulative side) area\)( \(VIOLATED\))? *"),
    re.compile(r" *"),
]


def antenna_nets(path):
    nets = {}
    net = None
    for number, line in report_lines(path):
        if not any(pattern.fullmatch(line) for pattern in ANTENNA_LINES):
            unreadable(path, number, line)
        if line.startswith("Net: "):
            net = line.split()[1]
            nets[net] = 0
        elif net is None and line.strip():
            unreadable(path, number, line)
        elif "(VIOLATED)" in line:
            nets[net] += 1
    clean = [name for name, violated in nets.items() if not violated]
    if clean:
        raise SystemExit(f"route_check: {path} lists net {clean[0]} without a violated ratio")
    return len(nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    # the final report of the layout that is handed off, after the ECO; the router's own logs by default
    parser.add_argument("--final-logs", type=pathlib.Path)
    # the router's DRC and antenna reports of the ECO's own routing
    parser.add_argument("--eco-drc", required=True, type=pathlib.Path)
    parser.add_argument("--eco-antennas", required=True, type=pathlib.Path)
    args = parser.parse_args()
    final_logs = args.final_logs or args.logs

    listed = pending_keys(args.pending)
    figures = [
        ("route_drc", metric(args.logs, "5_2_route", "detailedroute__route__drc_errors"), "router DRC violations", lambda v: v == 0),
        ("route_antenna", metric(args.logs, "5_2_route", "detailedroute__antenna__violating__nets"), "nets with antenna violations", lambda v: v == 0),
        ("eco_drc", drc_violations(args.eco_drc), "router DRC violations of the ECO", lambda v: v == 0),
        ("eco_antenna", antenna_nets(args.eco_antennas), "nets with antenna violations after the ECO", lambda v: v == 0),
        ("route_setup", metric(final_logs, "6_report", "finish__timing__setup__ws"), "worst setup slack (ns)", lambda v: v >= 0),
        ("route_hold", metric(final_logs, "6_report", "finish__timing__hold__ws"), "worst hold slack (ns)", lambda v: v >= 0),
    ]

    # the router's own report must exist, and an empty one means no violation
    drc_report = args.reports / "5_route_drc.rpt"
    if not drc_report.exists():
        raise SystemExit(f"route_check: {drc_report} is missing")

    failed = False
    for key, value, text, good in figures:
        if good(value):
            state = "pass"
        elif key in listed:
            state = "pending"
        else:
            state = "FAIL"
            failed = True
        print(f"{state:8s}{key:16s}{text}: {value:g}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
