#!/usr/bin/env python3
"""Clock stage delays from the kit's Liberty."""

import argparse
import bisect
import csv
import os
import re
import sys
from pathlib import Path

LIB = "{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def cell_text(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise SystemExit(f"clock_budget: FAIL, {cell} is not in the Liberty file")
    depth, index = 0, text.index("{", start)
    for index in range(index, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    raise SystemExit(f"clock_budget: FAIL, {cell} is not closed")


def numbers(line):
    return [float(value) for value in re.findall(r"[-0-9.eE+]+", line)]


def read_arc(text, cell, pin, related):
    """Tables and input capacitance of one arc: {name: (slews, loads, rows)}."""
    body = cell_text(text, cell)
    capacitance = {}
    for name, pin_body in re.findall(r'pin \("(\w+)"\) \{(.*?)\n        \}', body, re.S):
        found = re.search(r"\n\s*capacitance : ([0-9.]+);", pin_body)
        if found:
            capacitance[name] = float(found.group(1))
    output = re.search(rf'pin \("{pin}"\) \{{', body)
    if not output:
        raise SystemExit(f"clock_budget: FAIL, {cell} has no pin {pin}")
    tables = {}
    for timing in re.finditer(r"timing \(\) \{(.*?)\n            \}", body[output.end():], re.S):
        block = timing.group(1)
        if f'related_pin : "{related}"' not in block or "timing_type" in block and "combinational" not in block \
                and "rising_edge" not in block:
            continue
        for name in TABLES:
            table = re.search(rf"{name} \(\"\w+\"\) \{{\s*index_1\(\"([^\"]+)\"\);\s*index_2\(\"([^\"]+)\"\);"
                              rf"\s*values\((.*?)\);", block, re.S)
            if table:
                rows = [numbers(row) for row in re.findall(r'"([^"]+)"', table.group(3))]
                tables[name] = (numbers(table.group(1)), numbers(table.group(2)), rows)
        if len(tables) == len(TABLES):
            return tables, capacitance
    raise SystemExit(f"clock_budget: FAIL, no arc {related} to {pin} with all four tables in {cell}")


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

    i0, i1, fs = bracket(slews, slew)
    j0, j1, fl = bracket(loads, load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fl
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fl
    return low + (high - low) * fs


def plan_stages(plan, text, slew):
    """Stages of a plan CSV with each stage's input slew taken from the stage above: a list of dicts."""
    stages, total = [], 0.0
    with plan.open() as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            tables, _ = read_arc(text, row["cell"], row["output"], row["input"])
            load = float(row["load_pf"])
            rise = lookup(tables["cell_rise"], slew, load)
            fall = lookup(tables["cell_fall"], slew, load)
            out = max(lookup(tables["rise_transition"], slew, load), lookup(tables["fall_transition"], slew, load))
            total += max(rise, fall)
            stages.append(dict(segment=row["segment"], cell=row["cell"], load=load, slew=slew, rise=rise, fall=fall,
                               out=out, total=total))
            slew = out
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", type=Path, help="CSV: segment,cell,input,output,load_pf (slew from the stage above)")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--slew", type=float, default=0.1, help="input slew of the first stage, ns")
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    lib = Path(LIB.format(pdk=args.pdk_root, corner=args.corner))
    if not lib.exists() or not args.plan.exists():
        print(f"clock_budget: FAIL, missing {lib if not lib.exists() else args.plan}")
        return 1
    text = lib.read_text()
    print(f"clock_budget: {args.plan} at {args.corner}")
    print(f"| Segment | Cell | Load (pF) | Input slew (ns) | Rise (ns) | Fall (ns) | Output slew (ns) | Sum (ns) |")
    print(f"|---|---|---|---|---|---|---|---|")
    stages = plan_stages(args.plan, text, args.slew)
    for stage in stages:
        print(f"| {stage['segment']} | {stage['cell'].split('__')[-1]} | {stage['load']:.3f} | {stage['slew']:.3f} | "
              f"{stage['rise']:.3f} | {stage['fall']:.3f} | {stage['out']:.3f} | {stage['total']:.3f} |")
    total = stages[-1]["total"] if stages else 0.0
    print(f"clock_budget: {total:.3f} ns, {total * (1 + args.derate):.3f} ns with the {args.derate:.0%} late derate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
