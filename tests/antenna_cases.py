# ==============================================================================
# antenna_cases.py: the strict antenna check on two one-gate layouts
# ==============================================================================
# Usage: $PYTHON_EXE tests/antenna_cases.py OUT
#
# Draws a 1 um2 gate whose poly a contact joins to a Metal1 wire with no
# driver or diode, once with about 150 um2 of Metal1 (ratio 149.8, below the
# limit of 200) and once with about 250 um2 (ratio 249.8, above it). Runs
# tests/antenna_gds.sh on each at the real limits and at half of them, and
# fails unless each run ends as stated below. This shows both the check and
# its margin reading failing on a layout that breaks the rule.

import os
import subprocess
import sys

import klayout.db as db

CASES = (
    # layout, scale, exit status, a line that the run must print
    ("ratio150", "1", 0, "ANTENNAGDS PASS"),
    ("ratio250", "1", 1, "ANTENNAGDS FAIL: 7 antenna items"),
    ("ratio150", "0.5", 0, "ANTENNAGDS MARGIN worst Ant.b_Metal1 ratio 149.8 of limit 200 (74.9%)"),
    ("ratio250", "0.5", 1, "ANTENNAGDS FAIL: items at or above the real limit of Ant.b_Metal1"),
)

# Kit layers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def draw(path, metal_area):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.5, -0.5, 1.5, 2.0)
    box(CONT, 0.92, 1.62, 1.08, 1.78)
    box(METAL1, 0.5, 1.5, 0.5 + metal_area - 0.16, 2.5)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        print("ANTENNACASES usage: antenna_cases.py OUT")
        return 1
    out = os.path.abspath(sys.argv[1])
    os.makedirs(out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    draw(os.path.join(out, "ratio150.gds"), 150.0)
    draw(os.path.join(out, "ratio250.gds"), 250.0)
    failures = 0
    for name, scale, status, line in CASES:
        folder = os.path.join(out, f"{name}_scale{scale}")
        run = subprocess.run(["bash", os.path.join(here, "antenna_gds.sh"), os.path.join(out, f"{name}.gds"),
                              "TOP", folder, "1", scale], capture_output=True, text=True)
        with open(f"{folder}.txt", "w") as file:
            file.write(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
        met = run.returncode == status and any(printed.startswith(line) for printed in lines)
        verdict = "as expected" if met else "NOT as expected"
        print(f"ANTENNACASES {name} scale {scale}: exit {run.returncode}, {verdict} ({line})")
        if not met:
            failures += 1
            print("\n".join(lines[-5:]))
    if failures:
        print(f"ANTENNACASES FAIL: {failures} of {len(CASES)} runs")
        return 1
    print(f"ANTENNACASES PASS: {len(CASES)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
