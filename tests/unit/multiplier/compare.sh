#!/bin/bash
# ----------------------------------------------------------------------------
# compare.sh  Lane multiplier comparison at the slow corner
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/multiplier
build=$root/build/unit-arith/multiplier
export SLOW_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
export HARNESS=$here/lane_harness.sv

for tool in python3 iverilog vvp yosys sta; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done

# ============================================================================
# Lanes
# ============================================================================
# rtl/fpc_lane.sv holds the plain form, which must match the generated one.
kept=plain
styles="plain table constant operator"
for style in $styles; do
    python3 $here/subproduct.py --out $build/$style --style $style || exit 1
done
if ! cmp -s $build/$kept/fpc_lane.sv $root/rtl/fpc_lane.sv; then
    echo "FAIL rtl/fpc_lane.sv differs from the generated $kept lane"
    exit 1
fi

failures=0
printf "%-10s %-7s %7s %11s %14s %14s\n" lane check cells "area um2" "stage 1 ns" "stage 2 ns"
for style in ${STYLES:-$styles}; do
    out=$build/$style

    # Every operand pair on each multiplier against the expected product
    iverilog -g2012 -o $out/tb.vvp $here/tb_multiplier.sv $out/fpc_lane.sv > $out/compile.log 2>&1
    vvp -n $out/tb.vvp > $out/check.log 2>&1
    if grep -q "^PASS" $out/check.log && ! grep -q "^FAIL" $out/check.log; then
        check=exact
    else
        check=FAIL
        failures=$((failures + 1))
    fi

    # Synthesis and timing
    if ! OUT_DIR=$out LANE=$out/fpc_lane.sv yosys -q -l $out/yosys.log -c $here/synth_lane.tcl > /dev/null 2>&1; then
        echo "FAIL $style: synthesis, see $out/yosys.log"
        failures=$((failures + 1))
        continue
    fi
    OUT_DIR=$out sta -no_init -exit $here/sta_lane.tcl > $out/sta.rpt 2>&1
    cells=$(awk '/^=== .*fpc_lane.* ===/{found=1} found && / cells$/{print $1; exit}' $out/stat.rpt)
    area=$(grep "Chip area for module .*fpc_lane" $out/stat.rpt | awk '{print $NF}')
    read stage1 stage2 < <(python3 $here/stages.py $out/lane.v $out/sta.rpt)
    if [ -z "$cells" ] || [ -z "$area" ] || [ -z "$stage1" ] || [ -z "$stage2" ]; then
        echo "FAIL $style: missing figures in $out"
        failures=$((failures + 1))
        continue
    fi
    printf "%-10s %-7s %7s %11.1f %14s %14s\n" $style $check $cells $area $stage1 $stage2
done

if [ $failures -ne 0 ]; then
    echo "$failures failures"
    exit 1
fi
