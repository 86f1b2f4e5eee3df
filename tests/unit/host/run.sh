#!/bin/sh
# =============================================================================
# run.sh  Build and run the host unit testbench
# =============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/unit/host}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

mkdir -p "$build"
cd "$build"
rm -f ./*.log

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique \
  --top-module puku_host_tb -o puku_host_tb --Mdir obj \
  "$root/rtl/puku_pkg.sv" \
  "$root/tests/unit/host/models/puku_sync.sv" \
  "$root/tests/unit/host/models/puku_reset_sync.sv" \
  "$root/rtl/puku_clock_gate.sv" \
  "$root/rtl/puku_reg_bridge.sv" \
  "$root/rtl/puku_ahb.sv" \
  "$root/rtl/puku_reg_bus.sv" \
  "$root/tests/unit/host/puku_host_tb.sv" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" > build.log 2>&1 || { tail -40 build.log; exit 1; }

status=0
for test in ${TESTS:-basic timeout core_reset host_reset both_resets}; do
  for seed in ${SEEDS:-1 2 3 4 5 6 7 8 9 10}; do
    ./obj/puku_host_tb +test=$test +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$test.$seed.log" 2>&1 || true
    verdict=$(grep -E "BENCH (PASS|FAIL)" "$test.$seed.log" | tail -1)
    echo "$test seed $seed: ${verdict:-no verdict}"
    case "$verdict" in
      "BENCH PASS") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
