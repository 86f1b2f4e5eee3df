#!/bin/sh
# =============================================================================
# run.sh  Build and run the channel unit test in Verilator
# =============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/channel
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

python3 "$root/tests/unit/channel/make_vectors.py" "$out" "$@"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module channel_tb -Mdir "$out/obj" -o channel_tb \
  "$root/rtl/puku_pkg.sv" \
  "$root/rtl/puku_clock_gate.sv" \
  "$root/rtl/puku_reg_slice.sv" \
  "$root/rtl/puku_sram_512x64.sv" \
  "$root/rtl/puku_code_gen.sv" \
  "$root/rtl/puku_coast.sv" \
  "$root"/rtl/puku_chan_*.sv \
  "$root/rtl/puku_channel.sv" \
  "$root/tests/unit/channel/channel_tb.sv" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/channel_tb" +vectors="$out" $TB_ARGS | tee "$out/run.log"
grep -q "UNIT PASS" "$out/run.log"
