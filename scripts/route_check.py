#!/usr/bin/env python3
import argparse
import json
import pathlib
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    # the final report of the layout that is handed off, after the ECO; the router's own logs by default
    parser.add_argument("--final-logs", type=pathlib.Path)
    args = parser.parse_args()
    final_logs = args.final_logs or args.logs

    listed = pending_keys(args.pending)
    figures = [
        ("route_drc", metric(args.logs, "5_2_route", "detailedroute__route__drc_errors"), "router DRC violations", lambda v: v == 0),
        ("route_antenna", metric(args.logs, "5_2_route", "detailedroute__antenna__violating__nets"), "nets with antenna violations", lambda v: v == 0),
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
