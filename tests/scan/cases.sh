#!/usr/bin/env bash
# The scan tracer and shift check on the written case in tests/cases/scan: the case (a chain that leaves
# through a clamp and then a gate opened by scan_mode) must trace through the gate and shift; a broken copy made
# here, whose gate is opened by clamp_en instead, must be reported as a broken chain and fail the check.
set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=tests/cases/scan

# runs the tracer and the shift on one netlist: 0 pass, 1 check failed, 2 could not run
run_case() {
  local netlist=$1 out=$2
  python3 tests/scan/shift.py prepare --level scan_case --netlist "$netlist" \
    --listing "scan_case=$case_dir/scan_chains.txt" --out "$out" > "$out/trace.txt" 2>&1 || return 2
  iverilog -g2012 -o "$out/sim" -s scan_tb -c "$out/files.f" > "$out/build.log" 2>&1 || return 2
  timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1
  grep -q '^shift done' "$out/sim.log" || return 2
  python3 tests/scan/shift.py check --out "$out" > "$out/result.txt" 2>&1
}

# one case: its name, its netlist, the status it must end with, and a line its trace must hold
judge() {
  local name=$1 netlist=$2 wanted=$3 line=$4 out=build/scan/case-$1 result
  rm -rf "$out"
  mkdir -p "$out"
  [ -f "$netlist" ] || { echo "scan cases: FAIL, no netlist $netlist"; return 1; }
  run_case "$netlist" "$out"
  result=$?
  sed 's/^/  /' "$out/trace.txt" "$out/result.txt" 2>/dev/null
  if [ "$result" -eq "$wanted" ] && grep -q -- "$line" "$out/trace.txt"; then
    echo "scan cases: $name case ended with status $result, as it must"
    return 0
  fi
  echo "scan cases: FAIL, $name case ended with status $result (wanted $wanted, with '$line' in its trace)"
  return 1
}

status=0
judge pass "$case_dir/scan_case.v" 0 'passes u_gate' || status=1

broken=build/scan/broken_case.v
mkdir -p build/scan
sed 's/u_gate (.A(clamped), .B(scan_mode)/u_gate (.A(clamped), .B(clamp_en)/' "$case_dir/scan_case.v" > "$broken"
if cmp -s "$case_dir/scan_case.v" "$broken"; then
  echo "scan cases: FAIL, the broken copy changed nothing"
  status=1
else
  judge broken "$broken" 1 'BROKEN: net scan_out\[0\] is driven by u_gate' || status=1
fi
exit $status
