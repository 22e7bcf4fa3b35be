#!/bin/bash
# Sign-off of the whole design, as `make signoff` runs it: both levels built to GDS, the sign-off
# command whole on each level and the project's own checks, then the late change (ECO) on the
# frozen layouts with its own whole runs, then the 1.25 GHz grade (GRADE=fast) built from scratch
# with its whole runs and own checks, revision B built from scratch with spare cells (its top from
# the released base with the mend of STATUS busy from its spares), revision B1
# made on revision B's layouts from those spares, revision C built from scratch, and the hand-off
# views of all six. Each lane's whole run goes beside a top's, two at a time, where memory allows.
# Every step runs even when an earlier one failed, as far as its inputs exist; the summary lists
# each step's result, and the exit status is 0 only when every level gives SIGNOFF PASS and every
# own check passes.
#
# usage: scripts/make_signoff.sh JOBS THREADS [RELEASE]
# RELEASE 1 runs every whole sign-off run with the release bars (--release), where an open item
# fails; the runs are then the release runs of the build. A release run compares its figures with
# runs/signoff.csv and may not write it, so it runs without --record.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${1:-8}
threads=${2:-4}
release=${3:-0}
bars=(--record)
[ "$release" = 1 ] && bars=(--release)
out=build/signoff
summary=$out/summary.txt
mkdir -p $out/logs
: > $summary.tmp

note() { echo "$*" | tee -a $summary.tmp; }
stamp() { date -u +%H:%M:%S; }

# one step: NAME LOG COMMAND...; its line says PASS or FAIL with the log
step() {
  local name=$1 log=$2
  shift 2
  echo "[$(stamp)] $name: running, log in $log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    note "PASS $name ($((SECONDS - start)) s)"
  else
    note "FAIL $name ($((SECONDS - start)) s), see $log"
  fi
}

# the verdict line of a level's whole sign-off run; PASS only for SIGNOFF PASS
verdict() {
  local level=$1 config=$2 log=$3
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -n 1)
  case "$line" in
    "SIGNOFF PASS"*) note "PASS signoff $config: $line" ;;
    "") note "FAIL signoff $config: no verdict, see $log" ;;
    *) note "FAIL signoff $config: $line" ;;
  esac
}

whole() {
  local config=$1 name
  name=$(basename "$config" .toml)
  echo "[$(stamp)] signoff $name: running, log in $out/logs/$name.log"
  signoff run "$config" --out $out/$name -j "$jobs" "${bars[@]}" > $out/logs/$name.log 2>&1
  verdict "$name" "$config" $out/logs/$name.log
}

echo "[$(stamp)] make signoff: $(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')," \
  "sign-off on $jobs cores, layout on $threads threads, release bars $([ "$release" = 1 ] && echo on || echo off)"

# the lane to GDS with its views
step "pss_lane layout" $out/logs/pss_lane_layout.log \
  make LEVEL=pss_lane THREADS=$threads views gds routed-picture check-floorplan

# the lane's sign-off beside the top's layout, which needs only the lane's views
whole signoff/pss_lane.toml &
lane_run=$!
step "pss_top layout" $out/logs/pss_top_layout.log \
  make LEVEL=pss_top THREADS=$threads top-layout check-floorplan check-sources
wait $lane_run

# the top's sign-off reads the lane's verdict; the own checks, the late change's layout on the
# frozen lane, its benches and the ECO lane's sign-off run beside it
whole signoff/pss_top.toml &
top_run=$!
step "own checks" $out/logs/own_checks.log make THREADS=$threads own-checks
step "ECO layout" $out/logs/eco_layout.log make THREADS=$threads eco-top
step "ECO benches" $out/logs/eco_bench.log make THREADS=$threads eco-bench eco-bench-frozen
step "STATUS busy bench" $out/logs/busy_bench.log make THREADS=$threads busy-bench
whole signoff/pss_lane_eco.toml
wait $top_run

# the frozen top with the ECO lane in all eight places, timed flat beside that run, and the 1.25 GHz
# grade's lane built and signed off beside it
whole signoff/pss_top_eco.toml &
top_run=$!
step "flat timing, ECO" $out/logs/flat_timing_eco.log make THREADS=$threads check-flat-timing-eco
step "pss_lane_fast layout" $out/logs/pss_lane_fast_layout.log make THREADS=$threads fast-lane
whole signoff/pss_lane_fast.toml
step "pss_top_fast layout" $out/logs/pss_top_fast_layout.log make THREADS=$threads fast-top
wait $top_run

# the fast top's sign-off beside the grade's own checks and revision B's layouts and lane sign-off
whole signoff/pss_top_fast.toml &
top_run=$!
step "own checks, fast" $out/logs/own_checks_fast.log make THREADS=$threads own-checks-fast
step "pss_lane_revb layout" $out/logs/pss_lane_revb_layout.log make THREADS=$threads revb-lane
step "pss_top_revb layout" $out/logs/pss_top_revb_layout.log \
  make THREADS=$threads revb-top revb-busy-report revb-busy-masks revb-busy-picture
whole signoff/pss_lane_revb.toml
wait $top_run

# revision B's top beside its own checks and revision B1's change on revision B's layouts, with its
# reports, pictures, masks, benches and lane sign-off
whole signoff/pss_top_revb.toml &
top_run=$!
step "own checks, revision B" $out/logs/own_checks_revb.log make THREADS=$threads own-checks-revb
step "revision B1 layout" $out/logs/b1_layout.log make THREADS=$threads b1-top b1-report b1-pictures b1-masks
step "revision B1 benches" $out/logs/b1_bench.log make THREADS=$threads b1-bench b1-bench-revb b1-model-check
whole signoff/pss_lane_b1.toml
wait $top_run

# revision B1's top beside its own checks and revision C's layouts and lane sign-off
whole signoff/pss_top_b1.toml &
top_run=$!
step "own checks, revision B1" $out/logs/own_checks_b1.log make THREADS=$threads own-checks-b1
step "revision C layout" $out/logs/revc_layout.log make THREADS=$threads revc-top
whole signoff/pss_lane_revc.toml
wait $top_run

# revision C's top beside C's benches and hand-made mutants; its own checks need the top's power
whole signoff/pss_top_revc.toml &
top_run=$!
step "revision C benches" $out/logs/revc_bench.log make THREADS=$threads c-bench c-bench-b1 c-bench-revb c-mutants
wait $top_run
step "own checks, revision C" $out/logs/own_checks_revc.log make THREADS=$threads own-checks-revc
step "hand-off views" $out/logs/handoff.log make THREADS=$threads handoff

# the summary, with each own check's line
grep -h . build/checks/*.txt 2>/dev/null | sed 's/^/    /' >> $summary.tmp
echo "  1.25 GHz grade:" >> $summary.tmp
grep -h . build/checks_fast/*.txt 2>/dev/null | sed 's/^/    /' >> $summary.tmp
echo "  revision B:" >> $summary.tmp
grep -h . build/checks_revb/*.txt 2>/dev/null | sed 's/^/    /' >> $summary.tmp
echo "  revision B1:" >> $summary.tmp
grep -h . build/checks_b1/*.txt 2>/dev/null | sed 's/^/    /' >> $summary.tmp
echo "  revision C:" >> $summary.tmp
grep -h . build/checks_revc/*.txt 2>/dev/null | sed 's/^/    /' >> $summary.tmp
mv $summary.tmp $summary
echo "[$(stamp)] make signoff: summary in $summary"
cat $summary
! grep -q '^FAIL' $summary
