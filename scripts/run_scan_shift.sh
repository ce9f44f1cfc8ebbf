#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan_shift.sh  Scan shift flush through every chain
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
root="$(pwd)"

usage="usage: run_scan_shift.sh [--bad] [DATABASE.odb | NETLIST.v]"
bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
input="${1:-build/fpc/3_place.odb}"
out="${SCAN_OUT:-build/scan-sim}"
threads="${SCAN_THREADS:-4}"

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

[ $# -le 1 ] || fail "${usage}"
[ -f "${input}" ] || fail "no input ${input}"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in openroad yosys verilator python3; do
    command -v "${tool}" > /dev/null || fail "no ${tool}"
done
verilator --version | grep -q "^Verilator 5" || fail "Verilator 5 is needed, found $(verilator --version)"
mkdir -p "${out}"
out="$(cd "${out}" && pwd)"

liberty="${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram="${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
[ -f "${liberty}" ] || fail "no Liberty ${liberty}"
[ -f "${sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v" ] || fail "no SRAM model in ${sram}"

# ============================================================================
# Netlist
# ============================================================================
case "${input}" in
    *.odb)
        netlist="${out}/fpc.v"
        rm -f "${netlist}"
        SCAN_DB="${input}" SCAN_NETLIST="${netlist}" \
            openroad -no_init -no_splash -threads "${threads}" -exit \
            -log "${out}/netlist.log" tests/scan/write_netlist.tcl > /dev/null \
            || fail "netlist not written, see ${out}/netlist.log"
        [ -s "${netlist}" ] || fail "empty netlist from ${input}"
        report="${SCAN_REPORT:-$(dirname "${input}")/reports/scan_chains.rpt}"
        ;;
    *.v)
        netlist="$(cd "$(dirname "${input}")" && pwd)/$(basename "${input}")"
        report="${SCAN_REPORT:-}"
        ;;
    *)
        fail "${usage}"
        ;;
esac

# ============================================================================
# Cell models
# ============================================================================
# Liberty functions give zero-delay models; the clock gates have none there.
yosys -q -l "${out}/cells.log" -p "read_liberty -ignore_miss_func ${liberty}; write_verilog -noattr ${out}/cells.v" \
    || fail "no cell models, see ${out}/cells.log"
models=("${out}/cells.v" "${root}/tests/scan/sg13g2_slgcp_1.v" "${root}/tests/scan/sg13g2_lgcp_1.v")

# ============================================================================
# Faulty netlists
# ============================================================================
if [ "${bad}" = 1 ]; then
    mkdir -p "${out}/bad"
    python3 tests/cases/scan_bad/mutate.py --netlist "${netlist}" --models "${models[@]}" --out "${out}/bad" \
        || fail "mutation failed"
    missed=0
    for case in cut:"chain 3 is cut" swap:"chain 2 starts at port scan_in\[5\]" enable:"seed 1: chain 6: "; do
        name="${case%%:*}"
        expect="${case#*:}"
        if SCAN_OUT="${out}/bad/${name}" SCAN_REPORT= "${root}/scripts/run_scan_shift.sh" "${out}/bad/${name}.v" > "${out}/bad/${name}.log" 2>&1; then
            echo "SCAN BAD ${name}: passed a faulty netlist"
            missed=$((missed + 1))
        elif ! grep -q "^SCAN FAIL ${expect}" "${out}/bad/${name}.log"; then
            echo "SCAN BAD ${name}: failed for another reason, see ${out}/bad/${name}.log"
            missed=$((missed + 1))
        else
            echo "SCAN BAD ${name}: rejected, $(grep -m1 "^SCAN FAIL" "${out}/bad/${name}.log")"
        fi
    done
    [ "${missed}" = 0 ] || exit 1
    echo "SCAN BAD all faulty netlists rejected"
    exit 0
fi

# ============================================================================
# Chains
# ============================================================================
trace=(python3 tests/scan/trace_chains.py --netlist "${netlist}" --models "${models[@]}" --plusargs "${out}/chains.args")
if [ -n "${report}" ] && [ -f "${report}" ]; then
    trace+=(--report "${report}")
else
    echo "no chain report, lengths from the netlist only"
fi
"${trace[@]}" | tee "${out}/chains.log"
[ "${PIPESTATUS[0]}" = 0 ] || exit 1

# ============================================================================
# Build
# ============================================================================
rm -rf "${out}/obj"
verilator --binary --timing -j "${threads}" --top-module fpc_scan_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-assign unique --x-initial unique \
    -Mdir "${out}/obj" -o scan_sim \
    "${sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "${sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${models[@]}" "${netlist}" tests/scan/fpc_scan_tb.sv \
    > "${out}/build.log" 2>&1 || fail "build error, see ${out}/build.log"

# ============================================================================
# Shift
# ============================================================================
# Verilator has two states. Each run starts every register at a different
# random value, so a bit that the flush does not set shows as a mismatch.
status=0
for seed in 1 2; do
    log="${out}/shift_${seed}.log"
    "${out}/obj/scan_sim" $(cat "${out}/chains.args") +verilator+rand+reset+2 +verilator+seed+${seed} \
        > "${log}" 2>&1 || status=1
    grep -q "^SCAN PASS" "${log}" || status=1
    grep -E "^(chain|SCAN FAIL)" "${log}" | sed "s/^/seed ${seed}: /;s/^seed ${seed}: SCAN FAIL/SCAN FAIL seed ${seed}:/"
done

grep "^FIGURE" "${out}/shift_1.log" || fail "no figures in ${out}/shift_1.log"
[ "${status}" = 0 ] || fail "see ${out}/shift_1.log and ${out}/shift_2.log"
echo "SCAN PASS"
