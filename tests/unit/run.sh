#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh  Unit tests of the arithmetic units
# ----------------------------------------------------------------------------
# Usage: tests/unit/run.sh [unit ...]   units: fpc_lane fpc_reduce fpc_peak fpc_compare
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit-arith
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
units=${*:-fpc_lane fpc_reduce fpc_peak fpc_compare}

for tool in python3 iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done
if [ ! -f $cells/sg13g2_stdcell.v ]; then
    echo "FAIL no cell models under $cells"
    exit 1
fi

failures=0

# ============================================================================
# One test: vectors, build, run
# ============================================================================
# The cell models carry specify blocks that Icarus does not time, and its
# "sorry" notes about them are dropped.
run_test() {
    local name=$1
    local unit=$2
    local top=$3
    local generator_args=$4
    local compile_args=$5
    shift 5
    local out=$build/$name
    mkdir -p $out
    if ! python3 $root/tests/unit/$unit/vectors.py --out $out $generator_args > $out/vectors.log 2>&1; then
        echo "FAIL $name: vector generator"
        cat $out/vectors.log
        failures=$((failures + 1))
        return
    fi
    if ! iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions $compile_args -s $top -o $out/sim.vvp \
            $root/tests/unit/$unit/$top.sv "$@" > $out/compile.log 2>&1; then
        echo "FAIL $name: compile"
        grep -v "sorry:" $out/compile.log
        failures=$((failures + 1))
        return
    fi
    timeout 60 vvp -n $out/sim.vvp +vectors=$out > $out/sim.log 2>&1
    local result
    result=$(grep -E "^(PASS|FAIL) " $out/sim.log | tail -1)
    if [[ $result == PASS* ]] && ! grep -q "^FAIL" $out/sim.log; then
        echo "$result"
    else
        echo "FAIL $name: ${result:-no result}"
        grep "^FAIL" $out/sim.log | head -5
        failures=$((failures + 1))
    fi
}

gate_files="$rtl/fpc_clock_gate.sv $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
check_file=$root/tests/unit/tb_register_check.sv

for unit in $units; do
    case $unit in
        fpc_lane)
            run_test fpc_lane fpc_lane tb_fpc_lane "" "" $rtl/fpc_lane.sv $gate_files $check_file
            ;;
        fpc_reduce)
            for lanes in 6 7 8 9 10; do
                run_test fpc_reduce_$lanes fpc_reduce tb_fpc_reduce "--lanes $lanes" "-P tb_fpc_reduce.LANES=$lanes" \
                    $rtl/fpc_reduce.sv $gate_files $check_file
            done
            ;;
        fpc_peak)
            run_test fpc_peak fpc_peak tb_fpc_peak "" "" $rtl/fpc_peak.sv $gate_files $check_file
            ;;
        fpc_compare)
            run_test fpc_compare fpc_compare tb_fpc_compare "" "" $rtl/fpc_compare.sv $gate_files $check_file
            ;;
        *)
            echo "FAIL unknown unit $unit"
            failures=$((failures + 1))
            ;;
    esac
done

if [ $failures -ne 0 ]; then
    echo "$failures unit tests failed"
    exit 1
fi
echo "all unit tests passed"
