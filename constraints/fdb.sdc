# MODE AND CORNER
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} { set mode $::env(SIGNOFF_MODE) }
set role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} { set role $::env(SIGNOFF_ROLE) }

# CLOCKS
if {$mode eq "shift"} {
    set core_period 40.0
    set mgmt_period 40.0
} else {
    set core_period 12.8
    set mgmt_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mgmt -period $mgmt_period [get_ports clk_mgmt]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode holds the scan controls low; shift mode holds them high, which selects the scan
# data and hands every register's reset to the reset ports.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, and the kit's cells are about 2.1 times slower at ss than at tt,
# so its arcs and checks are scaled by that factor at the slow corner and by 10% elsewhere.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {$role eq "slow"} {
    set_timing_derate -cell_delay -late 2.1 $sram
    set_timing_derate -cell_check -late 2.1 $sram
    set_timing_derate -cell_delay -early 0.9 $sram
} else {
    set_timing_derate -cell_delay -late 1.1 $sram
    set_timing_derate -cell_check -late 1.1 $sram
    set_timing_derate -cell_delay -early 0.9 $sram
}

# TRANSITION LIMITS
# The cells are held to their own 1.5 ns limit. The SRAM's input pins are held to 0.5 ns, the macro
# library's default: its timing tables reach 0.04 ns of input transition, a limit that no kit cell
# meets, and setup and hold read beyond them are extrapolated. The timer takes a max transition only on
# clocks, ports and the design, so the flow puts this one on the pins in its run-time view of the macro,
# which the sign-off configurations also name, so that sign-off's electrical check judges it.
set_max_transition 1.5 [current_design]
set sram_input_max_transition 0.5

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mgmt [at_mean_arrival clk_mgmt]

# REQUEST AND RESULT PORTS, CLK_CORE
set requests [get_ports {p0_req_* p1_req_*}]
set results [get_ports {p0_res_* p1_res_*}]
set_input_delay {*}$core -max 4.5 $requests
set_input_delay {*}$core -min 0.0 $requests
set_output_delay {*}$core -max 5.1 $results
set_output_delay {*}$core -min 0.0 $results

# CONFIGURATION STREAMS, CLK_MGMT
set config_inputs [get_ports {cfg_rx_data* cfg_rx_valid cfg_rx_last cfg_tx_ready}]
set config_outputs [get_ports {cfg_rx_ready cfg_tx_data* cfg_tx_valid cfg_tx_last}]
set_input_delay {*}$mgmt -max 8.0 $config_inputs
set_input_delay {*}$mgmt -min 0.0 $config_inputs
set_output_delay {*}$mgmt -max 8.0 $config_outputs
set_output_delay {*}$mgmt -min 0.0 $config_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk_core and chain 7 on clk_mgmt.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 8.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 8.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$mgmt -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$mgmt -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$mgmt -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$mgmt -min 0.0 [get_ports {scan_out[7]}]

# RESET PORTS
# In functional mode the resets are asynchronous to both clocks and reach only their synchronizers,
# which make the release safe, so removal is not checked and each path is bounded to one clk_core period.
# In shift mode each reset port drives the reset pin of every register of its clock directly. The tester
# changes it half a shift period after the rising edge of that clock, so recovery and removal are
# timed from there like any other input.
if {$mode eq "shift"} {
    set_input_delay {*}$core [expr {$core_period / 2}] [get_ports rst_core_n]
    set_input_delay {*}$mgmt [expr {$mgmt_period / 2}] [get_ports rst_mgmt_n]
} else {
    set_input_delay {*}$core 0.0 [get_ports rst_core_n]
    set_input_delay {*}$mgmt 0.0 [get_ports rst_mgmt_n]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_mgmt_n}]
    set_false_path -hold -from [get_ports {rst_core_n rst_mgmt_n}]
}

# CROSSINGS BETWEEN CLK_CORE AND CLK_MGMT
# Gray pointers, reset and clear flags enter the other domain only through synchronizer first stages.
# The bound of one clk_core period keeps the bits of a Gray pointer within one destination cycle.
set first_stages [get_pins -hierarchical *first_stage*/D]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_mgmt] -to $first_stages
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
# Hold between asynchronous clocks has no meaning; metastability is resolved in the later stages.
set_false_path -hold -from [get_clocks clk_mgmt] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
# In shift mode each reset port also reaches the other domain's reset synchronizer directly, from the
# tester's reset edge half a shift period into the cycle, so that path is bounded by the shift period.
if {$mode eq "shift"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_mgmt_n}] -to $first_stages
}

# A FIFO word and the write pointer that exposes it change at the same write-clock edge. The reader
# takes the word no earlier than the fourth destination edge counted from the one at which the
# pointer's first synchronizer stage takes the new value (three synchronizer stages, then the register
# that takes the word), so the word has at least three destination periods, 38.4 ns in clk_core and
# 60 ns in clk_mgmt, and a bound of one clk_core period keeps it settled before it is used. Synthesis
# names the storage flops by hierarchy and the layout by flat path, so each set is looked up in both
# forms.
set command_words [get_cells -quiet {u_cfg/u_command_fifo/g_word[*].word[*]*}]
if {![llength $command_words]} { set command_words [get_cells {u_cfg.u_command_fifo.g_word[*].word[*]*}] }
set message_words [get_cells -quiet {u_cfg/u_message_fifo/g_word[*].word[*]*}]
if {![llength $message_words]} { set message_words [get_cells {u_cfg.u_message_fifo.g_word[*].word[*]*}] }
set_max_delay 12.8 -ignore_clock_latency -from $command_words -to [get_clocks clk_core]
set_max_delay 12.8 -ignore_clock_latency -from $message_words -to [get_clocks clk_mgmt]
# Hold is meaningless here for the same reason as at the synchronizers.
set_false_path -hold -from $command_words -to [get_clocks clk_core]
set_false_path -hold -from $message_words -to [get_clocks clk_mgmt]
