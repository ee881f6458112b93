source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES AND CORNERS
# Hold is repaired at the fast corner, which sign-off times with the cells' ff view. The SRAM has only
# its typical view, so the same file serves both corners, and the timer's note that the library was
# read before is silenced.
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FDB_SRAM_LEF)
suppress_message STA 1140
read_liberty -corner slow $slow_lib
read_liberty -corner slow $::env(FDB_SRAM_LIB)
read_liberty -corner fast $fast_lib
read_liberty -corner fast $::env(FDB_SRAM_LIB)

# DESIGN
read_db $::env(FDB_STAGE_IN)
read_sdc $::env(FDB_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

