#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor, and leave resistances as they are.

The kit's extraction rules hold one nominal model. Sign-off times the slow corner with that model's
capacitance times 1.12 and the fast corner with 0.88, so the ECO stage times its repairs on copies
of its own extraction scaled the same way.

usage: scale_spef.py IN.spef FACTOR OUT.spef
"""
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    if not 0.5 < factor < 2.0:
        sys.exit(f"scale_spef.py: factor {factor} outside 0.5 to 2")
    section = None
    nets = 0
    caps = 0
    with open(source) as spef, open(target + ".new", "w") as out:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"scale_spef.py: {source}:{number}: cannot read '{line.strip()}'")
                    line = f"*D_NET {fields[1]} {scale(fields[2], factor)}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                    section = keyword
                elif keyword == "*C_UNIT" and section is None and nets == 0:
                    pass
            elif section == "*CAP" and fields:
                # index, node, value for a capacitance to ground; index, node, node, value for a coupling
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef.py: {source}:{number}: cannot read '{line.strip()}'")
                fields[-1] = scale(fields[-1], factor)
                line = " ".join(fields) + "\n"
                caps += 1
            out.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef.py: {source} holds no nets or no capacitances")
    import os
    os.replace(target + ".new", target)
    print(f"scale_spef.py: {nets} nets, {caps} capacitances scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
