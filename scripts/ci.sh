#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

# Sources: lock, design description, testbench, coverage and mutants.
signoff run signoff/clutha_htc.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

# Layout through global placement, its checks, equivalence and the early sign-off.
scripts/ci_flow.sh
