source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FDB_SRAM_LEF)
read_liberty $slow_lib
read_liberty $::env(FDB_SRAM_LIB)
read_db $::env(CLOCK_FAULT_IN)

# DELAYED SINK
# Three delay cells go in front of one macro clock pin, about 1.5 ns at the slow corner, which the
# check must see as skew.
set pin [get_pins {u_core.g_bank[0].u_bank.u_ram_lo.u_macro/clk1}]
foreach step {1 2 3} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $pin \
        -buffer_name clock_fault_$step -net_name clock_fault_$step
}
detailed_placement

write_db $::env(CLOCK_FAULT_OUT)
