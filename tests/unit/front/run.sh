#!/bin/sh
# Builds and runs the front-end testbenches. Exit status is nonzero on any failure.
# RTL_DIR selects another copy of the RTL, BUILD_DIR another build area.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/front}
vectors=$root/build/vectors
python=${PYTHON:-$root/build/venv/bin/python}
threads=${THREADS:-4}
mkdir -p "$out"

"$python" "$here/gen.py" --out "$out" || exit 1
if [ ! -f "$vectors/table.hex" ]; then
  "$python" "$root/model/gen_vectors.py" "$vectors" || exit 1
fi

rtl=${RTL_DIR:-$root/rtl}
models="$rtl/models/fakeram7_128x64.sv $rtl/models/fakeram_256x64.sv $rtl/models/fakeregfile_128x64.sv"
libs="$rtl/lib/pdec_ram_128x64.sv $rtl/lib/pdec_ram_256x64.sv $rtl/lib/pdec_regfile_128x64.sv"
gates="$rtl/lib/pdec_clock_gate.sv $root/tests/bench/kit_cells.sv"

build() {
  name=$1
  shift
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" -Mdir "$out/obj_$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1 \
    || { grep -E '%Error' "$out/$name.build.log" | head -20; return 1; }
}

passed=0
failed=0

run() {
  name=$1
  shift
  log=$out/$name.run.log
  "$out/obj_$name/$name" "$@" > "$log" 2>&1
  grep -v '^- ' "$log"
  p=$(sed -n 's/.* \([0-9][0-9]*\) passed, \([0-9][0-9]*\) failed.*/\1/p' "$log" | tail -1)
  f=$(sed -n 's/.* \([0-9][0-9]*\) passed, \([0-9][0-9]*\) failed.*/\2/p' "$log" | tail -1)
  if [ -z "$p" ]; then
    p=0
    f=1
  fi
  passed=$((passed + p))
  failed=$((failed + f))
}

if build tb_params "$here/tb_params.sv" "$rtl/core/pdec_uci_params.sv" $gates; then
  run tb_params +vectors="$out/params.txt"
else
  failed=$((failed + 1))
fi

if build tb_matcher "$here/tb_matcher.sv" "$rtl/core/pdec_matcher.sv" "$rtl/core/pdec_channel_mem.sv" \
    $libs $models $gates; then
  run tb_matcher +vectors="$out/matcher.txt" +stress=0
  run tb_matcher +vectors="$out/matcher.txt" +stress=1
else
  failed=$((failed + 1))
fi

if build tb_maskgen "$here/tb_maskgen.sv" "$rtl/core/pdec_maskgen.sv" $gates; then
  run tb_maskgen +vectors="$out/mask.txt" +table="$out/table.hex" +stress=0
  run tb_maskgen +vectors="$out/mask.txt" +table="$out/table.hex" +stress=1
else
  failed=$((failed + 1))
fi

# whole partition with the list decoder, on the model's vector sets
if build tb_core "$here/tb_core.sv" $models $libs $gates "$rtl/lib/pdec_sync.sv" "$rtl"/core/*.sv; then
  for set in short ratematch pc seg illegal noisy workload; do
    run tb_core +vectors="$vectors/$set" +table="$vectors/table.hex" +stress=1
  done
else
  failed=$((failed + 1))
fi

# failed UCI while the table is held, then a decoded one
if build tb_core_abort "$here/tb_core_abort.sv" $models $libs $gates "$rtl/lib/pdec_sync.sv" "$rtl"/core/*.sv; then
  run tb_core_abort +vectors="$out/abort" +table="$vectors/table.hex"
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
