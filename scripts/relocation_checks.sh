#!/usr/bin/env bash
# Runs the directed bench run with the bench's relocation context checks compiled in. FAULT=1 runs the
# same bench against the frozen RTL, where the checks must fail.
set -euo pipefail
out=$1
bench=$2
shift 2
files=("$@")
: "${SIMULATE:?SIMULATE must name the simulator}"
: "${PDK_ROOT:?PDK_ROOT must be set}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
kind=${FAULT:+fault}
kind=${kind:-fixed}
mkdir -p "$out"
list=$out/$kind.f
log=$out/$kind.log

# SIMULATION
printf '%s\n' -DFDB_NUM_BANKS="${FDB_NUM_BANKS:-4}" -DFUNCTIONAL -DUNIT_DELAY=#1 -DFDB_RELOCATION_CHECKS \
    "+incdir+$bench" "${files[@]}" "$bench/fdb_tb.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" > "$list"
status=0
timeout 600 $SIMULATE fdb_tb "$list" +test=directed > "$log" 2>&1 || status=$?
if grep -q "relocation context checks not compiled" "$log"; then
    echo "relocation checks: not compiled in (log $log)"
    exit 1
fi
checks=$(grep -c "relocation context [0-9]*:" "$log" || true)
grep -E "relocation context [0-9]*:" "$log" | head -3 || true

# VERDICT
if [ "${FAULT:-0}" = 1 ]; then
    if [ "$checks" -gt 0 ]; then
        echo "relocation checks failed $checks times on the frozen RTL, as they must"
    else
        echo "relocation checks passed the frozen RTL (exit $status, log $log)"
        exit 1
    fi
elif [ "$status" -eq 0 ] && [ "$checks" -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "relocation checks: directed run passed with the checks compiled in"
else
    echo "relocation checks: directed run failed (exit $status, $checks check failures, log $log)"
    exit 1
fi
