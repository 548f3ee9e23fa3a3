#!/bin/sh
# Builds and runs the top-level unit bench in Verilator.
# RTL_DIR selects another copy of the RTL, BUILD_DIR another build area.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/top/unit}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -Mdir "$out/obj" -o tb_top \
  "$here/kit_cells.sv" "$here/core_stub.sv" \
  "$rtl/lib/pdec_sync.sv" "$rtl/lib/pdec_clock_gate.sv" \
  "$rtl/lib/pdec_ram_256x64.sv" "$rtl/models/fakeram_256x64.sv" \
  "$rtl"/top/*.sv "$rtl/dory_pdec.sv" \
  "$here/tb_top.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
"$out/obj/tb_top"
