#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

# groups: title, modules, units (instances of the top, or an NCO inside one)
GROUPS = [
    ("Lanes", "lane_array, corr_lane, clock_gate", ["u_lane_array"]),
    ("Partial-sum store", "partial_sum_store, store_bank, energy_unit", ["u_partial_sum_store"]),
    ("Front end", "sample_frontend with its carrier NCO, sine_table", ["u_sample_frontend"]),
    ("Tracking", "code_tracking less its code NCO, correlator, discriminator, loop_filter",
     ["u_code_tracking", "u_loop_filter"]),
    ("Code NCOs", "code_nco of acquisition (in acq_control), tracking (in code_tracking) and aggressor "
     "(in aggressor_gen)", ["u_acq_control/u_code_nco", "u_code_tracking/u_nco", "u_aggressor_gen/u_nco"]),
    ("Aggressor", "aggressor_gen with its Doppler NCO and less its code NCO, doppler_table, clock_gate",
     ["u_aggressor_gen"]),
    ("Code memory", "code_memory, code_reader", ["u_code_memory"]),
    ("Control", "clock_reset, clock_mux, sync_cell, axi_lite_slave, register_file, core_bridge, event_port, "
     "acq_control less its code NCO", ["u_clock_reset", "u_axi_lite_slave", "u_register_file", "u_core_bridge",
                                      "u_event_port", "u_acq_control"]),
    ("Top level", "barbel_pae", ["top"]),
]
COLUMNS = ["unit", "cells", "cell_area", "macros", "macro_area"]
LIMIT = 0.01


class TableError(Exception):
    pass


def read_report(path, mode):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise TableError(f"{path}: no rows")
    header = lines[0].split()
    if len(header) != 5 or header[:2] != ["#", "mode"] or header[3] != "lanes" or header[2] != mode:
        raise TableError(f"{path}:1: expected '# mode {mode} lanes N', got '{lines[0]}'")
    if lines[1].split("\t") != COLUMNS:
        raise TableError(f"{path}:2: unexpected columns '{lines[1]}'")
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: cannot parse '{line}'")
        try:
            rows[fields[0]] = (int(fields[1]), float(fields[2]), int(fields[3]), float(fields[4]))
        except ValueError:
            raise TableError(f"{path}:{number}: cannot parse '{line}'")
    return int(header[4]), rows


def run_state():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "constraints", "tools"],
                             capture_output=True, text=True, check=True)
    rtl = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], capture_output=True, text=True, check=True)
    state = f"commit {commit.stdout.strip()} (RTL of {rtl.stdout.strip()})"
    if changed.stdout.strip():
        folders = sorted({line[3:].split("/")[0] for line in changed.stdout.splitlines()})
        state += " with uncommitted changes in " + ", ".join(f + "/" for f in folders)
    return state


def share(difference, total):
    return f"{difference:+,.0f} ({100 * difference / total:+.2f}%)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--units", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    flat_lanes, flat = read_report(args.flat, "flat")
    lanes, units = read_report(args.units, "units")
    if flat_lanes != lanes:
        raise TableError(f"LANES differ between the runs: {flat_lanes} and {lanes}")
    if list(flat) != ["top"]:
        raise TableError(f"{args.flat}: expected one row 'top', got {', '.join(flat)}")
    flat_cells, flat_cell_area, flat_macros, flat_macro_area = flat["top"]

    # every unit in exactly one group
    named = [unit for _, _, members in GROUPS for unit in members]
    unknown = sorted(set(units) - set(named))
    if unknown:
        raise TableError(f"{args.units}: units in no group: {', '.join(unknown)}")
    missing = sorted(set(named) - set(units))
    if missing:
        raise TableError(f"{args.units}: units without cells: {', '.join(missing)}")

    rows = []
    for title, modules, members in GROUPS:
        cells = sum(units[unit][0] for unit in members)
        area = sum(units[unit][1] for unit in members)
        rows.append((title, modules, f"{cells:,}", f"{area:,.0f}"))
    cells = sum(row[0] for row in units.values())
    cell_area = sum(row[1] for row in units.values())
    macros = sum(row[2] for row in units.values())
    macro_area = sum(row[3] for row in units.values())
    if macros != flat_macros:
        raise TableError(f"macros differ between the runs: {flat_macros} and {macros}")
    rows.append(("SRAMs", f"sram_512x64, {macros} macros", "", f"{macro_area:,.0f}"))

    cell_difference = cells - flat_cells
    area_difference = cell_area + macro_area - flat_cell_area - flat_macro_area
    if abs(cell_difference) > LIMIT * flat_cells or abs(area_difference) > LIMIT * (flat_cell_area + flat_macro_area):
        raise TableError(f"the groups sum to {cells} cells and {cell_area + macro_area:.1f} um2, more than "
                         f"{LIMIT:.0%} from the flat run's {flat_cells} cells and "
                         f"{flat_cell_area + flat_macro_area:.1f} um2")
    rows.append(("Sum of the groups", "", f"{cells:,}", f"{cell_area + macro_area:,.0f}"))
    rows.append(("Flat synthesis", "", f"{flat_cells:,}", f"{flat_cell_area + flat_macro_area:,.0f}"))
    rows.append(("Sum less flat", "", share(cell_difference, flat_cells),
                 share(area_difference, flat_cell_area + flat_macro_area)))

    text = [
        f".. Generated by scripts/size_table.py with ``make unit-sizes`` (LANES = {lanes}), from its two synthesis",
        f"   runs on {run_state()}. Do not edit. Included in the specification, so it holds no title.",
        "",
        f"The table gives the standard cells and cell area of each group of units after synthesis at ``LANES`` = {lanes},",
        "at the slow corner with the options of the flow.",
        "The flat run repeats the synthesis of the flow. A second run keeps every module and optimizes over their",
        "borders, so that each cell keeps the path of its unit, and its groups are summed here.",
        f"Its sum must lie within {LIMIT:.0%} of the flat run in cells and in area.",
        "The standard cells inside the SRAM wrappers count with the unit that holds the wrapper, and the SRAM row",
        "gives the area of the macros only.",
        "In the second run the clock_reset instance and its clock muxes are flattened, because the constraints",
        "find the divided clocks by their flat names. Its registers and kit cells still count under control,",
        "but the rest of its logic falls to the top level row, with the code selects, the tie cells and the",
        "buffers, inverters and gates that the run places on nets between units.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Modules",
        "     - Cells",
        "     - Area (um2)",
    ]
    for row in rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {field}" if field else "     -" for field in row[1:])
    args.output.write_text("\n".join(text) + "\n")
    print(f"{args.output}: {cells} cells in the groups, {flat_cells} flat, difference {share(cell_difference, flat_cells)}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, subprocess.CalledProcessError) as error:
        print(f"size_table: {error}", file=sys.stderr)
        sys.exit(1)
