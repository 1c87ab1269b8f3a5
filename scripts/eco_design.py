#!/usr/bin/env python3
"""Design file of a patched copy of the sources: the same design, with its RTL, bench and model read from the copy."""
import argparse
import json

ap = argparse.ArgumentParser(description=__doc__)
ap.add_argument('--design', required=True)
ap.add_argument('--prefix', required=True, help='folder of the copy, from the repository root')
ap.add_argument('--tree', default='', help='folder, from the repository root, of the tree that holds the specification and flow files')
ap.add_argument('--plusarg', action='append', default=[], help='a main-bench run that the patches add')
ap.add_argument('--output', required=True)
args = ap.parse_args()


def moved(path):
    return f"{args.prefix.rstrip('/')}/{path}"


design = json.load(open(args.design))
design['files'] = [moved(f) for f in design['files']]
design['model'] = moved(design['model'])
if args.tree:
    tree = args.tree.rstrip('/')
    design['spec'] = f"{tree}/{design['spec']}"
    design['flow']['config'] = f"{tree}/{design['flow']['config']}"
    design['flow']['sdc'] = [f"{tree}/{f}" for f in design['flow']['sdc']]
bench = design['bench']
bench['files'] = [moved(f) for f in bench['files']]
bench['inc'] = [moved(f) for f in bench['inc']]
bench['plusargs'] = bench['plusargs'] + [p for p in args.plusarg if p not in bench['plusargs']]
with open(args.output, 'w') as f:
    json.dump(design, f, indent=2)
    f.write('\n')
