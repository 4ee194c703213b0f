#!/usr/bin/env bash
# The checks of every landing: function at both levels, the partition through global placement, early
# constraint runs at both levels, and the floorplan and scan targets. Prints "N passed, M failed".
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED in $((SECONDS - start)) s"
    fi
}

# A sign-off run passes here when its verdict is PARTIAL (--only or --early) with no failed check.
signoff_step() {
    local log
    log=$(mktemp)
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(tail -n 1 "$log")
    rm -f "$log"
    [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PARTIAL"* || "$verdict" == "SIGNOFF PASS"* ]]
}

# Tools
for tool in signoff yosys openroad sta verilator iverilog python3 make; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

step cases make cases-check
step xcheck make xcheck
step function-sync_bank signoff_step signoff/sync_bank.toml --only lock,design,bench,coverage,mutants -j 12
step function-correlator signoff_step signoff/correlator.toml --only lock,design,bench,mutants -j 12
step place-correlator make ci-place
step early-correlator signoff_step signoff/correlator.toml --early build/correlator/3_global_place.odb
step synth-sync_bank make BLOCK=sync_bank synth
step floorplan-correlator make BLOCK=correlator check-floorplan DB=build/correlator/3_global_place.odb
step pdn-sync_bank make BLOCK=sync_bank pdn ABSTRACT_SOURCE=3_place
step early-sync_bank signoff_step signoff/sync_bank.toml --early build/sync_bank/1_synth.v
step floorplan-sync_bank make BLOCK=sync_bank check-floorplan DB=build/sync_bank/2_pdn.odb ABSTRACT_SOURCE=3_place

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
