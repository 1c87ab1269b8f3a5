#!/usr/bin/env python3
"""Compare the block's Liberty models of two layouts, port group by port group.

For each model and each group of ports it takes, over the group's pins and over rise and fall, the largest
setup and hold constraint and the least and largest clock-to-output delay, each at the first entry of its
table (zero transition at both pins, least load), and the clock-tree path at zero transition. It prints one
reStructuredText list-table row per group and figure with both values and their difference, which is what
the integration manual's release 1.1 table is written from.

Usage: compare_liberty.py --old A.lib --new B.lib [--old-name 1.0] [--new-name 1.1]
A model without a pin group, a table or a figure fails the comparison, since a missing figure is no result.
"""
import argparse
import re
import sys

GROUPS = [
    ("adc", r"adc_"),
    ("dac", r"dac_"),
    ("axi", r"s_axi_"),
    ("event", r"evt_"),
    ("rst_n", r"rst_n$"),
    ("scan_in", r"scan_in\["),
]


def blocks(text, keyword):
    """Yield (argument, body) for each 'keyword(arg) { ... }' at any depth, by brace counting."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth, pos = 1, match.end()
        while depth:
            nxt = re.search(r"[{}]", text[pos:])
            if nxt is None:
                raise ValueError("unbalanced braces after %s(%s)" % (keyword, match.group(1)))
            depth += 1 if nxt.group(0) == "{" else -1
            pos += nxt.end()
        yield match.group(1), text[match.end():pos - 1]


def first_value(body, table):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*([-0-9.eE+]+)" % table, body)
    return float(match.group(1)) if match else None


def timings(pin_body):
    """Timing groups of a pin body, without descending into nested groups twice."""
    out = []
    for _, body in blocks(pin_body, "timing"):
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        out.append((kind.group(1) if kind else "combinational", body))
    return out


def figures(path):
    text = open(path).read()
    pins = {name: body for name, body in blocks(text, "pin")}
    if not pins:
        raise ValueError("%s: no pin group" % path)
    result = {}
    for group, pattern in GROUPS:
        members = [p for p in pins if re.match(pattern, p)]
        if not members:
            raise ValueError("%s: no pin of group %s" % (path, group))
        values = {"setup": [], "hold": [], "clock-to-output": []}
        for name in members:
            for kind, body in timings(pins[name]):
                if kind in ("setup_rising", "hold_rising"):
                    key = "setup" if kind == "setup_rising" else "hold"
                    vals = [first_value(body, t) for t in ("rise_constraint", "fall_constraint")]
                elif kind == "rising_edge":
                    key = "clock-to-output"
                    vals = [first_value(body, t) for t in ("cell_rise", "cell_fall")]
                else:
                    continue
                vals = [v for v in vals if v is not None]
                if not vals:
                    raise ValueError("%s: pin %s, %s has no table" % (path, name, kind))
                values[key].extend(vals)
        for key, vals in values.items():
            if not vals:
                continue
            if key == "clock-to-output":
                result[(group, "least clock-to-output")] = min(vals)
                result[(group, "largest clock-to-output")] = max(vals)
            else:
                result[(group, "largest " + key)] = max(vals)
    clock = pins.get("clk_core")
    if clock is None:
        raise ValueError("%s: no clk_core pin" % path)
    for kind, body in timings(clock):
        if kind in ("max_clock_tree_path", "min_clock_tree_path"):
            vals = [v for v in (first_value(body, t) for t in ("cell_rise", "cell_fall")) if v is not None]
            if not vals:
                raise ValueError("%s: clk_core %s has no table" % (path, kind))
            key = "clock tree, latest" if kind == "max_clock_tree_path" else "clock tree, earliest"
            result[("clk_core", key)] = max(vals) if kind == "max_clock_tree_path" else min(vals)
    for key in ("clock tree, latest", "clock tree, earliest"):
        if ("clk_core", key) not in result:
            raise ValueError("%s: clk_core has no %s" % (path, key))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    args = parser.parse_args()
    try:
        old, new = figures(args.old), figures(args.new)
    except (OSError, ValueError) as error:
        print("compare_liberty: FAIL: %s" % error)
        return 1
    if set(old) != set(new):
        print("compare_liberty: FAIL: the models give different figures: %s" % sorted(set(old) ^ set(new)))
        return 1
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Ports\n     - Figure (ns)\n     - %s\n     - %s\n     - Difference" % (args.old_name, args.new_name))
    for key in old:
        print("   * - ``%s``\n     - %s\n     - %.3f\n     - %.3f\n     - %+.3f"
              % (key[0], key[1], old[key], new[key], new[key] - old[key]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
