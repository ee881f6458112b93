#!/usr/bin/env bash
# Runs the landing checks: the flow through placement, the relocation context checks and the sign-off
# function checks, in turn.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    local log=$2
    local status=$3
    if [ "$status" -eq 0 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $log)"
        tail -30 "$log"
        failed=$((failed + 1))
    fi
}

# FLOW, CONTEXT CHECKS, THEN THE SIGN-OFF FUNCTION CHECKS
# The function checks run on the fix, the delivered base revision, whose bench holds all of tb/ with
# the aging and the relocation patches; the frozen base's run in make signoff. The sign-off
# configuration names the run-time macro views and the patched copy, so they are made first. The flow
# takes two minutes at its pinned eight threads and the function checks most of the rest, so they run
# after it on fourteen of the fifteen cores rather than beside it on six.
start=$(date +%s)
make build/flow/macro/sram.lib build/flow/macro/sram_pins.lib build/flow/macro/sram.lef relocation-sources > build/ci/views.log 2>&1 || { cat build/ci/views.log; exit 1; }
make ci-flow THREADS=8 > build/ci/flow.log 2>&1
flow_status=$?

# The patched copies' check must fail where git skips a patch's files. The bench's relocation context
# checks read the design's hierarchy, so the sign-off bench leaves them out and they run here, on the
# fix and on the frozen RTL, where they must fail.
make sources-fault relocation-checks relocation-checks-fault > build/ci/relocation_checks.log 2>&1
checks_status=$?

signoff run signoff/fdb_fix.toml -j 14 --only lock,design,bench,mutants,coverage --out build/ci/function > build/ci/function.log 2>&1
function_status=$?

# A verdict of OPEN means that every failure is a listed pending row.
grep -E "^SIGNOFF (PASS|OPEN|PARTIAL)" build/ci/function.log > /dev/null || function_status=1
step "signoff lock, design, bench, coverage, mutants" build/ci/function.log $function_status
step "flow through placement, equivalence, early sign-off, floorplan check" build/ci/flow.log $flow_status
step "patched copies' check fault, relocation context checks on the fix, and their failure on the frozen RTL" build/ci/relocation_checks.log $checks_status
echo "CI took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
