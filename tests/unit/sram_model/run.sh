#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  SRAM macro model against the kit's model
# ----------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
model=$root/tb/fpc_sram_model.sv
bench=$here/tb_sram_model.sv
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mode=${1:-all}

if [ "$mode" != all ] && [ "$mode" != --plant ]; then
  echo "FAIL unknown argument $mode"
  exit 1
fi
for tool in iverilog vvp verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done
for file in RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$kit/$file" ]; then
    echo "FAIL kit model $kit/$file not found"
    exit 1
  fi
done

work=$(mktemp -d "${TMPDIR:-/tmp}/sram_model.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

# ============================================================================
# Run-time copies
# ============================================================================
# Both models carry the macro's name, so the kit's copy is renamed.
sed -e 's/\bRM_IHPSG13_1P_256x32_c2_bm_bist\b/kit_RM_IHPSG13_1P_256x32_c2_bm_bist/' \
    -e 's/\bSRAM_1P_behavioral_bm_bist\b/kit_SRAM_1P_behavioral_bm_bist/' \
    "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" > "$work/kit_macro.v"
sed -e 's/\bSRAM_1P_behavioral_bm_bist\b/kit_SRAM_1P_behavioral_bm_bist/' \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/kit_core.v"
if ! grep -q '^module kit_RM_IHPSG13_1P_256x32_c2_bm_bist' "$work/kit_macro.v" ||
   ! grep -q '^module kit_SRAM_1P_behavioral_bm_bist' "$work/kit_core.v"; then
  echo "FAIL renaming the kit's model"
  exit 1
fi

# Planted difference: no write-through
sed 's/read_q <= \$isunknown(target) ? merged : sense(target);/;/' "$model" > "$work/planted_model.sv"
if cmp -s "$model" "$work/planted_model.sv"; then
  echo "FAIL write-through line not found in $model"
  exit 1
fi

# ============================================================================
# Helpers
# ============================================================================

build_icarus() {
  local name=$1
  local source=$2
  if ! iverilog -g2012 -DFUNCTIONAL -s tb_sram_model -o "$work/$name.vvp" \
       "$bench" "$source" "$work/kit_macro.v" "$work/kit_core.v" > "$work/$name.build.log" 2>&1; then
    echo "FAIL $name build"
    cat "$work/$name.build.log"
    exit 1
  fi
}

report() {
  local name=$1
  local passed=$2
  local log=$3
  if [ "$passed" = yes ]; then
    echo "PASS $name: $(grep -E '^SRAM MODEL' "$log" | tail -1)"
  else
    echo "FAIL $name"
    grep -E 'SRAM MODEL|ERROR|FATAL|%Error|%Fatal' "$log" | head -12 | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

# Expect a bench pass, or with "fail" a reported mismatch
run_case() {
  local name=$1
  local expect=$2
  shift 2
  local log=$work/$name.log
  timeout 60 "$@" > "$log" 2>&1
  local status=$?
  local passed=no
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q '^SRAM MODEL PASS' "$log" &&
     ! grep -qE 'SRAM MODEL FAIL|ERROR|FATAL|%Error|%Fatal' "$log"; then
    passed=yes
  fi
  if [ "$expect" = fail ] && [ $status -ne 124 ] && grep -q '^SRAM MODEL FAIL' "$log"; then
    passed=yes
  fi
  report "$name" $passed "$log"
}

# ============================================================================
# Planted difference
# ============================================================================

build_icarus planted "$work/planted_model.sv"
if [ "$mode" = --plant ]; then
  timeout 60 vvp -n "$work/planted.vvp" +seed=1 > "$work/planted.log" 2>&1
  grep -E '^SRAM MODEL' "$work/planted.log"
  grep -q '^SRAM MODEL PASS' "$work/planted.log"
  exit $?
fi

# ============================================================================
# Comparison with the kit's model
# ============================================================================

build_icarus clean "$model"
for seed in 1 2 3; do
  run_case compare_seed$seed pass vvp -n "$work/clean.vvp" +seed=$seed
done
run_case planted_write_through fail vvp -n "$work/planted.vvp" +seed=1

# ============================================================================
# BIST_EN rule
# ============================================================================
# Three violations are staged, and the model must report each one at its
# edge and nothing else.
log=$work/rule.log
timeout 60 vvp -n "$work/clean.vvp" +test=rule > "$log" 2>&1
expected=$(sed -n 's/^RULE expected at \([0-9.]*\) ns$/\1/p' "$log")
reported=$(grep '^ERROR' "$log" |
           sed -n 's/.*tb_sram_model\.u_ipt_ram0\.u_macro: A_BIST_EN changed at \([0-9.]*\) ns with a port active$/\1/p')
if grep -q '^SRAM MODEL RULE RUN DONE' "$log" && [ "$(echo "$expected" | wc -w)" -eq 3 ] &&
   [ "$expected" = "$reported" ] && [ "$(grep -c '^ERROR' "$log")" -eq 3 ]; then
  echo "PASS rule_violations: reported at" $reported "ns"
else
  report rule_violations no "$log"
fi

# ============================================================================
# Fault classes
# ============================================================================

faults="+mem_fault_0=ipt_ram0,sa0,10,3 +mem_fault_1=ipt_ram0,sa1,11,4 +mem_fault_2=ipt_ram0,tfu,12,5
        +mem_fault_3=ipt_ram0,tfd,13,6 +mem_fault_4=u_ipt_ram0,af,14,15 +mem_fault_5=ipt_ram0,cfin,20,0,21,1
        +mem_fault_6=ipt_ram0,cfid,22,0,23,1,1,1 +mem_fault_7=ipt_ram0,cfst,24,0,25,1,1,0"
first="+mem_fault_0=u_ipt_ram0,cfin,30,0,30,1 +mem_fault_3=sts_ram0,sa1,30,2 +mem_fault_first"

run_case faults pass vvp -n "$work/clean.vvp" +test=faults $faults
if [ "$(grep -c '^SRAM FAULT tb_sram_model.u_ipt_ram0.u_macro ' "$work/faults.log")" -ne 8 ]; then
  echo "FAIL faults: eight SRAM FAULT lines expected"
  failures=$((failures + 1))
fi
run_case faults_absent fail vvp -n "$work/clean.vvp" +test=faults
run_case faults_first pass vvp -n "$work/clean.vvp" +test=first $first
if [ "$(grep -c '^SRAM FAULT' "$work/faults_first.log")" -ne 1 ]; then
  echo "FAIL faults_first: one SRAM FAULT line expected"
  failures=$((failures + 1))
fi

# Unparsable specifications end the run
bad_specs="ipt_ram0,sa2,1,1 ipt_ram0,sa0,1,32 ipt_ram0,sa0,256,1 ipt_ram0,cfin,1,1,2 ipt_ram0,sa0,1,1,1
           ipt_ram0,af,1,x ,sa0,1,1 ipt_ram0,cfid,1,1,1,1,2,0 ipt_ram0,cfin,5,3,5,3 sts_ram0,tfx,1,1"
accepted=0
for spec in $bad_specs; do
  timeout 60 vvp -n "$work/clean.vvp" +test=faults "+mem_fault_5=$spec" > "$work/bad.log" 2>&1
  if [ $? -eq 0 ] || ! grep -q "^FATAL.*+mem_fault_5=$spec" "$work/bad.log"; then
    echo "FAIL bad_spec $spec was accepted"
    accepted=$((accepted + 1))
  fi
done
if [ $accepted -eq 0 ]; then
  echo "PASS bad_specs: $(echo $bad_specs | wc -w) rejected"
fi
failures=$((failures + accepted))

# ============================================================================
# Verilator build
# ============================================================================
# The arrays start at zero here, so every read is compared from the start.
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
     --top-module tb_sram_model --Mdir "$work/verilator" -o tb_sram_model \
     "$bench" "$model" "$work/kit_macro.v" "$work/kit_core.v" > "$work/verilator.build.log" 2>&1; then
  run_case verilator_compare pass "$work/verilator/tb_sram_model" +seed=4
  run_case verilator_faults pass "$work/verilator/tb_sram_model" +test=faults $faults
  run_case verilator_faults_first pass "$work/verilator/tb_sram_model" +test=first $first
else
  echo "FAIL verilator build"
  tail -20 "$work/verilator.build.log"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "SRAM model tests: $failures failed"
  exit 1
fi
echo "SRAM model tests: all passed"
