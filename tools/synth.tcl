# Arguments: output folder, bank count, RTL files
lassign $argv out_dir num_banks
set rtl_files [lrange $argv 2 end]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set constraints [file normalize [file join $flow_dir .. constraints fdb.sdc]]
source $flow_dir/settings.tcl
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_name}_TT_1p8V_25C.lib
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_name.lef

set_thread_count $::env(FDB_THREADS)

# LIBRARIES
read_liberty $slow_lib
read_liberty $sram_lib
read_lef -tech $tech_lef
read_lef -library $cell_lef $sram_lef
set_dont_use $dont_use_cells
set_tie_cells -low [list $tie_cell LO] -high [list $tie_cell HI]

# SOURCES
read_rtl -top fdb -define FDB_NUM_BANKS=$num_banks {*}$rtl_files
set_keep_hierarchy -all -across

# REGISTERS
# Registers keep their names and values, so that every check that pairs them with the RTL can.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $constraints

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/fdb.v
write_register_record $out_dir/registers.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt

# CELLS BY UNIT
# Units are the first two levels of the instance path; generated and register names stop at the first.
set netlist [open $out_dir/fdb.v]
set units [dict create]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sky130_\w+)\s+\\?(\S+)} $line -> cell name]} continue
    set parts [split $name .]
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && ![string match _* [lindex $parts 1]] && ![string match {*$*} [lindex $parts 1]]} {
        append unit . [lindex $parts 1]
    } elseif {[llength $parts] == 1} {
        set unit top
    }
    dict incr units $unit
}
close $netlist
set report [open $out_dir/cells_by_unit.txt w]
set total 0
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-40s %8d" $unit [dict get $units $unit]]
    incr total [dict get $units $unit]
}
puts $report [format "%-40s %8d" total $total]
close $report
