#!/usr/bin/env bash
# Runs every CI step, goes on after a failed one, and ends with the count of passed and failed steps.
# The flow steps run beside the function checks, four threads each.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=${JOBS:-4}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# one line a step in $logs/NAME.result: pass or fail, then the seconds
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

# signoff exits 0 for PARTIAL and OPEN, 1 for FAIL and 2 for a configuration it can't read
sign() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" -j "$jobs" "$@"
}

# the drop sum on its generated test inputs: one set passes, a truncated one fails
ir_cases() {
  local cases=tests/cases/ir
  python3 tests/power/ir_sum.py --core $cases/pass/pdec_core --top $cases/pass/dory_pdec --out build/ci/ir_pass \
    || return 1
  if python3 tests/power/ir_sum.py --core $cases/pass/pdec_core --top $cases/damaged/dory_pdec \
      --out build/ci/ir_damaged; then
    echo "ir sum passed a truncated input"
    return 1
  fi
}

# the hand-off's read-backs on their test inputs: good ones pass, damaged ones fail
handoff_cases() {
  local failed=0
  bash tests/handoff/sdc_cases.sh || failed=1
  bash tests/handoff/liberty_cases.sh || failed=1
  bash tests/handoff/abstract_cases.sh || failed=1
  return $failed
}

flow() {
  step place-pdec_core make ci-place
  step early-pdec_core sign signoff/pdec_core.toml build/signoff/ci_early_pdec_core \
    --early build/flow/pdec_core/results/asap7/pdec_core/base/3_3_place_gp.odb
  step synth-dory_pdec make synth-dory_pdec
  step floorplan-targets make check-floorplan
  step early-dory_pdec sign signoff/dory_pdec.toml build/signoff/ci_early_dory_pdec \
    --early build/flow/dory_pdec/results/asap7/dory_pdec/base/1_2_yosys.v
}

steps=(venv vectors model-tests unit-decoder unit-front unit-top fourstate ir-cases route-log scan-cases handoff-cases
       function-pdec_core
       function-dory_pdec
       place-pdec_core early-pdec_core synth-dory_pdec floorplan-targets early-dory_pdec)

step venv make venv
step vectors make vectors

flow &
flow_pid=$!

step model-tests make model-test
step unit-decoder bash tests/unit/decoder/run.sh
step unit-front bash tests/unit/front/run.sh
step unit-top bash tests/unit/top/run.sh
step fourstate bash tests/fourstate/run.sh
step ir-cases ir_cases
step route-log bash tests/flow/route_log.sh
step scan-cases bash tests/scan/cases.sh
step handoff-cases handoff_cases
step function-pdec_core sign signoff/pdec_core.toml build/signoff/ci_function_pdec_core \
  --only lock,design,bench,coverage,mutants
step function-dory_pdec sign signoff/dory_pdec.toml build/signoff/ci_function_dory_pdec \
  --only lock,design,bench,coverage,mutants

wait "$flow_pid"

passed=0
failed=0
for name in "${steps[@]}"; do
  read -r verdict seconds < "$logs/$name.result" || { verdict=fail; seconds=0; }
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    printf 'pass  %-22s %5d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %5d s  (%s)\n' "$name" "$seconds" "$logs/$name.log"
    grep -E '^(FAIL|ERROR|SIGNOFF)|failed|Error' "$logs/$name.log" | tail -n 12 | sed 's/^/      /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
