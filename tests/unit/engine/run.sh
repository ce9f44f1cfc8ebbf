#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Check engine smoke runs at each lane count
# ----------------------------------------------------------------------------
# Usage: tests/unit/engine/run.sh [LANES ...]   (default 8 6 7 9 10)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit-engine
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
lanes_list=${*:-8 6 7 9 10}
suites="workload edge attack random"
status=0

cd "$root"
for lanes in $lanes_list; do
  out=$build/lanes$lanes
  mkdir -p "$out"
  # Registers start from random values, as in a gate-level run from a random state
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique \
       +define+FUNCTIONAL -GLANES=$lanes --top-module fpc_engine_tb \
       --Mdir "$out/obj" -o fpc_engine_tb \
       tests/unit/engine/fpc_engine_tb.sv tests/unit/tb_register_check.sv $rtl \
       $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > "$out/build.log" 2>&1; then
    echo "lanes=$lanes BUILD FAIL (see $out/build.log)"
    status=1
    continue
  fi
  # back to back, one pair at a time, and the workload with a held verdict
  runs="$(for suite in $suites; do echo "$suite:0:0 $suite:1:0"; done) workload:0:1"
  seed=1
  for run in $runs; do
    IFS=: read -r suite serial stall <<< "$run"
    log=$out/$suite-serial$serial-stall$stall.log
    "$out/obj/fpc_engine_tb" +suite=$suite +serial=$serial +stall=$stall \
      +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    seed=$((seed + 1))
    result=$(grep -E "ENGINE SMOKE (PASS|FAIL)" "$log" | tail -1)
    figures=$(grep -E "^FIGURE" "$log" | sed 's/FIGURE //' | awk '{print $1"="$2}' | sort -u | tr '\n' ' ')
    steps=$(grep -E "^STEPS" "$log" | head -1 | sed 's/^STEPS //')
    echo "lanes=$lanes suite=$suite serial=$serial stall=$stall ${result:-NO RESULT} $figures"
    [ "$serial" = 1 ] && [ "$suite" = workload ] && echo "  $steps"
    [ "$result" = "ENGINE SMOKE PASS" ] || status=1
  done
done
exit $status
