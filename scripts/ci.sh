#!/bin/sh
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
    echo "== $*"
    if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "== failed: $*"; fi
}

# SOURCES
# Lock, design description, testbench, coverage and mutants by the sign-off command, B's testbench,
# D's design description (its bench is B's, on the same patched RTL), and the clock gate bench on A's
# and the B change's RTL.
step signoff run signoff/clutha_htc.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
step make b-rtl
step signoff run signoff/clutha_htc_b.toml --only design,bench --out build/signoff_ci_b
step make STEPPING=c d-rtl
step signoff run signoff/clutha_htc_d.toml --only design --out build/signoff_ci_d
step make gating
step make gating-catches

# LAYOUT THROUGH PLACEMENT
# A step that depends on the placement fails with it. The C stepping's leg runs beside A's, in its own
# build folder; each of its steps is counted below, once A's are done. B and D get their early sign-off
# runs on the B change wired into A's and C's placed databases (b-early, d-early).
c_steps="placed check-flow check-floorplan check-floorplan-catches timing-place equiv early d-early"
mkdir -p build/ci_c
(
    for target in $c_steps; do
        if make STEPPING=c "$target" > "build/ci_c/$target.log" 2>&1; then
            echo "pass $target"
        else
            echo "fail $target"
        fi
    done
) > build/ci_c/steps.log 2>&1 &
c_leg=$!
step make placed
step make check-flow
step make check-floorplan
step make check-floorplan-catches
step make timing-place
step make equiv
step make early
step make b-early

wait "$c_leg"
for target in $c_steps; do
    echo "== make STEPPING=c $target"
    if grep -qx "pass $target" build/ci_c/steps.log; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 20 "build/ci_c/$target.log"
        echo "== failed: make STEPPING=c $target"
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
