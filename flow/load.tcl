source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FDB_SRAM_LEF)
read_liberty $slow_lib
read_liberty $::env(FDB_SRAM_LIB)

# DESIGN
if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_verilog $::env(FDB_NETLIST)
    link_design fdb
}
if {![info exists skip_constraints]} { read_sdc $::env(FDB_SDC) }
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
