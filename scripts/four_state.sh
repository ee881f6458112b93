#!/usr/bin/env bash
set -euo pipefail
out=$1
kind=$2
shift 2
files=("$@")
: "${SIMULATE:?SIMULATE must name the simulator}"
: "${PDK_ROOT:?PDK_ROOT must be set}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=$(dirname "$0")/four_state_tb.sv
mkdir -p "$out"
log=$out/$kind${FAULT:+_fault}.log

# FAULT COPY
# The byte count of the message transmitter loses its reset, so cfg_tx_valid starts unknown and stays so.
if [ "${FAULT:-0}" = 1 ]; then
    for index in "${!files[@]}"; do
        source_file=${files[$index]}
        copy=$out/fault_$(basename "$source_file")
        if [ "$kind" = rtl ] && [ "$(basename "$source_file")" = fdb_cfg_tx.sv ]; then
            sed "s/remaining <= '0;/remaining <= remaining;/" "$source_file" > "$copy"
        elif [ "$kind" = netlist ]; then
            awk '/u_cfg\.u_tx\.remaining\[0\]/ { inside = 1 }
                 inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0 }
                 { print }' "$source_file" > "$copy"
        else
            continue
        fi
        if cmp -s "$source_file" "$copy"; then
            echo "FAIL the fault copy of $source_file is unchanged"
            exit 1
        fi
        files[$index]=$copy
    done
fi

# SIMULATION
# The kit's cell models run without timing; each register's output moves 1 ns after its clock, so the
# clock tree's cells, which have no delay here, cause no race.
status=0
list=$out/$kind${FAULT:+_fault}.f
printf '%s\n' -DFDB_NUM_BANKS="${FDB_NUM_BANKS:-5}" -DFUNCTIONAL -DUNIT_DELAY=#1 \
    "${files[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$bench" > "$list"
timeout 600 $SIMULATE fdb_four_state_tb "$list" > "$log" 2>&1 || status=$?
grep -E "^four-state:|ERROR|FAIL|PASS four-state" "$log" | grep -v "^ *Time:" | head -12 || true
if [ "$status" -eq 0 ] && grep -q "^PASS four-state" "$log"; then
    echo "four-state $kind passed"
else
    echo "four-state $kind failed (exit $status, log $log)"
    exit 1
fi
