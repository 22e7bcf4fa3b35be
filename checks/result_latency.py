#!/usr/bin/env python3
"""Register stages from each lane's result outputs to its carrier's summing register."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")
NOT_LOGIC = re.compile(r"^(ICG|TAPCELL|FILLER|DECAP|TIE)")

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="netlist of the top")
parser.add_argument("--lane", required=True, help="netlist of the lane, for its port directions")
parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
parser.add_argument("--top-module", default="pss_top")
parser.add_argument("--lane-module", default="pss_lane")
parser.add_argument("--ports", default="res_data res_vld", help="lane outputs that must reach the sum")
parser.add_argument("--sum", default=r"^u_collect(\d+)\.sum_(q\[|vld_q\b)",
                    help="summing registers; the group is the carrier")
parser.add_argument("--lanes-per-carrier", type=int, default=4)
parser.add_argument("--most", type=int, default=4)
parser.add_argument("--result", required=True)
args = parser.parse_args()


def finish(passed, text):
    line = f"{'PASS' if passed else 'FAIL'} result-latency: {text}"
    with open(args.result, "w") as file:
        file.write(line + "\n")
    print(line)
    sys.exit(0 if passed else 1)


for path in (args.top, args.lane):
    if not os.path.isfile(path):
        finish(False, f"cannot run, {path} is missing")
models = netlist.model_ports(sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v"))))
modules = netlist.read([args.top, args.lane])
top = modules[args.top_module]
lane_ports = modules[args.lane_module].ports
summing = re.compile(args.sum)


def direction(master, pin):
    base = pin.split("[")[0]
    if master in modules:
        return modules[master].ports.get(base, "input")
    if not netlist.is_cell(master):
        return "output" if base.startswith("rd_out") else "input"
    return netlist.pin_direction(models, master, base)


loads = {}
outputs = {}
for name, (master, pins) in top.instances.items():
    for pin, net in pins.items():
        if direction(master, pin) == "output":
            outputs.setdefault(name, []).append(net)
        else:
            loads.setdefault(net, []).append((name, pin))


# registers whose D input a set of nets reaches through logic alone
def next_registers(nets):
    found = set()
    pending = list(nets)
    seen = set(nets)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master = top.instances[name][0]
            if REGISTER.match(master):
                if pin == "D":
                    found.add(name)
            elif master in modules or not netlist.is_cell(master) or NOT_LOGIC.match(master):
                continue
            else:
                for output in outputs.get(name, []):
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
    return found


lanes = sorted((name for name, (master, _) in top.instances.items() if master == args.lane_module),
               key=lambda name: int(re.sub(r"\D", "", name) or 0))
if not lanes:
    finish(False, f"cannot run, no {args.lane_module} in {args.top}")

stages = {}
problems = []
for lane in lanes:
    index = int(re.sub(r"\D", "", lane))
    carrier = index // args.lanes_per_carrier
    pins = top.instances[lane][1]
    depths = set()
    for port in args.ports.split():
        bits = [pin for pin in pins if pin.split("[")[0] == port]
        if not bits or lane_ports.get(port) != "output":
            problems.append(f"{lane} has no output {port}")
            continue
        for bit in bits:
            frontier = {pins[bit]}
            reached = None
            for depth in range(1, args.most + 3):
                registers = next_registers(frontier)
                hits = {summing.match(name).group(1) for name in registers if summing.match(name)}
                if hits:
                    if hits != {str(carrier)}:
                        problems.append(f"{lane}/{bit} reaches the summing register of carrier {sorted(hits)}")
                    reached = depth
                    break
                frontier = {net for name in registers for net in outputs.get(name, [])}
                if not frontier:
                    break
            if reached is None:
                problems.append(f"{lane}/{bit} reaches no summing register within {args.most + 2} stages")
            else:
                depths.add(reached)
    stages[lane] = depths
    print(f"{lane} (carrier {carrier}): {', '.join(map(str, sorted(depths))) or 'none'} register stages "
          f"from {args.ports.replace(' ', ' and ')} to the summing register")

for lane, depths in stages.items():
    if len(depths) > 1:
        problems.append(f"{lane} has {sorted(depths)} stages on different bits")
    if depths and max(depths) > args.most:
        problems.append(f"{lane} takes {max(depths)} stages")
for carrier in sorted({int(re.sub(r"\D", "", lane)) // args.lanes_per_carrier for lane in lanes}):
    members = [lane for lane in lanes if int(re.sub(r"\D", "", lane)) // args.lanes_per_carrier == carrier]
    if len({tuple(sorted(stages[lane])) for lane in members}) > 1:
        problems.append(f"carrier {carrier} unequal: "
                        + ", ".join(f"{lane} {'/'.join(map(str, sorted(stages[lane])))}" for lane in members))

summary = ", ".join(f"{lane} {'/'.join(map(str, sorted(stages[lane]))) or '-'}" for lane in lanes)
if problems:
    finish(False, "; ".join(problems[:3]) + (f"; {len(problems) - 3} more" if len(problems) > 3 else ""))
finish(True, f"stages to the summing register {summary} (equal in each carrier, at most {args.most})")
