#!/bin/bash
# Row-change sweep of the GFEC readout correction: builds the top-level bench (tb/) with
# Verilator on the RTL of a source tree at a LOCATORS setting, runs the bench's gfec_row_sweep
# test at every seed from 0 to 143 (k = 1 to 8 errors at a row's last degrees, m = 0 to 8 at the
# next row's first degrees, both roles, 16 frames a seed at every start cycle modulo 8), and
# fails unless every seed ends with BENCH PASS.
#   scripts/gfec_row_sweep.sh SOURCE_TREE LOCATORS OUT_DIR [JOBS]
# SOURCE_TREE holds rtl/, tb/ and design.json (the repository's root, or build/b0 for B0).
set -u
src=$(cd "$1" && pwd)
locators=$2
mkdir -p "$3"
out=$(cd "$3" && pwd)
jobs=${4:-3}
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$src"/rtl/*.sv "$out/rtl/"
if ! grep -q "parameter int LOCATORS = 6," "$out/rtl/fecrx.sv"; then
  echo "FAIL: no LOCATORS parameter of 6 in $src/rtl/fecrx.sv"; exit 1
fi
sed -i "s/parameter int LOCATORS = 6,/parameter int LOCATORS = $locators,/" "$out/rtl/fecrx.sv"
files=$(python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], os.path.basename(f))
                    for f in json.load(open(sys.argv[1]))['files']))" "$src/design.json" "$out/rtl")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -O1 -j "$jobs" --Mdir "$out/obj" --top-module fecrx_tb -o bench \
    "$root/tests/gfec_sweep/kit_cells.sv" "$src"/tb/models/*.sv $files \
    "$src/tb/fecrx_tb_codes.sv" "$src/tb/fecrx_tb_schedule.sv" "$src/tb/fecrx_tb.sv" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL: the bench did not build"; exit 1; }
cd "$src"
seq 0 143 | xargs -P "$jobs" -I{} sh -c \
    "'$out/obj/bench' +test=gfec_row_sweep +seed={} +period_ns=12.003 > '$out/seed{}.log' 2>&1 || true"
pass=0
fail=0
for seed in $(seq 0 143); do
  if [ "$(grep -cE '^BENCH (PASS|FAIL)' "$out/seed$seed.log")" = 1 ] && grep -q '^BENCH PASS' "$out/seed$seed.log" \
      && ! grep -q 'BENCH FAIL' "$out/seed$seed.log"; then
    pass=$((pass + 1))
  else
    fail=$((fail + 1))
    echo "FAIL seed $seed (role $((seed % 2)), k $((1 + (seed / 2) % 8)), m $((seed / 16))):" \
         "$(grep -m1 -E 'BENCH FAIL|error|Error' "$out/seed$seed.log")"
  fi
done
echo "row-change sweep, LOCATORS $locators, $src: $pass of 144 seeds passed"
[ "$fail" = 0 ] && echo "SWEEP PASS" || { echo "SWEEP FAIL"; exit 1; }
