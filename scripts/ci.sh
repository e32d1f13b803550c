#!/bin/sh
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
    echo "== $*"
    if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "== failed: $*"; fi
}

# LEGS IN THE BACKGROUND
# A leg runs its commands (separated by '|') in order, each with a log of its own in build/ci_NAME,
# while A's steps run in the foreground; its results are counted once A's are done.
log_name() {
    echo "$1" | tr -c 'a-zA-Z0-9_.\n-' '_'
}

leg() {
    mkdir -p "build/ci_$1"
    (
        IFS='|'
        for command in $2; do
            if sh -c "$command" > "build/ci_$1/$(log_name "$command").log" 2>&1; then
                echo "pass $command"
            else
                echo "fail $command"
            fi
        done
    ) > "build/ci_$1/steps.log" 2>&1
}

count_leg() {
    IFS='|'
    set -- "$1" $2
    unset IFS
    name=$1
    shift
    for command in "$@"; do
        echo "== $command"
        if grep -qxF "pass $command" "build/ci_$name/steps.log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            tail -n 20 "build/ci_$name/$(log_name "$command").log"
            echo "== failed: $command"
        fi
    done
}

# E's copies are made once here, because two legs below read them and would otherwise both write them.
step make STEPPING=e e-rtl

# E SOURCES
# E's patched RTL and bench, its design description, testbench, coverage and mutants, and the clock gate
# bench with its catches on E's RTL, beside A's.
e_sources="make STEPPING=e e-rtl|signoff run signoff/clutha_htc_e.toml --only design,bench,coverage,mutants --out build/signoff_ci_e|make STEPPING=e e-gating"
leg e_sources "$e_sources" &
e_sources_leg=$!

# SOURCES
# Lock, design description, testbench, coverage and mutants by the sign-off command, B's testbench,
# D's design description (its bench is B's, on the same patched RTL), the clock gate bench on A's
# and the B change's RTL, and the top bench with the late synchronizer on A's and E's RTL.
step signoff run signoff/clutha_htc.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# The random run at seed 7 on A's RTL and E's copy, which sign-off's twelve runs leave out, and the
# catch for the counters' allowance. E's copy is made by then in the leg above.
step make bench-random
step make bench-allowance-catches

step make b-rtl
step signoff run signoff/clutha_htc_b.toml --only design,bench --out build/signoff_ci_b
step make STEPPING=c d-rtl
step signoff run signoff/clutha_htc_d.toml --only design --out build/signoff_ci_d
step make gating
step make gating-catches
step make late-sync
step make late-sync-catches

# LAYOUT THROUGH PLACEMENT
# A step that depends on the placement fails with it. C's and E's layouts run beside A's, each in its
# own build folder. B and D get their early sign-off runs on the B change wired into A's and C's placed
# databases (b-early, d-early); E, laid out anew, gets its own.
c_steps=""
for target in placed check-flow check-floorplan check-floorplan-catches timing-place equiv early d-early; do
    c_steps="$c_steps${c_steps:+|}make STEPPING=c $target"
done
e_steps=""
for target in placed check-flow check-floorplan check-floorplan-catches timing-place equiv early; do
    e_steps="$e_steps${e_steps:+|}make STEPPING=e $target"
done
leg c "$c_steps" &
c_leg=$!
leg e "$e_steps" &
e_leg=$!

step make placed
step make check-flow
step make check-floorplan
step make check-floorplan-catches
step make timing-place
step make equiv
step make early
step make b-early

wait "$e_sources_leg" "$c_leg" "$e_leg"
count_leg c "$c_steps"
count_leg e "$e_steps"
count_leg e_sources "$e_sources"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
