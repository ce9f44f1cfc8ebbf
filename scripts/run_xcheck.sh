#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xcheck.sh  Icarus four-state check after reset
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

out="${XCHECK_OUT:-build/xcheck}"
mkdir -p "${out}"

netlist="${1:?usage: run_xcheck.sh NETLIST}"
if [ ! -f "${netlist}" ]; then
    echo "XCHECK FAIL no netlist ${netlist}"
    exit 1
fi
sram="${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

sources=("${netlist}")

iverilog -g2012 -DFUNCTIONAL -o "${out}/xcheck.vvp" -s fpc_xcheck_tb \
    "${sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "${sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${cells}/sg13g2_stdcell.v" "${cells}/sg13g2_udp.v" \
    "${sources[@]}" tests/xcheck/fpc_xcheck_tb.sv

vvp -n "${out}/xcheck.vvp" ${XCHECK_ARGS:-} | tee "${out}/xcheck.log"
grep -q "^XCHECK PASS" "${out}/xcheck.log"
