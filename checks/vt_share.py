#!/usr/bin/env python3
"""Share of SLVT cells in the lane, the spine and the whole design."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="netlist of the lane")
parser.add_argument("--top", required=True, help="netlist of the top, with the lane as a block")
parser.add_argument("--lane-module", default="pss_lane")
parser.add_argument("--top-module", default="pss_top")
parser.add_argument("--most", type=float, default=35.0, help="largest SLVT share, in percent")
parser.add_argument("--result", required=True)
args = parser.parse_args()


def finish(passed, text):
    line = f"{'PASS' if passed else 'FAIL'} vt-share: {text}"
    with open(args.result, "w") as file:
        file.write(line + "\n")
    print(line)
    sys.exit(0 if passed else 1)


for path in (args.lane, args.top):
    if not os.path.isfile(path):
        finish(False, f"cannot run, {path} is missing")


def count(module):
    counts = {"SL": 0, "L": 0, "R": 0}
    copies = 0
    for master, _ in module.instances.values():
        if master == args.lane_module:
            copies += 1
            continue
        vt = netlist.threshold(master)
        if vt in counts and not PHYSICAL.match(master):
            counts[vt] += 1
    return counts, copies


lane, _ = count(netlist.read([args.lane])[args.lane_module])
spine, copies = count(netlist.read([args.top])[args.top_module])
if copies == 0:
    finish(False, f"cannot run, no {args.lane_module} in {args.top}")
whole = {vt: spine[vt] + copies * lane[vt] for vt in lane}

texts = []
failed = []
for name, counts in ((args.lane_module, lane), ("spine", spine), ("whole", whole)):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    texts.append(f"{name} {share:.1f}% of {total}")
    print(f"{name:10} cells {total:7d}  SLVT {counts['SL']:7d} ({share:5.1f} %)  "
          f"LVT {counts['L']:7d}  RVT {counts['R']:7d}")
    if share > args.most:
        failed.append(name)
texts[-1] = texts[-1].replace("whole", f"whole ({copies} lanes and the spine)")
finish(not failed, f"SLVT {', '.join(texts)} (at most {args.most:g}%)"
       + (f", over in {' and '.join(failed)}" if failed else ""))
