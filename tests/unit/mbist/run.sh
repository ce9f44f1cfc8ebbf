#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Memory test against injected macro faults
# ----------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
plant=no
engine=verilator
seed=1
positions=
work=

while [ $# -gt 0 ]; do
  case $1 in
    --plant)     plant=yes; shift ;;
    --icarus)    engine=icarus; shift ;;
    --seed)      seed=$2; shift 2 ;;
    --positions) positions=$2; shift 2 ;;
    --work)      work=$2; shift 2 ;;
    *)           echo "FAIL unknown argument $1 (--plant, --icarus, --seed N, --positions N, --work DIR)"; exit 1 ;;
  esac
done

# Icarus runs a test in about a second, Verilator in a few milliseconds.
if [ -z "$positions" ]; then
  if [ $engine = icarus ]; then positions=2; else positions=8; fi
fi

tools="verilator python3"
if [ $engine = icarus ]; then tools="iverilog vvp python3"; fi
for tool in $tools; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

if [ -z "$work" ]; then
  work=$(mktemp -d "${TMPDIR:-/tmp}/mbist.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work/logs"

# ============================================================================
# Controller copy
# ============================================================================
# The planted copy runs element 4 upwards, which the reference does not.
controller=$rtl/fpc_mbist.sv
if [ $plant = yes ]; then
  controller=$work/fpc_mbist_planted.sv
  sed "s/assign descending     = element_q == 3'd3 || element_q == 3'd4;/assign descending     = element_q == 3'd3;/" \
    "$rtl/fpc_mbist.sv" > "$controller"
  if cmp -s "$rtl/fpc_mbist.sv" "$controller"; then
    echo "FAIL descending line not found in $rtl/fpc_mbist.sv"
    exit 1
  fi
fi

# ============================================================================
# Build
# ============================================================================

sources="$here/tb_mbist.sv $controller $rtl/fpc_mbist_stage.sv $rtl/fpc_mbist_pattern.sv $rtl/fpc_sram.sv
         $rtl/fpc_clock_gate.sv $root/tests/scan/sg13g2_slgcp_1.v $root/tb/fpc_sram_model.sv"
if [ $engine = icarus ]; then
  bench=$work/tb_mbist.vvp
  iverilog -g2012 -Wall -Wno-timescale -s tb_mbist -o "$bench" $sources > "$work/build.log" 2>&1
else
  bench=$work/verilator/tb_mbist
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_mbist \
    --Mdir "$work/verilator" -o tb_mbist $sources > "$work/build.log" 2>&1
fi
status=$?
if [ $status -ne 0 ] || [ ! -f "$bench" ]; then
  echo "FAIL $engine build"
  tail -30 "$work/build.log"
  exit 1
fi
if [ $engine = icarus ] && [ -s "$work/build.log" ]; then
  echo "FAIL icarus build warnings"
  cat "$work/build.log"
  exit 1
fi
if [ $engine = verilator ] && grep -q '^%Warning' "$work/build.log"; then
  echo "FAIL verilator build warnings"
  grep -A3 '^%Warning' "$work/build.log" | head -30
  exit 1
fi

# ============================================================================
# Fault runs
# ============================================================================

python3 "$here/march.py" --bench "$bench" --engine $engine --work "$work/logs" \
  --seed "$seed" --positions "$positions" --jobs 4
status=$?
if [ $plant = yes ]; then
  echo "planted controller: march.py exit status $status"
fi
exit $status
