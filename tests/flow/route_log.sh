#!/usr/bin/env bash
# The check on the ECO's detailed routing log (check_route_log in flow/scripts/route_check.tcl), on logs written
# for it under tests/cases/route_log: one whose last pass ends with no violation passes; one whose last pass
# leaves violations and one without any count must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/route_log
out=build/route_log
mkdir -p "$out"

check() {
  local script=$out/$1.tcl
  printf 'source flow/scripts/route_check.tcl\ncheck_route_log %s 0\n' "$cases/$1.log" > "$script"
  openroad -no_init -no_splash -exit "$script" > "$out/$1.out" 2>&1 && ! grep -q '^Error' "$out/$1.out"
}

failed=0
if check clean; then
  echo "route log: clean passes"
else
  echo "route log: clean failed"; cat "$out/clean.out"; failed=1
fi
for name in left no_count; do
  if check "$name"; then
    echo "route log: $name passed, but must fail"; failed=1
  else
    echo "route log: $name fails as it must: $(grep -m1 'route check' "$out/$name.out")"
  fi
done
exit $failed
