"""Writes the design description of the ECO copy: design.json with its RTL and bench files taken from the patched copy
and the bench runs listed in eco/bench_runs.txt. Usage: eco_design.py DESIGN RUNS COPY > COPY/design.json"""
import json
import sys


def main():
    design_path, runs_path, copy = sys.argv[1:4]
    design = json.load(open(design_path))
    moved = ("rtl/", "tb/")

    def place(path):
        return f"{copy}/{path}" if path.startswith(moved) else path

    design["files"] = [place(path) for path in design["files"]]
    design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
    runs = [line.strip() for line in open(runs_path) if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"eco_design: {runs_path} lists no run")
    design["bench"]["plusargs"] = runs
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
