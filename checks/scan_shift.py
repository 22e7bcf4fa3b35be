#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in the simulator."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
MARGIN = 100


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            loads, drivers = {}, {}
            for name, (master, pins) in module.instances.items():
                for pin, net in pins.items():
                    if self.direction(master, pin) == "output":
                        drivers[net] = (name, pin)
                    else:
                        loads.setdefault(net, []).append((name, pin))
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers
        self.chain_cache = {}
        self.clock_cache = {}

    def direction(self, master, pin):
        base = pin.split("[")[0]
        if master in self.modules:
            return self.modules[master].ports.get(base, "input")
        return netlist.pin_direction(self.models, master, base)

    # the port of module behind a clock pin, through buffers, inverters and clock gates
    def clock_port(self, module, net):
        key = (module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = ("loop", net)
                break
            seen.add(net)
            if module.ports.get(net.split("[")[0]) == "input":
                result = ("port", net)
                break
            driver = self.drivers[module.name].get(net)
            if driver is None:
                result = ("undriven", net)
                break
            name, pin = driver
            master = module.instances[name][0]
            if PASS_THROUGH.match(master):
                net = module.instances[name][1]["A"]
            elif CLOCK_GATE.match(master):
                net = module.instances[name][1]["CLK"]
            else:
                result = ("cell", f"{name} ({master})")
        self.clock_cache[key] = result
        return result

    # scan inputs, scan outputs and scan input pins of blocks behind a net, through buffers and
    # inverters, each with its inversion count
    def scan_loads(self, module, net):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net) and module.ports.get("scan_out") == "output":
                found.append(("port", net, inversions))
            for name, pin in self.loads[module.name].get(net, []):
                master, pins = module.instances[name]
                if master in self.modules:
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("block", (name, pin), inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif PASS_THROUGH.match(master) and pin == "A":
                    pending.append((pins["Y"], inversions + bool(INVERTING.match(master))))
        return found

    # one chain of a module, from the net of a scan input to a scan output port
    def chain(self, module, start):
        key = (module.name, start)
        if key in self.chain_cache:
            return self.chain_cache[key]
        flops, clocks, inversions, problem, end = [], {}, 0, None, None
        net = start
        on_chain = set()
        while end is None and problem is None:
            found = self.scan_loads(module, net)
            if len(found) != 1:
                kinds = ", ".join(sorted({kind for kind, _, _ in found})) or "nothing"
                problem = f"{'splits' if found else 'breaks'} after {len(flops)} flops ({kinds} behind {net})"
                break
            kind, item, hops = found[0]
            inversions += hops
            if kind == "port":
                end = item
            elif kind == "flop":
                if item in on_chain:
                    problem = f"loops at {item}"
                    break
                on_chain.add(item)
                pins = module.instances[item][1]
                flops.append(item)
                inversions += 1
                root = self.clock_port(module, pins["CLK"])
                clocks.setdefault(root, []).append(item)
                net = pins["QN"]
            else:
                name, pin = item
                master, pins = module.instances[name]
                inner = self.modules[master]
                sub = self.chain(inner, pin)
                if sub["problem"]:
                    problem = f"{name}/{pin}: {sub['problem']}"
                    break
                flops += [f"{name}/{flop}" for flop in sub["flops"]]
                inversions += sub["inversions"]
                for (kind_, port), members in sub["clocks"].items():
                    root = self.clock_port(module, pins[port]) if kind_ == "port" else (kind_, f"{name}/{port}")
                    clocks.setdefault(root, []).extend(f"{name}/{flop}" for flop in members)
                net = pins[sub["end"]]
        result = {"flops": flops, "clocks": clocks, "inversions": inversions, "problem": problem, "end": end}
        self.chain_cache[key] = result
        return result

    def constant(self, module, net):
        if re.fullmatch(r"1'b[01]", net):
            return True
        driver = self.drivers[module.name].get(net)
        return driver is not None and bool(TIE.match(module.instances[driver[0]][0]))

    # scan flops and, apart from them, spare flops with SE and SI tied off
    def scan_flops(self, module):
        count, spares = 0, 0
        for name, (master, pins) in module.instances.items():
            if master in self.modules:
                inner = self.scan_flops(self.modules[master])
                count += inner[0]
                spares += inner[1]
            elif (name.startswith("spare_") and master.startswith("SDFH")
                  and all(self.constant(module, pins.get(pin, "")) for pin in ("SE", "SI"))):
                spares += 1
            elif SCAN_FLOP.match(master):
                count += 1
        return count, spares


def simulation_netlist(paths, output):
    """The netlists with every cell taken at the threshold voltage of the kit's models."""
    with open(output, "w") as file:
        file.write(f"// generated by checks/scan_shift.py from {' '.join(paths)}\n")
        for path in paths:
            with open(path) as source:
                text = source.read()
            text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
            text = re.sub(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
            file.write(text)
            file.write("\n")


def testbench(top, module, chains, cycles, path):
    inputs = [port for port, kind in module.ports.items() if kind == "input"]
    outputs = [port for port, kind in module.ports.items() if kind == "output"]
    width_in = len(module.bits("scan_in"))
    width_out = len(module.bits("scan_out"))
    connections = []
    for port in inputs:
        if port in ("clk", "ring_clk"):
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        else:
            connections.append(f".{port}('0)")
    for port in outputs:
        connections.append(f".{port}(scan_out)" if port == "scan_out" else f".{port}()")
    count = len(chains)

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"// generated by checks/scan_shift.py for {top}",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = {table(chain['length'] for chain in chains)};",
        f"  localparam bit INVERTS [CHAINS] = {table(chain['inverts'] for chain in chains)};",
        f"  localparam int SCAN_IN [CHAINS] = {table(chain['in'] for chain in chains)};",
        f"  localparam int SCAN_OUT [CHAINS] = {table(chain['out'] for chain in chains)};",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{width_in - 1}:0] scan_in = '0;",
        f"  wire [{width_out - 1}:0] scan_out;",
        "  bit sent [CHAINS][CYCLES];",
        "  int wrong [CHAINS];",
        "  int early [CHAINS];",
        "  int failed = 0;",
        "",
        "  always #5 clock = ~clock;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // the banks' inputs are arbitrary while the chains shift, so their model's checks are off",
        "  initial $assertoff(0, dut);",
        "",
        "  // a walking one and a walking zero across the chains, then pseudo-random bits",
        "  initial begin",
        "    logic [31:0] state;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state = 32'h9e3779b9 ^ (32'(c) * 32'h85ebca6b);",
        "      for (int t = 0; t < CYCLES; t++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        if (t < CHAINS)",
        "          sent[c][t] = (t == c);",
        "        else if (t < 2 * CHAINS)",
        "          sent[c][t] = (t - CHAINS != c);",
        "        else",
        "          sent[c][t] = state[7];",
        "      end",
        "    end",
        "",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      for (int c = 0; c < CHAINS; c++)",
        "        scan_in[SCAN_IN[c]] = sent[c][t];",
        "      @(posedge clock);",
        "      @(negedge clock);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (t == LENGTH[c] - 2 && !$isunknown(scan_out[SCAN_OUT[c]]))",
        "          early[c]++;",
        "        if (t >= LENGTH[c] - 1 && scan_out[SCAN_OUT[c]] !== (sent[c][t - LENGTH[c] + 1] ^ INVERTS[c]))",
        "          wrong[c]++;",
        "      end",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"chain scan_in[%0d] -> scan_out[%0d]  %0d flops  %0s  %0d bits checked, %0d wrong%0s\",",
        "               SCAN_IN[c], SCAN_OUT[c], LENGTH[c], INVERTS[c] ? \"inverted\" : \"same polarity\",",
        "               CYCLES - LENGTH[c] + 1, wrong[c], early[c] ? \", known before the pattern arrived\" : \"\");",
        "      if (wrong[c] || early[c])",
        "        failed++;",
        "    end",
        "    if (failed)",
        "      $error(\"scan shift: %0d of %0d chains failed\", failed, CHAINS);",
        "    else",
        "      $display(\"scan shift: all %0d chains shifted\", CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="own models, read after the kit's")
    parser.add_argument("--simulate", required=True, help="command, with {files} and {top}")
    parser.add_argument("--most", type=int, default=1000)
    parser.add_argument("--clocks", default="clk ring_clk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def finish(passed, text):
        with open(args.result, "w") as file:
            file.write(f"{'PASS' if passed else 'FAIL'} {args.top}: {text}\n")
        print(f"{'PASS' if passed else 'FAIL'} {args.top}: {text}")
        sys.exit(0 if passed else 1)

    for path in args.netlist:
        if not os.path.isfile(path):
            finish(False, f"cannot run, {path} is missing")
    cell_files = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    if not cell_files:
        finish(False, f"cannot run, no cell models in {args.cells}")
    models = netlist.model_ports(cell_files + args.model)
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        finish(False, f"cannot run, no module {args.top} in {args.netlist[0]}")
    design = Design(modules, models)
    top = modules[args.top]

    # chains, from the netlist
    problems = []
    chains = []
    report = []
    known_clocks = args.clocks.split()
    for start in top.bits("scan_in")[::-1]:
        index = int(re.search(r"\[(\d+)\]", start).group(1))
        chain = design.chain(top, start)
        roots = sorted({root[1] if root[0] == "port" else f"{root[0]} {root[1]}" for root in chain["clocks"]})
        line = f"scan_in[{index}]: {len(chain['flops'])} flops, clock {' '.join(roots) or 'none'}"
        if chain["problem"]:
            problems.append(f"scan_in[{index}] {chain['problem']}")
            line += f", {chain['problem']}"
        else:
            out = int(re.search(r"\[(\d+)\]", chain["end"]).group(1))
            line += f", to {chain['end']}, inverts {chain['inversions'] % 2}"
            if out != index:
                problems.append(f"scan_in[{index}] ends at {chain['end']}")
            if not chain["flops"]:
                problems.append(f"scan_in[{index}] has no flops")
            if len(chain["flops"]) > args.most:
                problems.append(f"scan_in[{index}] has {len(chain['flops'])} flops, more than {args.most}")
            if len(roots) != 1 or roots[0] not in known_clocks:
                problems.append(f"scan_in[{index}] runs on {', '.join(roots)}")
            chains.append({"in": index, "out": out, "length": len(chain["flops"]),
                           "inverts": chain["inversions"] % 2})
        report.append(line)
    chained = sum(chain["length"] for chain in chains)
    total, spares = design.scan_flops(top)
    if not problems and chained != total:
        problems.append(f"{total - chained} scan flops in no chain")
    report.append(f"spare flops off the chains {spares}")
    with open(os.path.join(args.out, "chains.rpt"), "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    lengths = [chain["length"] for chain in chains]
    if problems:
        finish(False, "; ".join(problems[:4]) + (f"; {len(problems) - 4} more" if len(problems) > 4 else "")
               + f"; spare flops off the chains {spares}")

    # simulation
    sim_netlist = os.path.join(args.out, "netlist.v")
    simulation_netlist(args.netlist, sim_netlist)
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    cycles = max(lengths) + MARGIN
    testbench(args.top, top, chains, cycles, bench)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as file:
        file.write("\n".join(cell_files + args.model + [sim_netlist, bench]) + "\n")
    command = args.simulate.format(files=files, top="scan_shift_tb")
    log = os.path.join(args.out, "simulation.log")
    with open(log, "w") as file:
        status = subprocess.run(shlex.split(command), stdout=file, stderr=subprocess.STDOUT).returncode
    with open(log) as file:
        text = file.read()
    results = re.findall(r"^chain scan_in\[\d+\].*$", text, re.M)
    shifted = re.search(r"^scan shift: all (\d+) chains shifted", text, re.M)
    bad = [line for line in results if not line.endswith(", 0 wrong")]
    summary = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
               f"({chained} in all), spare flops off the chains {spares}, {cycles} shift cycles")
    if shifted and len(results) == len(chains) and not bad and status == 0:
        finish(True, summary + ", every chain shifted")
    if not results or status != 0 and not bad:
        finish(False, f"simulation failed (exit {status}, see {log})")
    finish(False, f"{len(bad)} of {len(chains)} chains shifted wrongly, first: {bad[0] if bad else 'none'}")


if __name__ == "__main__":
    main()
