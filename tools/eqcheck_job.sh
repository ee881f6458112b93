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
gatesyn ref --top fdb --lib "$cell_lib" --lib "$sram_lib" -D FDB_NUM_BANKS=$banks \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
cp "$netlist" "$work/in/net.v"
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
threads: 8
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
YAML
cd "$work"
eqcheck --config job.yaml
