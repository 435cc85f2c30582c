#!/bin/sh
# Build the infrastructure unit bench and run every test; the last two must fail.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/infra
mkdir -p "$build"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module fecrx_infra_bench -Mdir "$build/obj" -o fecrx_infra_bench \
  "$root/tests/unit/infra/lint.vlt" \
  "$root/rtl/fecrx_pkg.sv" \
  "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
  "$root/rtl/fecrx_sram_512x32.sv" \
  "$root/rtl/fecrx_sram_256x32.sv" \
  "$root/rtl/fecrx_reset_sync.sv" \
  "$root/rtl/fecrx_ingress.sv" \
  "$root/rtl/fecrx_frame_buffer.sv" \
  "$root/rtl/fecrx_list_ram.sv" \
  "$root/rtl/fecrx_egress.sv" \
  "$root/rtl/fecrx_regs.sv" \
  "$root/tests/unit/infra/fecrx_infra_harness.sv" \
  "$root/tests/unit/infra/fecrx_infra_bench.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  exit 1
}

status=0
for test in ${TESTS:-latency_gfec latency_efec framing mode_change axi list_ram core_reset axi_reset}; do
  timeout 600 "$build/obj/fecrx_infra_bench" +test=$test > "$build/$test.log" 2>&1
  if grep -q "^PASS" "$build/$test.log"; then
    grep -E "^(PASS|FIGURE)" "$build/$test.log"
  else
    echo "FAIL $test"
    grep -E "ERROR|Assertion|FAIL" "$build/$test.log" | head -10
    status=1
  fi
done

# The bench and the port assertion must each be seen to fail on a bad input
for negative in inject_error port_assertion; do
  case $negative in
    inject_error)
      arguments="+test=latency_gfec +inject_error"
      expected="^ERROR cycle .*word 100\)"
      ;;
    *)
      arguments="+test=$negative"
      expected="Assertion failed in .*port0_one_use"
      ;;
  esac
  log=$build/negative_$negative.log
  timeout 600 "$build/obj/fecrx_infra_bench" $arguments > "$log" 2>&1
  if grep -q "^PASS" "$log"; then
    echo "FAIL negative $negative passed"
    status=1
  elif ! grep -q -E "$expected" "$log"; then
    # Another failure, a crash or a timeout proves nothing about the check
    echo "FAIL negative $negative: its own failure not seen"
    grep -m3 -E "ERROR|Assertion" "$log"
    status=1
  else
    echo "PASS negative $negative: $(grep -m1 -E "$expected" "$log")"
  fi
done
exit $status
