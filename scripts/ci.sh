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
# and the clock gate bench on both steppings.
step signoff run signoff/clutha_htc.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
step make b-rtl
step signoff run signoff/clutha_htc_b.toml --only design,bench --out build/signoff_ci_b
step make gating
step make gating-catches

# LAYOUT THROUGH PLACEMENT
# A step that depends on the placement fails with it.
step make placed
step make check-flow
step make check-floorplan
step make check-floorplan-catches
step make timing-place
step make equiv
step make early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
