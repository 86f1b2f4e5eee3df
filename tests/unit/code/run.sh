#!/bin/sh
# =============================================================================
# run.sh  Code generator and coast predictor unit tests in Verilator
# =============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/code}
rtl=${RTL:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Vectors from the model
python3 "$root/tests/unit/code/code_gen_vectors.py" --out "$out" > "$out/code_gen_vectors.log"
python3 "$root/tests/unit/code/coast_vectors.py" --out "$out" > "$out/coast_vectors.log"

# Code generator
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module code_gen_tb -Mdir "$out/obj_code_gen" -o code_gen_tb \
  "$root/rtl/puku_clock_gate.sv" \
  "$rtl/puku_code_gen.sv" \
  "$root/tests/unit/code/code_gen_tb.sv" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$out/code_gen_build.log" 2>&1 || { tail -30 "$out/code_gen_build.log"; exit 1; }

# Coast predictor
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module coast_tb -Mdir "$out/obj_coast" -o coast_tb \
  "$root/rtl/puku_clock_gate.sv" \
  "$root/rtl/puku_sram_512x64.sv" \
  "$rtl/puku_coast.sv" \
  "$root/tests/unit/code/coast_tb.sv" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/coast_build.log" 2>&1 || { tail -30 "$out/coast_build.log"; exit 1; }

"$out/obj_code_gen/code_gen_tb" +vectors="$out" | tee "$out/code_gen.log"
"$out/obj_coast/coast_tb" +vectors="$out" | tee "$out/coast.log"
grep -q "TEST PASS" "$out/code_gen.log"
grep -q "TEST PASS" "$out/coast.log"
