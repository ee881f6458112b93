# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_lib_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_lib_dir/lef/sky130_fd_sc_hd.lef
set slow_lib $cell_lib_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set site unithd

# CELLS KEPT OUT OF THE NETLIST
# Flops with an enable pin are barred because their scan twins (sedfxtp) cost twice the setup of the
# plain scan flop, and scan flops are barred until the layout swaps every flop to its twin. and2_0
# breaks the kit's npc.2 rule below a decap cell of the next row (sign-off DRC, run signoff-1).
set dont_use_cells {
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__and2_0
}
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# FLOORPLAN
set target_utilization 0.46
set notch_width_share 0.35
set notch_height_share 0.40
set macro_grid 6.9
set macro_grid_offset 0.8
set routing_layers met1-met4
set south_channel_height 30           ;# rows for the ECO's spare cells and pipe 1's result register
set clock_pin_offset 10                ;# um above the notch's south edge, clear of its routing blockage

# POWER GRID
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2
set met5_strap_width 3.2
set met5_strap_pitch 82.8

# TAPS
set tap_distance 14

# SCAN
set scan_port_buffer sky130_fd_sc_hd__buf_4

# PLACEMENT
set place_density 0.62
set routability_target 0.9            ;# share of routing capacity that the placer's route estimate may fill
set conb_padding 1

# ECO PROVISIONS
set result_region_width 120
set spare_groups 10
set spare_stretch 50
set spare_cells {
    sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__a21oi_2
}

# CLOCK TREE
set fast_lib $cell_lib_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.25
set clock_max_slew 0.17              ;# slow corner, for 150 ps at the clock pins at typical
set clock_buffer_distance 1000
set hold_margin 0.1
set clock_latency_limit 3.5
set clock_skew_limit 0.6
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*
set clock_gate_span 100               ;# um, with six sinks a gate copy's clock pin slew stays near 120 ps at tt
set clock_gate_max_sinks 6
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_distribution_cell sky130_fd_sc_hd__clkinv_16
set clock_wire_capacitance 0.00018     ;# pF/um, as the placement estimate prices clock nets
# Loads in pF at which each size gives about 0.25 ns of output slew at ss
set clock_distribution_sizes {
    sky130_fd_sc_hd__clkinv_2 0.045 sky130_fd_sc_hd__clkinv_4 0.08 sky130_fd_sc_hd__clkinv_8 0.135
    sky130_fd_sc_hd__clkinv_16 0.23
}
set clock_grid_step 10
set clock_tap_sinks 16
set clock_tap_reach 200               ;# um from a tap beyond which a load looks for a nearer tap
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_8
# Loads in pF at which each size gives about 0.2 ns of slew at ss, about 0.1 ns at tt
set clock_leaf_sizes {
    sky130_fd_sc_hd__clkbuf_4 0.035 sky130_fd_sc_hd__clkbuf_8 0.065 sky130_fd_sc_hd__clkbuf_16 0.11
}
set clock_trunk_length 1200            ;# um that a clkinv_16 drives within its load limit
set clock_port_buffer sky130_fd_sc_hd__clkbuf_16
set clock_node_pull 0.35
set clock_balance_margin 0.15
set clock_balance_cell sky130_fd_sc_hd__clkinv_1
set clock_balance_rounds 6
set clock_routing_layers met3-met4     ;# every net of clk_core's tree but those into the registers
set clock_split_load 0.26             ;# pF on a node's global route, above which it is split in two
set clock_split_rounds 2
# A tap is made smaller only while its load on its global route, with this margin for the detailed
# route, stays within the smaller cell's max_capacitance at ss (ss Liberty). A clkinv_1 tap reached
# 104.4 fF against 102.5 on routed wires (run signoff-6).
set clock_load_margin 1.15
set clock_max_load {
    sky130_fd_sc_hd__clkinv_1 0.1025 sky130_fd_sc_hd__clkinv_2 0.2170 sky130_fd_sc_hd__clkinv_4 0.4459
    sky130_fd_sc_hd__clkinv_8 0.8368 sky130_fd_sc_hd__clkinv_16 1.4539
}

# ROUTING
set route_adjustments {met1 0.5 met2 0.3 met3 0.1 met4 0.1}
set antenna_margin 70
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_buffer sky130_fd_sc_hd__buf_8
set routed_hold_margin 0.05
set routed_limit_margin 5             ;# percent; sign-off found one pin 0.06% over its capacitance limit (run route-4)
set routed_setup_margin 0.5            ;# the repair's own extraction read 0.44 ns better than sign-off's (runs route-3, signoff-3)
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre   ;# slow corner's, which binds setup, slew and load
set route_iterations 64
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# SKEW AFTER ROUTING
# The window is the share of the skew limit that the plan's clock budget leaves to this stage, on the
# stage's own extraction, which reads the registers 0.04 ns closer together than sign-off's. The
# delay masters go in order of the shift that each gives in front of a tap at ss (a first guess, which
# the rounds correct by a step either way).
set clock_skew_window 0.44
set clock_skew_rounds 5
set clock_skew_aim 0.03               ;# ns inside the window for a unit that is moved
set clock_skew_guard 0.02             ;# ns kept below the latest register
set clock_skew_late_band 0.02         ;# ns below the latest register in which drivers grow
set clock_skew_delays {
    sky130_fd_sc_hd__clkbuf_16 0.10 sky130_fd_sc_hd__clkbuf_8 0.12 sky130_fd_sc_hd__clkbuf_4 0.15
    sky130_fd_sc_hd__clkbuf_2 0.20 sky130_fd_sc_hd__clkbuf_1 0.25 sky130_fd_sc_hd__clkdlybuf4s15_1 0.40
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55 sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
}
