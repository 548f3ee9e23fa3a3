#!/usr/bin/env bash
# usage: handoff_sdc.sh HANDOFF WORK SIGNOFF_OUT FLAT_REPORTS RUN
set -uo pipefail
handoff=$(realpath "$1")
work=$(realpath -m "$2")
signoff_out=$3
flat=$4
run=$5
cd "$(dirname "$0")/../.."
scripts=flow/scripts
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
macros="fakeregfile_128x64 fakeram7_128x64 fakeram_256x64"
rm -rf "$work"
mkdir -p "$work"

# flat timing read the same sign-off runs
for level in pdec_core dory_pdec; do
  for mode in func shift; do
    for corner in slow fast; do
      summary=$flat/$mode-$corner/summary.txt
      if [ ! -f "$summary" ] || ! grep -qx complete "$summary"; then
        echo "sdc: FAIL no complete flat timing report $summary"
        exit 1
      fi
      if [ ! "$summary" -nt "$signoff_out/$level/report.json" ]; then
        echo "sdc: FAIL $summary is older than the sign-off run of $level"
        exit 1
      fi
    done
  done
done

# stand-alone files, one session a mode and corner
pids=()
for mode in func shift; do
  for corner in slow typ fast; do
    SDC_MODE=$mode SDC_CORNER=$corner SDC_RUN=$run SDC_OUT=$work/dory_pdec_${mode}_$corner.sdc \
      SDC_TOP_NETLIST=$handoff/dory_pdec.v SDC_CORE_NETLIST=$handoff/pdec_core.v \
      SDC_TOP_SPEF=$handoff/dory_pdec_$corner.spef SDC_CORE_SPEF=$handoff/pdec_core_$corner.spef \
      timeout 1800 sta -threads 1 -no_init -no_splash -exit "$scripts/handoff_sdc.tcl" \
      > "$work/write_${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
if [ $failed -ne 0 ]; then
  grep -h -E "^Error|handoff sdc" "$work"/write_*.log | head -20
  echo "sdc: FAIL a file could not be written"
  exit 1
fi

# read-back in a bare environment
# Each file alone, with the hand-off's netlists and parasitics and the kit's Liberty, must give the helper's
# slacks and flat timing's worst slacks. The last session reads a copy that sources a missing helper and must
# fail.
check() {
  local sdc=$1 corner=$2 expected=$3 flat_summary=$4 log=$5
  local kit_corner
  kit_corner=$(case $corner in slow) echo SS ;; typ) echo TT ;; fast) echo FF ;; esac)
  env -i PATH=/usr/local/bin:/usr/bin:/bin HOME="$work" \
    CHECK_SDC="$sdc" CHECK_CORNER=$kit_corner CHECK_LIB_DIR="$lib_dir" CHECK_MACROS="$macros" \
    CHECK_NETLISTS="$handoff/pdec_core.v $handoff/dory_pdec.v" CHECK_TOP=dory_pdec \
    CHECK_SPEFS="- $handoff/dory_pdec_$corner.spef u_core $handoff/pdec_core_$corner.spef" \
    CHECK_EXPECTED="$expected" CHECK_FLAT="$flat_summary" \
    timeout 1800 sta -threads 1 -no_init -no_splash -exit "$scripts/handoff_sdc_check.tcl" > "$log" 2>&1
}

{
  echo "source $work/missing/sdc.tcl"
  cat "$work/dory_pdec_func_fast.sdc"
} > "$work/sources_missing_helper.sdc"

pids=()
for mode in func shift; do
  for corner in slow typ fast; do
    flat_summary=
    [ $corner != typ ] && flat_summary=$flat/$mode-$corner/summary.txt
    check "$work/dory_pdec_${mode}_$corner.sdc" $corner "$work/dory_pdec_${mode}_$corner.sdc.expected" \
      "$flat_summary" "$work/read_${mode}_$corner.log" &
    pids+=("${mode}_$corner:$!")
  done
done
check "$work/sources_missing_helper.sdc" fast "$work/dory_pdec_func_fast.sdc.expected" "" \
  "$work/read_missing_helper.log" &
control=$!

for entry in "${pids[@]}"; do
  if ! wait "${entry##*:}"; then
    failed=1
  fi
  grep -h "^sdc:" "$work/read_${entry%%:*}.log"
  grep -q "^sdc: PASS" "$work/read_${entry%%:*}.log" || failed=1
done
if wait $control; then
  echo "sdc: FAIL the read-back passed a file that sources a missing helper"
  failed=1
else
  echo "sdc: the read-back fails on a file that sources a missing helper, as it must:"
  grep -h "^sdc: FAIL" "$work/read_missing_helper.log" | cut -c1-200
fi

if [ $failed -ne 0 ]; then
  echo "sdc: FAIL"
  exit 1
fi
for mode in func shift; do
  for corner in slow typ fast; do
    cp "$work/dory_pdec_${mode}_$corner.sdc" "$handoff/"
  done
done
echo "sdc: PASS"
