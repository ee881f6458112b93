#!/usr/bin/env python3
"""Writes rtl/fdb_hash_pkg.sv: the row-hash matrices F_b of every possible bank."""
import random
import sys

BANKS = 5
ROW_BITS = 9
TAG_BITS = 51
WEIGHT = 25

rng = random.Random(20261223)
lines = [
    "// Row-hash matrices of the banks, written by scripts/gen_hash.py.",
    "package fdb_hash_pkg;",
    "",
    f"  localparam int MAX_BANKS = {BANKS};",
    "",
    "  // row bit i of bank b is the parity of (tag & HASH_ROWS[b][i])",
    f"  localparam logic [{TAG_BITS - 1}:0] HASH_ROWS [{BANKS}][{ROW_BITS}] = '{{",
]
banks = []
for bank in range(BANKS):
    rows = []
    while len(rows) < ROW_BITS:
        mask = sum(1 << bit for bit in rng.sample(range(TAG_BITS), WEIGHT))
        if mask not in rows:
            rows.append(mask)
    text = ", ".join(f"{TAG_BITS}'h{mask:013x}" for mask in rows)
    banks.append(f"    '{{{text}}}")
lines.append(",\n".join(banks))
lines += ["  };", "", "endpackage", ""]
out = sys.argv[1] if len(sys.argv) > 1 else "rtl/fdb_hash_pkg.sv"
with open(out, "w") as handle:
    handle.write("\n".join(lines))
