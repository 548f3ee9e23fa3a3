#!/usr/bin/env bash
# the stand-alone SDC read-back on a two-flop netlist: the plain file passes, the others fail
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/handoff/sdc
out=build/handoff-cases/sdc
rm -rf "$out"
mkdir -p "$out"

check() {
  env -i PATH=/usr/local/bin:/usr/bin:/bin HOME="$out" \
    CHECK_SDC="$cases/$1" CHECK_CORNER=FF CHECK_LIB_DIR="$FLOW_HOME/platforms/asap7/lib/NLDM" CHECK_MACROS= \
    CHECK_NETLISTS="$cases/tiny.v" CHECK_TOP=tiny CHECK_SPEFS= CHECK_EXPECTED="$cases/expected.txt" CHECK_FLAT= \
    sta -threads 1 -no_init -no_splash -exit flow/scripts/handoff_sdc_check.tcl > "$out/${1%.sdc}.log" 2>&1
}

failed=0
if check standalone.sdc; then
  echo "pass as expected: standalone.sdc"
else
  echo "FAIL: standalone.sdc did not pass"
  failed=1
fi
grep -h "^sdc:" "$out/standalone.log"

for name in sources_missing_helper.sdc calls_helper.sdc input_delay_off.sdc; do
  if check $name; then
    echo "FAIL: $name passed"
    failed=1
  else
    echo "failed as expected: $name"
  fi
  grep -h "^sdc: FAIL" "$out/${name%.sdc}.log" | head -3 | cut -c1-160
done
exit $failed
