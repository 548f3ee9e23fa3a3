#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
tech=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/KLayout/asap7.lyt
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
out=build/handoff-cases/abstract

rm -rf "$out"
mkdir -p "$out"
if ! "$python" tests/handoff/abstract_cases.py "$out" --layer-map "$tech" --tech-lef "$tech_lef"; then
  echo "abstract cases: FAIL, the generator did not run"
  exit 1
fi

# one case: its name, LEF and GDS, the last line it must end with, and two pieces of one line it must print
judge() {
  local name=$1 lef=$2 gds=$3 verdict=$4 first=$5 second=$6 log=$out/$1.log result lines wanted=1
  [ "$verdict" = "abstract: PASS" ] && wanted=0
  "$python" flow/scripts/check_abstract_gds.py --lef "$out/$lef" --gds "$out/$gds" --cell abstract_case \
    --layer-map "$tech" > "$log" 2>&1
  result=$?
  sed 's/^/  /' "$log"
  lines=$(grep -F -- "$first" "$log")
  if [ "$(tail -n 1 "$log")" = "$verdict" ] && [ $result -eq $wanted ] && grep -qF -- "$second" <<< "$lines"; then
    echo "abstract cases: $name case ended with '$verdict', as it must"
    return 0
  fi
  echo "abstract cases: FAIL, $name case ended with status $result (wanted '$verdict', with '$first' and '$second')"
  return 1
}

status=0
judge good good.lef good.gds 'abstract: PASS' '1 through the vias between M5 and M9' '' || status=1
failed='abstract: FAIL (1)'
judge moved moved.lef good.gds "$failed" 'FAIL pin data_in[0] M5' 'carries the label of data_in[1]' || status=1
judge space space.lef good.gds "$failed" 'FAIL pin valid M5' 'not on M5' || status=1
judge label good.lef label.gds "$failed" 'FAIL pin data_in[0] M5' 'carries the label of data_in[1]' || status=1
judge floating good.lef floating.gds "$failed" 'FAIL pin VDD M9' 'nor on its net between M5 and M9' || status=1
judge outline outline.lef good.gds "$failed" 'FAIL outline' 'against the GDS boundary' || status=1

if [ $status -eq 0 ]; then
  echo "abstract cases: PASS"
else
  echo "abstract cases: FAIL"
fi
exit $status
