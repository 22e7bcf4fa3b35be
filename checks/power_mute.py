#!/usr/bin/env python3
"""Judge a muted lane's standard-cell power against the active lane's, and give the chip's."""

import argparse
import fractions
import json
import os
import re
import sys

LANES = 8
MUTED_LANES = 4
BANKS = 64
BANK_MW = 2.0


def read_power(path):
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    with open(path) as file:
        text = file.read().strip()
    figures = dict(re.findall(r"(\w+) (-?[\d.]+)", text))
    if "cells_mw" not in figures:
        return None, text or f"{path} is empty"
    return {key: float(value) for key, value in figures.items()}, None


def read_gate(path):
    if not os.path.isfile(path):
        return f"{path} is missing"
    with open(path) as file:
        text = file.read().strip()
    return None if text.startswith("PASS") else text


def spine_mw(path):
    if not path or not os.path.isfile(path):
        return None
    with open(path) as file:
        figures = json.load(file).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        return None
    return figures["power_mw"] - figures["macro_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parts", required=True, help="folder with LANE/active and LANE/muted")
    parser.add_argument("--lane", action="append", required=True, help="NAME or NAME=SPINE_REPORT")
    parser.add_argument("--judge", required=True, help="the lane whose muted power is judged")
    parser.add_argument("--most", default="1/3", help="muted at most this share of active")
    parser.add_argument("--mute", default="", help="the plusarg of the muted run, for the report")
    parser.add_argument("--result", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    most = fractions.Fraction(args.most)

    rows = []
    judged = None
    for entry in args.lane:
        name, _, report = entry.partition("=")
        row = {"name": name, "problems": []}
        for run in ("active", "muted"):
            folder = os.path.join(args.parts, name, run)
            problem = read_gate(os.path.join(folder, "gate.txt"))
            if problem:
                row["problems"].append(f"{run} workload: {problem}")
            figures, problem = read_power(os.path.join(folder, "power.txt"))
            if problem:
                row["problems"].append(f"{run} power: {problem}")
            elif figures.get("unannotated", 0) > 0:
                row["problems"].append(f"{run} power: {figures['unannotated']:.0f} pins without activity")
            row[run] = figures
        row["spine"] = spine_mw(report)
        if row["active"] and row["muted"]:
            active = row["active"]["cells_mw"]
            muted = row["muted"]["cells_mw"]
            row["share"] = muted / active
            if abs(muted - active) < 1e-4:
                row["problems"].append(f"the muted run gave the active run's power, so the bench did not take {args.mute}")
            if row["spine"] is not None:
                fixed = row["spine"] + BANKS * BANK_MW
                row["chip_active"] = LANES * active + fixed
                row["chip_two"] = (LANES - MUTED_LANES) * active + MUTED_LANES * muted + fixed
        rows.append(row)
        if name == args.judge:
            judged = row

    with open(args.table, "w") as file:
        file.write(f"Standard-cell power at TT on the lane workload, muted with {args.mute}; the chip with "
                   f"the spine's standard cells from its sign-off and {BANKS} banks at {BANK_MW:g} mW\n\n")
        file.write(f"{'lane':<6} {'active mW':>10} {'muted mW':>10} {'share':>7} {'clock act.':>10} "
                   f"{'clock mut.':>10} {'spine mW':>9} {'chip, 8 active':>15} {'chip, 2 antennas':>17}\n")
        for row in rows:
            def cell(value, width, digits=3):
                return f"{value:>{width}.{digits}f}" if value is not None else f"{'-':>{width}}"
            active = row["active"] or {}
            muted = row["muted"] or {}
            file.write(f"{row['name']:<6} {cell(active.get('cells_mw'), 10)} {cell(muted.get('cells_mw'), 10)} "
                       f"{cell(row.get('share'), 7)} {cell(active.get('clock_mw'), 10)} "
                       f"{cell(muted.get('clock_mw'), 10)} {cell(row['spine'], 9)} "
                       f"{cell(row.get('chip_active'), 15, 1)} {cell(row.get('chip_two'), 17, 1)}\n")
        for row in rows:
            for problem in row["problems"]:
                file.write(f"{row['name']}: {problem}\n")

    def summary(row):
        text = f"{row['name']} muted {row['muted']['cells_mw']:.3f} mW, active {row['active']['cells_mw']:.3f} mW"
        if "chip_two" in row:
            text += f", chip {row['chip_two']:.1f} mW with two antennas, {row['chip_active']:.1f} mW with all active"
        return text

    others = [summary(row) for row in rows if row is not judged and row.get("share") is not None]
    if judged is None:
        line = f"FAIL power-mute: no lane {args.judge}"
    elif judged.get("share") is None:
        line = f"FAIL power-mute: cannot run, {judged['problems'][0] if judged['problems'] else 'no figures'}"
    else:
        # the chip figure is part of the measure, so a missing spine report fails the check
        passed = judged["share"] <= most and not judged["problems"] and judged.get("spine") is not None
        line = (f"{'PASS' if passed else 'FAIL'} power-mute: {summary(judged)}, muted/active "
                f"{judged['share']:.3f} (at most {args.most})")
        if judged["problems"]:
            line += f"; {judged['problems'][0]}"
        if judged.get("spine") is None:
            line += "; no spine report for the chip figure"
    if others:
        line += "; beside it " + "; ".join(others)
    with open(args.result, "w") as file:
        file.write(line + "\n")
    print(line)
    sys.exit(0 if line.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
