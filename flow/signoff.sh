#!/usr/bin/env bash
# Rebuilds both levels from the checkout to GDS, runs sign-off at each level, the project's own checks, and then
# the hand-off. Every step runs even after a failed one; the summary lists them and the exit status is non-zero
# on any miss. RUN names the run in the hand-off's manifest (make signoff RUN=signoff-4).
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
run=${RUN:-}
# thread counts of the recorded runs, since the router repeats exactly only at a fixed count
# (the partition's flow runs alone, so it takes 14 of the machine's 15 cores)
core_cores=${CORE_CORES:-14}
top_cores=${TOP_CORES:-8}
jobs=${JOBS:-6}
logs=build/signoff-run
rm -rf "$logs"
mkdir -p "$logs"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.result"
  else
    echo "fail $((SECONDS - start))" > "$logs/$name.result"
  fi
}

# signoff's verdict is its last line; only SIGNOFF PASS counts as a pass here. The run records its figures in
# runs/signoff.csv, which is committed with the layouts' records.
sign() {
  local name
  name=$(basename "$1" .toml)
  signoff run "$1" -j "$jobs" --record || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$name/report.json"
}

# the commit that the run builds, for the hand-off's manifest
commit=$(git rev-parse HEAD)
git diff --quiet HEAD || commit="$commit with uncommitted changes"
echo "$commit" > "$logs/commit"

core=build/flow/pdec_core/results/asap7/pdec_core/eco
top=build/flow/dory_pdec/results/asap7/dory_pdec/base

# partition, then its sign-off and its scan check beside the top's flow
step flow-pdec_core make views-pdec_core FLOW_CORES="$core_cores"
{
  step signoff-pdec_core sign signoff/pdec_core.toml
  step scan-pdec_core bash tests/scan/run.sh pdec_core build/signoff/pdec_core/layout/final.v
} &
core_signoff=$!
step flow-dory_pdec make views-dory_pdec FLOW_CORES="$top_cores"
wait "$core_signoff"
step signoff-dory_pdec sign signoff/dory_pdec.toml

# the project's other checks, side by side: each writes a folder of its own under build/
step scan-dory_pdec bash tests/scan/run.sh dory_pdec build/signoff/dory_pdec/layout/final.v \
  build/signoff/pdec_core/layout/final.v &
step fourstate bash tests/fourstate/run.sh &
step fourstate-gl bash tests/fourstate/run.sh --netlist build/signoff/dory_pdec/layout/final.v \
  build/signoff/pdec_core/layout/final.v &
step clamps openroad -python -exit tests/power/check_clamps.py --no-buffers "$top/6_final.odb" &
step upf python3 tests/power/check_upf.py power/dory_pdec.upf --netlist "$top/6_final.v" &
step flat-timing bash tests/flow/flat_timing.sh &
step utilization openroad -python -exit tests/flow/check_floorplan.py --stage 6_final --levels pdec_core dory_pdec \
  --partition-odb "$core/6_final.odb" &
step ir python3 tests/power/ir_sum.py &
step tree make tree-reports FLOW_CORES=4 &
wait

# The hand-off takes the netlists and parasitics of both sign-off runs and the reports of the checks above.
step handoff make handoff RUN="$run"

steps=(flow-pdec_core signoff-pdec_core flow-dory_pdec signoff-dory_pdec scan-pdec_core scan-dory_pdec fourstate
       fourstate-gl clamps upf flat-timing utilization ir tree handoff)
failed=0
for name in "${steps[@]}"; do
  read -r verdict seconds < "$logs/$name.result" || { verdict=fail; seconds=0; }
  [ "$verdict" = pass ] || failed=$((failed + 1))
  verdict_line=$(grep -h '^SIGNOFF' "$logs/$name.log" 2>/dev/null | tail -n 1)
  printf '%-5s %-20s %6d s  %s\n' "$verdict" "$name" "$seconds" "$verdict_line"
done
echo "$(( ${#steps[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
