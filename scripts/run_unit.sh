#!/bin/bash
# Unit benches of the RTL units
set -euo pipefail
cd "$(dirname "$0")/.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/unit
mkdir -p "$work"
failed=0
passed=0

for bench in tb/unit/*_tb.sv; do
  name=$(basename "$bench" .sv)
  echo "unit: building $name"
  rm -rf "$work/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
      --top-module "$name" -Mdir "$work/$name" +define+FUNCTIONAL \
      tb/models/kit_cells.sv rtl/rdr_gf_pkg.sv rtl/*.sv \
      "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
      "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
      "$sram"/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
      "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
      "$bench" >"$work/$name.build.log" 2>&1; then
    echo "unit: $name does not build (see $work/$name.build.log)"
    failed=$((failed + 1))
    continue
  fi
  echo "unit: running $name"
  if "$work/$name/V$name" >"$work/$name.log" 2>&1 && grep -q "PASS" "$work/$name.log" && ! grep -q "FAIL" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    echo "unit: $name failed (see $work/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
