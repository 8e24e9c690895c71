#!/usr/bin/env python3
"""Split the static drop at three places by grid level, from runs with the levels above made ideal."""
import argparse
import csv
import re
import sys

VOLTS = 0.7
LEVEL_NAMES = {
    "m8": "M9 to M8 (V8, M8)",
    "m7": "M8 to M7 (V7, M7)",
    "m6": "M7 to M6 (V6, M6)",
    "m5": "M6 to M5 (V5, M5)",
    "m4": "M5 to M4 (V4, M4 pins and landings)",
    "all": "M4 down to the M2 and M1 rails",
}


def read_macros(path):
    macros = []
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die_height = max(numbers[1::2]) / units
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                if fields[2].startswith("fake"):
                    placed = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                    macros.append((fields[1], int(placed.group(2)) / units))
    return macros, die_height


def read_voltages(path, net):
    drops = {}
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[0] != "Instance" or header[-1] != "Voltage":
            sys.exit(f"ir split: unexpected header in {path}: {header}")
        for row in rows:
            voltage = float(row[5])
            drop = VOLTS - voltage if net == "VDD" else voltage
            drops[row[0].replace("\\", "")] = (drop, float(row[3]), float(row[4]))
    if not drops:
        sys.exit(f"ir split: no pins in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()
    if arguments.levels[0] != "base" or arguments.levels[-1] != "all":
        sys.exit("ir split: the levels must run from base to all")

    macros, die_height = read_macros(arguments.def_path)
    macro_names = {name.replace("\\", "") for name, _ in macros}
    band_bottom = min(y for _, y in macros if y > die_height / 2)

    for net in ("VDD", "VSS"):
        runs = {level: read_voltages(f"{arguments.folder}/{net}_{level}.csv", net) for level in arguments.levels}
        base = runs["base"]
        places = {
            "worst macro": [name for name in base if name in macro_names],
            "north band cell": [name for name in base if name not in macro_names and base[name][2] >= band_bottom],
            "south half cell": [name for name in base if name not in macro_names and base[name][2] < die_height / 2],
        }
        print(f"{net}: worst drop {1e3 * max(value[0] for value in base.values()):.2f} mV "
              f"({100 * max(value[0] for value in base.values()) / VOLTS:.2f}%), macro band from y = {band_bottom:.1f} um")
        for place, names in places.items():
            if not names:
                sys.exit(f"ir split: no pin for {place}")
            name = max(names, key=lambda item: base[item][0])
            drop, x, y = base[name]
            print(f"  {place}: {name} at ({x:.1f}, {y:.1f}) um, {1e3 * drop:.2f} mV ({100 * drop / VOLTS:.2f}%)")
            for upper, lower in zip(arguments.levels, arguments.levels[1:]):
                if name not in runs[upper] or name not in runs[lower]:
                    sys.exit(f"ir split: {name} missing in the {upper} or {lower} run")
                share = runs[upper][name][0] - runs[lower][name][0]
                print(f"    {LEVEL_NAMES[lower]:40s} {1e3 * share:7.2f} mV  {100 * share / drop:5.1f}%")
            rest = runs["all"][name][0]
            if abs(rest) > 1e-4:
                sys.exit(f"ir split: {1e3 * rest:.2f} mV left with every level ideal at {name}")


if __name__ == "__main__":
    main()
