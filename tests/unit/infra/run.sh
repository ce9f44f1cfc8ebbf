#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Infrastructure unit tests
# ----------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit-infra
mkdir -p "$build"

lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models="$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Clock gate cell model
# Only the one cell is taken from the library file, which keeps Icarus off
# the specify blocks of the rest.
cells=$build/sg13g2_cells.v
{
  echo '`timescale 1ns/10ps'
  cat "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v"
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$cells"
if ! grep -q '^module sg13g2_slgcp_1 ' "$cells"; then
  echo "FAIL clock gate cell model not found in the library"
  exit 1
fi

rtl=$root/rtl
failures=0

run_test() {
  local name=$1
  shift
  local log=$build/$name.log
  if ! iverilog -g2012 -DFUNCTIONAL -o "$build/$name.vvp" -s "$name" "$@" > "$build/$name.compile.log" 2>&1; then
    echo "FAIL $name (compile, see $build/$name.compile.log)"
    failures=$((failures + 1))
    return
  fi
  local started=$SECONDS
  timeout 120 vvp -n "$build/$name.vvp" "+seed=${SEED:-1}" > "$log" 2>&1
  echo "$name: $((SECONDS - started)) s"
  if grep -q "^PASS $name" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
    grep "^$name:" "$log"
    echo "PASS $name"
  else
    grep "^ERROR\|^FAIL\|^$name:" "$log" | head -20
    echo "FAIL $name (see $log)"
    failures=$((failures + 1))
  fi
}

run_test tb_sync "$here/tb_sync.sv" "$rtl/fpc_sync.sv" "$rtl/fpc_reset_sync.sv"
run_test tb_sram "$here/tb_sram.sv" "$rtl/fpc_sram.sv" "$rtl/fpc_mbist_pattern.sv" "$rtl/fpc_clock_gate.sv" "$cells" $sram_models
run_test tb_stream "$here/tb_stream.sv" "$rtl/fpc_stream_in.sv" "$rtl/fpc_bank_ctrl.sv" \
  "$rtl/fpc_sram.sv" "$rtl/fpc_mbist_pattern.sv" "$rtl/fpc_clock_gate.sv" "$rtl/fpc_reset_sync.sv" "$cells" $sram_models
run_test tb_cdc "$here/tb_cdc.sv" "$rtl/fpc_apb.sv" "$rtl/fpc_cdc.sv" "$rtl/fpc_sync.sv" \
  "$rtl/fpc_reset_sync.sv" "$rtl/fpc_clock_gate.sv" "$cells"

if [ "$failures" -ne 0 ]; then
  echo "infra unit tests: $failures failed"
  exit 1
fi
echo "infra unit tests: all passed"
