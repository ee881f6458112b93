set stage_input $::env(FDB_STAGE_IN)
source [file join [file dirname [info script]] load.tcl]

# FILL AND DECAP
# Decap cells take the larger holes first; plain fill closes the rest of every row.
filler_placement $fill_cells
global_connect
check_placement -verbose

# WIRING CHECKS
source $::env(FDB_FINAL_CHECKS)
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
write_verilog $::env(FDB_STAGE_OUT).v
write_verilog -include_pwr_gnd $::env(FDB_STAGE_OUT)_power.v
