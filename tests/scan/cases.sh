#!/usr/bin/env bash
# The scan tracer and shift check on the written cases in tests/cases/scan: the passing case (a chain that
# leaves through a clamp and a gate opened by scan_mode) must trace and shift; the broken copy, whose gate is
# opened by another input, must be reported as a broken chain and fail the check.
set -uo pipefail
cd "$(dirname "$0")/../.."

run_case() {
  local name=$1 out=build/scan/case-$1
  local dir=tests/cases/scan/$1
  rm -rf "$out"
  mkdir -p "$out"
  python3 tests/scan/shift.py prepare --level scan_case --netlist "$dir/scan_case.v" \
    --listing "scan_case=$dir/scan_chains.txt" --out "$out" > "$out/trace.txt" 2>&1 || return 2
  iverilog -g2012 -o "$out/sim" -s scan_tb -c "$out/files.f" > "$out/build.log" 2>&1 || return 2
  timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1
  grep -q '^shift done' "$out/sim.log" || return 2
  python3 tests/scan/shift.py check --out "$out" > "$out/result.txt" 2>&1
}

status=0
run_case pass
result=$?
sed 's/^/  /' build/scan/case-pass/trace.txt build/scan/case-pass/result.txt 2>/dev/null
if [ "$result" -eq 0 ] && grep -q 'passes u_gate' build/scan/case-pass/trace.txt; then
  echo "scan cases: the passing case traces through the scan-mode gate and shifts"
else
  echo "scan cases: FAIL, the passing case (status $result)"
  status=1
fi

run_case bad
result=$?
sed 's/^/  /' build/scan/case-bad/trace.txt build/scan/case-bad/result.txt 2>/dev/null
if [ "$result" -eq 1 ] && grep -q 'BROKEN: net scan_out\[0\] is driven by u_gate' build/scan/case-bad/trace.txt; then
  echo "scan cases: the broken case is reported as a broken chain and fails, as it must"
else
  echo "scan cases: FAIL, the broken case (status $result) was not reported as a broken chain at u_gate"
  status=1
fi
exit $status
