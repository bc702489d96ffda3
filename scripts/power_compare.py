#!/usr/bin/env python3
"""Power tables of two runs side by side"""

import argparse
import json
import sys


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def share(value):
    return "" if value is None else f"{value:.1%}".replace("%", " %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="tables of the first run, from power_table.py --json")
    parser.add_argument("after", help="tables of the second run")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    runs = [json.load(open(path)) for path in (args.before, args.after)]
    for run, path in zip(runs, (args.before, args.after)):
        for key in ("units", "branches", "groups", "power_mw"):
            if key not in run:
                sys.exit(f"power compare: FAIL, {path} has no {key}")
    first, second = args.names
    print(f"power compare: {first} {runs[0]['power_mw']:.2f} mW, {second} {runs[1]['power_mw']:.2f} mW", file=sys.stderr)

    # Units, in the order of the first run
    units = [row["unit"] for row in runs[0]["units"]]
    units += [row["unit"] for row in runs[1]["units"] if row["unit"] not in units]
    by_unit = [{row["unit"]: row for row in run["units"]} for run in runs]
    rows = []
    for unit in units:
        cells = [by_unit[index].get(unit) for index in (0, 1)]
        if all(cell is None or cell["mw"] < 0.0005 for cell in cells):
            continue
        row = [unit]
        for cell in cells:
            row += ["" if cell is None else f"{cell['mw']:.3f}"]
        for cell in cells:
            row += ["" if cell is None else share(cell["edges_share"]), "" if cell is None else share(cell["load_share"])]
        rows.append(row)
    rows.append(["total", f"{runs[0]['power_mw']:.3f}", f"{runs[1]['power_mw']:.3f}", "", "", "", ""])
    table("Power by unit (mW), share of the clock's edges that reach the unit's registers, and share of those edges that load a new value",
          ["Unit", f"{first} mW", f"{second} mW", f"{first} edges", f"{first} new values", f"{second} edges",
           f"{second} new values"], rows)

    # Groups
    # Leakage is a part of each group, not a group of its own
    label = {"leakage": "leakage, within the groups above"}
    rows = [[label.get(group, group), f"{runs[0]['groups'][group]:.3f}", f"{runs[1]['groups'][group]:.3f}",
             f"{runs[1]['groups'][group] - runs[0]['groups'][group]:+.3f}"] for group in runs[0]["groups"]]
    rows.append(["total", f"{runs[0]['power_mw']:.3f}", f"{runs[1]['power_mw']:.3f}",
                 f"{runs[1]['power_mw'] - runs[0]['power_mw']:+.3f}"])
    table("Power by group (mW)", ["Group", first, second, "Change"], rows)

    # Clock branches
    branches = [row["branch"] for row in runs[0]["branches"]]
    branches += [row["branch"] for row in runs[1]["branches"] if row["branch"] not in branches]
    by_branch = [{row["branch"]: row for row in run["branches"]} for run in runs]
    rows = []
    for branch in branches:
        cells = [by_branch[index].get(branch) for index in (0, 1)]
        row = [branch]
        for cell in cells:
            row += ["" if cell is None else str(cell["cells"]), "" if cell is None else f"{cell['mw']:.3f}"]
        rows.append(row)
    table("Clock tree by branch: buffers and gates, and their power (mW)",
          ["Branch", f"{first} cells", f"{first} mW", f"{second} cells", f"{second} mW"], rows)

    # Clock gates of the second run
    rows = [[row["gate"].replace(".u_gate", ""), share(row["passed"])] for row in runs[1].get("gates", [])]
    if rows:
        table(f"Clock gates of {second}: share of the clock's edges that each passes",
              ["Gate", "Edges passed"], rows)


if __name__ == "__main__":
    main()
