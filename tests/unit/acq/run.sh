#!/usr/bin/env bash
# =============================================================================
# run.sh  Acquisition engine unit tests in Verilator
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit/acq
mkdir -p "$build"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
sources=(
  rtl/puku_pkg.sv
  rtl/puku_clock_gate.sv
  rtl/puku_sram_256x32.sv
  rtl/puku_sram_256x48.sv
  rtl/puku_tap_select.sv
  rtl/puku_acq_bank.sv
  rtl/puku_acq.sv
)
flags=(--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2)

# Vectors from the model
python3 tests/unit/acq/make_vectors.py "$build/vectors"

# Engine
verilator "${flags[@]}" --top-module acq_tb --Mdir "$build/acq_tb" -o acq_tb \
  "${models[@]}" "${sources[@]}" tests/unit/acq/acq_tb.sv > "$build/acq_tb.build.log" 2>&1 || { tail -20 "$build/acq_tb.build.log"; exit 1; }
status=0
for run in "search search" "saturate search" "search abort"; do
  set -- $run
  log="$build/acq_tb_$1_$2.log"
  "$build/acq_tb/acq_tb" +vectors="$build/vectors/$1" +test="$2" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log"; then
    echo "pass  acq_tb $1 $2"
  else
    echo "FAIL  acq_tb $1 $2 ($log)"
    status=1
  fi
done

# Wrapper read rule, seen to fire once on one bad request
verilator "${flags[@]}" --top-module sram_rule_tb --Mdir "$build/sram_rule_tb" -o sram_rule_tb \
  "${models[@]}" rtl/puku_clock_gate.sv rtl/puku_sram_256x32.sv tests/unit/acq/sram_rule_tb.sv \
  > "$build/sram_rule_tb.build.log" 2>&1
log="$build/sram_rule_tb.log"
"$build/sram_rule_tb/sram_rule_tb" +verilator+error+limit+10 > "$log" 2>&1 || true
fired=$(grep -c "access in the cycle after a read" "$log" || true)
if grep -q "^DONE" "$log" && [ "$fired" -eq 1 ]; then
  echo "pass  sram_rule_tb (assertion fired $fired time)"
else
  echo "FAIL  sram_rule_tb (assertion fired $fired times, $log)"
  status=1
fi
exit $status
