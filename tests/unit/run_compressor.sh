#!/bin/sh
# Compressor unit test with the kit's SRAM models; argument: COMPARE_LANES (default 6, then 8)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)

if [ $# -eq 0 ]; then
  status=0
  for lanes in 6 8; do
    sh "$0" "$lanes" || status=1
  done
  exit $status
fi

lanes=$1
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=${BUILD_DIR:-$root/build/unit/compressor}/lanes$lanes
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --assert -GLANES="$lanes" --top-module compressor_tb \
  --Mdir "$build" -o compressor_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$root/rtl/sram_2p.sv" \
  "$root/rtl/compressor_insert.sv" \
  "$root/rtl/compressor_match.sv" \
  "$root/rtl/compressor_packer.sv" \
  "$root/rtl/compressor.sv" \
  "$root/tests/unit/compressor_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# memories and flops start from random values, then from all ones
"$build/compressor_tb" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" \
  +verilator+error+limit+30 | tee "$build/run.log"
"$build/compressor_tb" +verilator+rand+reset+1 +verilator+error+limit+30 > "$build/run_ones.log"
grep "^PASS\|^FAIL" "$build/run_ones.log"
grep -q "^PASS" "$build/run.log"
grep -q "^PASS" "$build/run_ones.log"
! grep -q "%Error" "$build/run.log" "$build/run_ones.log"
