#!/usr/bin/env python3
"""Power of a signed-off level by unit, clock-gate branch and register kind.

Reads the sign-off's power run of one configuration (its instance table and the activity that
the power was computed with) and the level's final netlist, and writes a table in
reStructuredText:

- the sign-off's figures by group (clock, sequential, combinational, macro, leakage; internal and
  switching) from its report;
- the clock network traced from each clock port through buffers and inverters to the clock
  gates and the registers: the tree above the gates, each gate's branch with its enable duty;
- each unit (the first level of the instance names; unnamed gates go to the unit of the registers
  that their outputs reach), split into registers, clock cells and other logic;
- the registers clocked in every cycle, by unit, with how often their outputs change.

Every instance of the table must be placed in exactly one row; an instance that the netlist
lacks, or a line that cannot be read, stops the script.
"""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN|DHL|DLL|ASYNC_DFFH)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def read_table(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: cannot read {line!r}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>.*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as file:
        lines = file.read().splitlines()
    trailer = [index for index, line in enumerate(lines) if line.startswith("foreach {objects setter}")]
    if len(trailer) != 1 or len(lines) - trailer[0] != 6:
        raise SystemExit(f"{path}: the loop that applies the activity is not where it was expected")
    for number, line in enumerate(lines[:trailer[0]], 1):
        match = ACTIVITY.match(line.strip())
        if not match:
            raise SystemExit(f"{path}:{number}: cannot read {line.strip()!r}")
        name = match.group("name").replace("\\", "")
        activity[name] = (float(match.group("rate")), float(match.group("duty")))
    return activity


def unit_of(name):
    if name.startswith("u_") or name.startswith("g_"):
        return name.split(".")[0]
    if name.startswith("spare_"):
        return "spares"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="the sign-off's output folder of the configuration")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--title", required=True)
    parser.add_argument("--json", help="also write the figures as JSON here")
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.run, "report.json")))
    figures = report["figures"]
    table = read_table(os.path.join(args.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    modules = netlist.read([args.netlist])
    tops = [m for m in modules.values()]
    if len(tops) != 1:
        raise SystemExit(f"{args.netlist}: expected one flat module, found {len(tops)}")
    top = tops[0]
    clock_freq = {}
    for clock in args.clocks.split(","):
        if clock not in activity:
            raise SystemExit(f"no activity for clock port {clock}")
        clock_freq[clock] = activity[clock][0] / 2.0

    # fill and tap cells are not in the netlist; they must draw nothing
    missing = [name for name in table if name not in top.instances
               and not (table[name][0].startswith(("FILLER", "TAPCELL")) and table[name][4] == 0.0)]
    if missing:
        raise SystemExit(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in top.instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in OUTPUTS or base == "rd_out":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # clock network: every cell reached from a clock port through buffers, inverters and gates
    role = {}        # instance -> 'tree' | 'gate' | 'register' | 'macro'
    domain = {}      # instance -> (clock, gate or None)
    pending = [(clock, clock, None) for clock in clock_freq]
    seen = set()
    while pending:
        net, clock, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = top.instances[name][0]
            if master.startswith("ICG") and pin == "CLK":
                role[name] = "gate"
                domain[name] = (clock, gate)
                pending.append((top.instances[name][1]["GCLK"], clock, name))
            elif FLOP.match(master) and pin == "CLK":
                role[name] = "register"
                domain[name] = (clock, gate)
            elif not netlist.is_cell(master):
                role[name] = "macro"
                domain[name] = (clock, gate)
            elif BUFFER.match(master) and pin == "A":
                role[name] = "tree"
                domain[name] = (clock, gate)
                out = top.instances[name][1]["Y"]
                pending.append((out, clock, gate))
            else:
                raise SystemExit(f"clock net {net} reaches {name} ({master}) pin {pin}")

    # unit of each instance: named cells by name; unnamed logic by the registers it reaches
    unit = {}
    for name in top.instances:
        unit[name] = unit_of(name) or ("top-level registers" if role.get(name) == "register" else None)
    reach_cache = {}

    def reached_units(name, depth=0):
        if name in reach_cache:
            return reach_cache[name]
        reach_cache[name] = collections.Counter()
        counts = collections.Counter()
        master, pins = top.instances[name]
        for pin, net in pins.items():
            if pin.split("[")[0] not in OUTPUTS:
                continue
            for other, other_pin in loads.get(net, []):
                if role.get(other) in ("register", "macro") or unit_of(other):
                    counts[unit[other] if unit[other] else "top-level registers"] += 1
                elif depth < 40:
                    counts.update(reached_units(other, depth + 1))
        reach_cache[name] = counts
        return counts

    for name in top.instances:
        if unit[name] is None:
            if role.get(name) == "tree":
                unit[name] = "clock tree"
                continue
            counts = reached_units(name)
            unit[name] = counts.most_common(1)[0][0] if counts else "ports and ties"

    def power(name):
        return table[name][4] if name in table else 0.0

    def mw(value):
        return f"{value * 1e3:.3f}"

    out = [f".. Generated by scripts/power_breakdown.py from {args.run} and {args.netlist}; do not edit.", ""]
    out.append(args.title)
    out.append("=" * len(args.title))
    out.append("")
    out.append(f"Configuration ``{report['name']}``, {report['checks']['power']['items'][1]['text']}.")
    out.append("")
    groups = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for key in groups:
        if key not in figures:
            raise SystemExit(f"the report has no figure {key}")
    cell_power = figures["power_mw"] - figures["macro_power_mw"]
    out.append(".. list-table:: The sign-off's figures by group (mW)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - " + "\n     - ".join(["total", "internal", "switching", "leakage", "clock", "sequential",
                                            "combinational", "macro", "standard cells (total - macro)"]))
    out.append("   * - " + "\n     - ".join([f"{figures[k]:.3f}" for k in groups] + [f"{cell_power:.3f}"]))
    out.append("")

    # every standard cell once: by role
    total_cells = sum(power(n) for n in table if netlist.is_cell(table[n][0]))
    out.append(f"Standard cells in the instance table: {total_cells * 1e3:.3f} mW "
               f"(the report's total less macro: {cell_power:.3f} mW).")
    out.append("")

    # clock network
    tree_above = collections.defaultdict(float)
    tree_count_above = collections.Counter()
    branch = collections.defaultdict(lambda: {"tree": 0.0, "trees": 0, "regs": 0.0, "reg_count": 0, "macro": 0})
    for name, r in role.items():
        clock, gate = domain[name]
        if r == "tree" and gate is None:
            tree_above[clock] += power(name)
            tree_count_above[clock] += 1
        elif r == "tree":
            branch[gate]["tree"] += power(name)
            branch[gate]["trees"] += 1
        elif r == "register" and gate is not None:
            branch[gate]["regs"] += power(name)
            branch[gate]["reg_count"] += 1
        elif r == "macro" and gate is not None:
            branch[gate]["macro"] += 1
    out.append(".. list-table:: Clock tree above the gates")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - clock\n     - buffers and inverters\n     - power (mW)\n     - registers on it directly\n     - their power (mW)\n     - gates on it")
    data = {"groups": {k: figures[k] for k in groups}, "cell_power_mw": cell_power, "clock_tree_above": {},
            "gates": {}, "units": {}, "ungated": {}}
    for clock in clock_freq:
        direct = [n for n, r in role.items() if r == "register" and domain[n] == (clock, None)]
        gates = [n for n, r in role.items() if r == "gate" and domain[n][0] == clock]
        direct_power = sum(power(n) for n in direct)
        out.append(f"   * - ``{clock}``\n     - {tree_count_above[clock]}\n     - {mw(tree_above[clock])}\n"
                   f"     - {len(direct)}\n     - {mw(direct_power)}\n     - {len(gates)}")
        data["clock_tree_above"][clock] = {"cells": tree_count_above[clock], "mw": tree_above[clock] * 1e3,
                                           "direct_registers": len(direct), "direct_mw": direct_power * 1e3}
    out.append("")

    out.append(".. list-table:: Clock-gate branches (the gate, its branch's buffers and registers)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - gate\n     - enable duty\n     - registers\n     - gate (mW)\n     - branch buffers (mW)\n     - registers (mW)\n     - branch total (mW)")
    gate_rows = []
    for name, r in role.items():
        if r != "gate":
            continue
        ena = top.instances[name][1]["ENA"]
        key = f"{name}.ENA"
        if key not in activity:
            raise SystemExit(f"no activity for {key}")
        duty = activity[key][1]
        b = branch[name]
        total = power(name) + b["tree"] + b["regs"]
        gate_rows.append((total, name, duty, b, ena))
    for total, name, duty, b, ena in sorted(gate_rows, reverse=True):
        out.append(f"   * - ``{name.replace('.u_icg', '')}``\n     - {duty:.3f}\n     - {b['reg_count']}"
                   + (f" and {b['macro']} banks" if b["macro"] else "")
                   + f"\n     - {mw(power(name))}\n     - {mw(b['tree'])}\n     - {mw(b['regs'])}\n     - {mw(total)}")
        data["gates"][name] = {"duty": duty, "registers": b["reg_count"], "mw": total * 1e3,
                               "registers_mw": b["regs"] * 1e3}
    out.append("")

    # units
    by_unit = collections.defaultdict(lambda: collections.Counter())
    count_unit = collections.defaultdict(lambda: collections.Counter())
    for name in table:
        master = table[name][0]
        if not netlist.is_cell(master):
            kind = "macro"
        elif role.get(name) == "register" or FLOP.match(master):
            kind = "registers"
        elif role.get(name) in ("tree", "gate"):
            kind = "clock cells"
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            kind = "fill"
        else:
            kind = "logic"
        u = unit.get(name, "other")
        by_unit[u][kind] += power(name)
        count_unit[u][kind] += 1
    out.append(".. list-table:: Units (unnamed logic counted with the registers that it feeds)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - unit\n     - registers\n     - registers (mW)\n     - clock cells (mW)\n     - logic (mW)\n     - cells\n     - standard cells (mW)")
    rows = []
    for u, kinds in by_unit.items():
        std = kinds["registers"] + kinds["clock cells"] + kinds["logic"] + kinds["fill"]
        rows.append((std, u, kinds))
    for std, u, kinds in sorted(rows, reverse=True):
        cells = sum(v for k, v in count_unit[u].items() if k not in ("macro", "fill"))
        if cells == 0 and std == 0:
            continue
        out.append(f"   * - {u}\n     - {count_unit[u]['registers']}\n     - {mw(kinds['registers'])}\n"
                   f"     - {mw(kinds['clock cells'])}\n     - {mw(kinds['logic'])}\n     - {cells}\n     - {mw(std)}")
        data["units"][u] = {"registers": count_unit[u]["registers"], "registers_mw": kinds["registers"] * 1e3,
                            "clock_cells_mw": kinds["clock cells"] * 1e3, "logic_mw": kinds["logic"] * 1e3,
                            "mw": std * 1e3}
    out.append("")

    # registers clocked in every cycle, with how often their outputs change
    out.append(".. list-table:: Registers clocked in every cycle (no gate), by unit")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - unit\n     - clock\n     - registers\n     - power (mW)\n     - output changes per clock edge")
    groups_ungated = collections.defaultdict(list)
    for name, r in role.items():
        if r == "register" and domain[name][1] is None:
            groups_ungated[(unit[name], domain[name][0])].append(name)
    rows = []
    for (u, clock), names in groups_ungated.items():
        p = sum(power(n) for n in names)
        changes = []
        for n in names:
            pins = top.instances[n][1]
            pin = "QN" if "QN" in pins else "Q"
            key = f"{n}.{pin}"
            if key in activity:
                changes.append(activity[key][0] / 2.0 / clock_freq[clock])
        rate = sum(changes) / len(changes) if changes else float("nan")
        rows.append((p, u, clock, len(names), rate))
    for p, u, clock, count, rate in sorted(rows, reverse=True):
        out.append(f"   * - {u}\n     - ``{clock}``\n     - {count}\n     - {mw(p)}\n     - {rate:.3f}")
        data["ungated"][f"{u}/{clock}"] = {"registers": count, "mw": p * 1e3, "changes_per_edge": rate}
    out.append("")
    print("\n".join(out))
    if args.json:
        with open(args.json, "w") as file:
            json.dump(data, file, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
