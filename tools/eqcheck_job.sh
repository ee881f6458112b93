#!/bin/sh
# Usage: tools/eqcheck_job.sh WORK_DIR SYNTH_DIR NETLIST NUM_BANKS RTL_FILES...
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
set -e
work=$(realpath -m "$1")
synth=$(realpath "$2")
netlist=$(realpath "$3")
banks=$4
shift 4
kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
rm -rf "$work"
mkdir -p "$work/in"
# The scan chains are stitched in the layout and the RTL ties scan_out low, so the scan outputs are
# taken off the reference and off the copy of the netlist.
gatesyn ref --top fdb --lib "$cell_lib" --lib "$sram_lib" -D FDB_NUM_BANKS=$banks --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s+(\[7:0\]\s+)?scan_out\s*;/wire \1scan_out;/' "$netlist" > "$work/in/net.v"
if grep -q "output.*scan_out" "$work/in/net.v"; then
    echo "scan_out is still a port of the netlist copy" >&2
    exit 1
fi
cp -r "$synth/stages" "$work/in/stages"
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: fdb
verilog_design2_top: fdb
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_mgmt]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_core_n: 0, rst_mgmt_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $FDB_THREADS
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
YAML
cd "$work"
eqcheck --config job.yaml
