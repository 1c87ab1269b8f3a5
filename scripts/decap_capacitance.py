#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

PDK = "ihp-sg13g2"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), PDK)
NGSPICE = os.path.join(KIT, "libs.tech", "ngspice")
STDCELL = os.path.join(KIT, "libs.ref", "sg13g2_stdcell")

CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
CORNERS = [
    ("typical", "mos_tt", 1.2, 27),
    ("slow", "mos_ss", 1.08, 125),
]
FREQUENCY = 1e6


def cell_width(name):
    with open(os.path.join(STDCELL, "lef", "sg13g2_stdcell.lef")) as lef:
        text = lef.read()
    match = re.search(r"MACRO %s\s.*?SIZE\s+([\d.]+)\s+BY" % re.escape(name), text, re.S)
    return float(match.group(1))


def write_deck(folder, corner, section, supply, temperature):
    lines = [
        f"* {PDK} decap cells, VDD to VSS small-signal capacitance, {corner} corner",
        f".lib {os.path.join(NGSPICE, 'models', 'cornerMOSlv.lib')} {section}",
        f".include {os.path.join(STDCELL, 'spice', 'sg13g2_stdcell.spice')}",
        f".temp {temperature}",
    ]
    for index, cell in enumerate(CELLS):
        lines.append(f"vsupply{index} vdd{index} 0 dc {supply} ac 1")
        lines.append(f"x{index} vdd{index} 0 {cell}")
    lines += [".control", f"ac lin 1 {FREQUENCY} {FREQUENCY}"]

    # the supply current flows out of the source, so its imaginary part is negative
    for index in range(len(CELLS)):
        lines.append(f"let cap{index} = -imag(i(vsupply{index})) / (2 * pi * {FREQUENCY})")
        lines.append(f"print cap{index}")
    lines += [".endc", ".end", ""]

    path = os.path.join(folder, f"decap_{corner}.spice")
    with open(path, "w") as deck:
        deck.write("\n".join(lines))
    return path


def simulate(folder, deck):
    # ngspice reads .spiceinit from its working folder, and the kit file expects PDK to name the kit
    environment = dict(os.environ, PDK=PDK, PDK_ROOT=os.path.dirname(KIT))
    result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, env=environment,
                            capture_output=True, text=True)
    with open(deck.replace(".spice", ".log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"ngspice failed on {deck}, see its log")
    values = {}
    for match in re.finditer(r"^cap(\d+)\s*=\s*([-+\d.eE]+)", result.stdout, re.M):
        values[int(match.group(1))] = float(match.group(2))
    if len(values) != len(CELLS):
        sys.exit(f"no capacitance in the output of {deck}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder for the decks and logs (default: a temporary one)")
    args = parser.parse_args()

    folder = args.out or tempfile.mkdtemp(prefix="decap_")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(NGSPICE, ".spiceinit"), folder)

    print(f"{'cell':16} {'corner':8} {'supply':>7} {'temp':>6} {'C (fF)':>8} {'width (um)':>11} {'fF/um':>7}")
    for corner, section, supply, temperature in CORNERS:
        deck = write_deck(folder, corner, section, supply, temperature)
        values = simulate(folder, deck)
        for index, cell in enumerate(CELLS):
            femto = values[index] * 1e15
            width = cell_width(cell)
            print(f"{cell:16} {corner:8} {supply:6.2f}V {temperature:5}C {femto:8.2f} {width:11.2f} {femto / width:7.2f}")
    if not args.out:
        shutil.rmtree(folder)


if __name__ == "__main__":
    main()
