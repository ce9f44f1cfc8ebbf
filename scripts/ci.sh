#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

ci=build/ci
threads="${CI_THREADS:-8}"
mkdir -p "${ci}"

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="${ci}/${name}.log"
    local start=${SECONDS}
    if "$@" > "${log}" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  ${name} ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "FAIL  ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 15 "${log}" | sed 's/^/      /'
    fi
}

# ============================================================================
# Model, unit benches and the top-level bench
# ============================================================================
step model           python3 model/check_model.py
step unit_arith      bash tests/unit/run.sh
step unit_infra      bash tests/unit/infra/run.sh
step unit_engine     bash tests/unit/engine/run.sh 6
step unit_sram_model bash tests/unit/sram_model/run.sh
step unit_mbist      bash tests/unit/mbist/run.sh
step signoff_bench   signoff run signoff/fpc.toml -j "${threads}" \
                         --only lock,design,bench,coverage,mutants --out "${ci}/signoff_bench"

# ============================================================================
# Flow through global placement
# ============================================================================
step flow            make BUILD="${ci}/fpc" THREADS="${threads}" ci-flow
step antenna_bad     make BUILD="${ci}/fpc" antenna-strict-bad
step xcheck          env XCHECK_OUT="${ci}/xcheck" bash scripts/run_xcheck.sh "${ci}/fpc/synth/fpc.v"
step signoff_early   signoff run signoff/fpc.toml -j "${threads}" \
                         --early "${ci}/fpc/3_place.odb" --out "${ci}/signoff_early"

echo
if [ ${failed} -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
