#!/bin/bash
# usage: tools/eqcheck.sh LEVEL NETLIST FOLDER
# Proves the placed netlist equal to the RTL in mission mode: scan_en held at 0 and the scan
# outputs, which only the stitched chains drive, taken off both sides.
set -euo pipefail
level=$1
netlist=$2
folder=$(realpath -m "$3")
stages=$(realpath -m "$FLOW_BUILD/1_synth_stages")

rm -rf "$folder"
mkdir -p "$folder/ref" "$folder/net"

libs=()
for lib in $FLOW_LIBS_SLOW; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$level" "${libs[@]}" --remove-port scan_out --threads "$FLOW_THREADS" \
  --findings "$folder/ref/findings.txt" -o "$folder/ref/ref.v" $FLOW_RTL

sed -e '0,/^ *scan_out,$/{/^ *scan_out,$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
  "$netlist" > "$folder/net/net.v"
if grep -q '^ *output .*scan_out' "$folder/net/net.v"; then
  echo "scan_out is still a port of the netlist copy" >&2
  exit 1
fi

quoted=$(printf "'%s', " $FLOW_LIBS_SLOW)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $FLOW_THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
eqcheck --config job.yaml
