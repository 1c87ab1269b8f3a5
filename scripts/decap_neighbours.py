#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.rdb as rdb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
ROW_HEIGHT = 3780
RAIL_WIDTH = 440
METAL1 = (8, 0)
GAP_X = 4800
GAP_Y = 3780
BLOCKS_PER_LINE = 16
HALO_RUN = 4800

DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]
FILLS = ["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"]

# sg13g2_decap_8 is seven sites wide, so its stand-in is made of three fill cells
STAND_INS = {
    "sg13g2_decap_4": ["sg13g2_fill_4"],
    "sg13g2_decap_8": ["sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"],
}

# each row type with its plain and mirrored cell orientation
ROW_ORIENTS = {"N": ["N", "FN"], "FS": ["FS", "S"]}
OTHER_ROW = {"N": "FS", "FS": "N"}


def cell_widths():
    widths = {}
    name = None
    with open(os.path.join(KIT, "lef", "sg13g2_stdcell.lef")) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                widths[name] = round(float(match.group(1)) * 1000)
    return widths


def used_cells(def_path):
    names = set()
    inside = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[2])
    return names


def placement(orient, x, y, width):
    if orient == "N":
        return db.Trans(db.Trans.R0, x, y)
    if orient == "FN":
        return db.Trans(db.Trans.M90, x + width, y)
    if orient == "FS":
        return db.Trans(db.Trans.M0, x, y + ROW_HEIGHT)
    if orient == "S":
        return db.Trans(db.Trans.R180, x + width, y + ROW_HEIGHT)
    raise ValueError(orient)


class Builder:
    def __init__(self, layout, top, widths, control):
        self.layout = layout
        self.top = top
        self.widths = widths
        self.control = control
        self.metal1 = layout.layer(*METAL1)

    def place(self, name, orient, x, y):
        cell = self.layout.cell(name)
        width = self.widths[name]
        trans = placement(orient, x, y, width)
        self.top.insert(db.CellInstArray(cell.cell_index(), trans))
        return width

    def place_spacer(self, decap, orient, x, y):
        if not self.control:
            return self.place(decap, orient, x, y)
        parts = STAND_INS[decap]

        # a mirrored stand-in takes its parts in reverse order, as one wide cell would be mirrored
        if orient in ("FN", "S"):
            parts = list(reversed(parts))
        start = x
        for part in parts:
            x += self.place(part, orient, x, y)
        return x - start

    def rails(self, x0, x1, y0, rows):
        for index in range(rows + 1):
            y = y0 + index * ROW_HEIGHT
            box = db.Box(x0, y - RAIL_WIDTH // 2, x1, y + RAIL_WIDTH // 2)
            self.top.shapes(self.metal1).insert(box)


def build(args):
    widths = cell_widths()
    layout = db.Layout()
    layout.read(os.path.join(KIT, "gds", "sg13g2_stdcell.gds"))

    targets = {name for name in used_cells(args.def_file) if layout.has_cell(name)}
    targets |= set(DECAPS) | set(FILLS)
    skipped = sorted(name for name in used_cells(args.def_file) if not layout.has_cell(name))
    targets = sorted(targets)

    os.makedirs(args.out, exist_ok=True)
    blocks = []
    for control in (False, True):
        test_layout = db.Layout()
        test_layout.assign(layout)
        top = test_layout.create_cell("decap_neighbours")
        builder = Builder(test_layout, top, widths, control)
        blocks = []
        x = y = 0
        line_height = 0
        count = 0

        def advance(width, height):
            nonlocal x, y, line_height, count
            count += 1
            line_height = max(line_height, height)
            x += width + GAP_X
            if count % BLOCKS_PER_LINE == 0:
                x = 0
                y += line_height + GAP_Y
                line_height = 0

        # target cell between two spacers, spacers in the rows above and below
        for target in targets:
            for decap in DECAPS:
                for row in ("N", "FS"):
                    for cell_orient in ROW_ORIENTS[row]:
                        for mirrored in (0, 1):
                            spacer_orient = ROW_ORIENTS[row][mirrored]
                            outer_orient = ROW_ORIENTS[OTHER_ROW[row]][mirrored]
                            spacer = widths[decap]
                            middle_y = y + ROW_HEIGHT
                            builder.place_spacer(decap, spacer_orient, x, middle_y)
                            cell_x0 = x + spacer
                            builder.place(target, cell_orient, cell_x0, middle_y)
                            cell_x1 = cell_x0 + widths[target]
                            builder.place_spacer(decap, spacer_orient, cell_x1, middle_y)
                            copies = math.ceil((cell_x1 + spacer - x) / spacer)
                            for row_y in (y, y + 2 * ROW_HEIGHT):
                                for index in range(copies):
                                    builder.place_spacer(decap, outer_orient, x + index * spacer, row_y)
                            block_x1 = x + copies * spacer
                            builder.rails(x, block_x1, y, 3)
                            blocks.append({
                                "kind": "pair", "target": target, "decap": decap, "row": row,
                                "target_orient": cell_orient, "decap_orient": spacer_orient,
                                "box": [x, y, block_x1, y + 3 * ROW_HEIGHT],
                                "cell": [cell_x0, middle_y, cell_x1, middle_y + ROW_HEIGHT],
                            })
                            advance(block_x1 - x, 3 * ROW_HEIGHT)

        # lone spacer at a row end, bare and with the rails running on past it as beside a halo
        for decap in DECAPS:
            for row in ("N", "FS"):
                for orient in ROW_ORIENTS[row]:
                    for kind in ("row_end", "halo_edge"):
                        run = HALO_RUN if kind == "halo_edge" else 0
                        spacer_x0 = x + run
                        spacer_x1 = spacer_x0 + widths[decap]
                        block_x1 = spacer_x1 + run
                        row_top = y + ROW_HEIGHT
                        builder.place_spacer(decap, orient, spacer_x0, y)
                        builder.rails(x, block_x1, y, 1)
                        blocks.append({
                            "kind": kind, "target": "", "decap": decap, "row": row,
                            "target_orient": "", "decap_orient": orient,
                            "box": [x, y, block_x1, row_top],
                            "cell": [spacer_x0, y, spacer_x1, row_top],
                        })
                        advance(block_x1 - x, ROW_HEIGHT)

        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        name = "fill" if control else "decap"
        test_layout.write(os.path.join(args.out, name + ".gds"), options)
        print(f"{name}.gds: {len(blocks)} blocks, {top.child_instances()} instances")

    with open(os.path.join(args.out, "blocks.json"), "w") as out:
        json.dump({"unit": "nm", "targets": targets, "skipped": skipped, "blocks": blocks}, out, indent=1)
    print(f"{len(targets)} target cells, not in the library: {' '.join(skipped) or 'none'}")


def zone(block, point):
    x, y = point
    cx0, cy0, cx1, cy1 = block["cell"]
    near = 300
    if y < cy0 - near:
        row = "below"
    elif y > cy1 + near:
        row = "above"
    elif abs(y - cy0) <= near:
        row = "bottom edge"
    elif abs(y - cy1) <= near:
        row = "top edge"
    else:
        row = "row"
    if abs(x - cx0) <= near:
        column = "left edge"
    elif abs(x - cx1) <= near:
        column = "right edge"
    elif x < cx0:
        column = "left"
    elif x > cx1:
        column = "right"
    else:
        column = "inside"
    return f"{row}/{column}"


def markers(report_dir, blocks):
    found = []
    for path in sorted(os.listdir(report_dir)):
        if not path.endswith(".lyrdb"):
            continue
        database = rdb.ReportDatabase("")
        database.load(os.path.join(report_dir, path))
        for item in database.each_item():
            category = database.category_by_id(item.category_id())
            for value in item.each_value():
                box = value_box(value)
                if box is None:
                    continue
                found.append((category.name(), category.description, box))
    placed = []
    for rule, text, box in found:
        centre = ((box.left + box.right) * 500, (box.bottom + box.top) * 500)
        owner = None
        for block in blocks:
            x0, y0, x1, y1 = block["box"]
            if x0 - 1000 <= centre[0] <= x1 + 1000 and y0 - 1000 <= centre[1] <= y1 + 1000:
                owner = block
                break
        placed.append((rule, text, box, owner, zone(owner, centre) if owner else "outside"))
    return placed


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    return None


def report(args):
    with open(args.blocks) as blocks_file:
        blocks = json.load(blocks_file)["blocks"]
    runs = {"decap": markers(args.decap_run, blocks), "fill": markers(args.fill_run, blocks)}

    texts = {}
    totals = defaultdict(Counter)
    for name, placed in runs.items():
        for rule, text, box, owner, where in placed:
            texts[rule] = text
            totals[rule][name] += 1
    print(f"{'rule':24} {'decap':>7} {'fill':>7}  description")
    for rule in sorted(totals):
        print(f"{rule:24} {totals[rule]['decap']:7} {totals[rule]['fill']:7}  {texts[rule]}")
    print(f"{'total':24} {len(runs['decap']):7} {len(runs['fill']):7}")

    for name, placed in runs.items():
        groups = Counter()
        for rule, text, box, owner, where in placed:
            if owner is None:
                key = (rule, "-", "-", "-", "-", "-", where)
            else:
                key = (rule, owner["kind"], owner["target"] or "-", owner["decap"], owner["row"],
                       f"{owner['target_orient'] or '-'}/{owner['decap_orient']}", where)
            groups[key] += 1
        print(f"\n{name} markers by rule, block, target, spacer, row, orientation (target/spacer), zone")
        for key, count in sorted(groups.items()):
            print(f"{count:5}  " + "  ".join(key))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("build")
    make.add_argument("--def", dest="def_file", required=True)
    make.add_argument("--out", required=True)
    read = commands.add_parser("report")
    read.add_argument("--blocks", required=True)
    read.add_argument("--decap-run", required=True)
    read.add_argument("--fill-run", required=True)
    args = parser.parse_args()
    if args.command == "build":
        build(args)
    else:
        report(args)


if __name__ == "__main__":
    sys.exit(main())
