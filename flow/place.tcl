set stage_input $::env(FDB_STAGE_IN)
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers

# CONSTRAINT CHECKS
# Any unconstrained endpoint or clocking fault stops the flow here.
with_output_to_variable setup_faults { check_setup -verbose }
if {[string trim $setup_faults] ne ""} {
    puts $setup_faults
    error "check_setup found faults"
}
with_output_to_variable loose_paths { report_checks -unconstrained -format end -group_path_count 5 }
if {[regexp -line {^\S+\s+\S+\s+\S+\s+\(unconstrained\)} $loose_paths]} {
    puts $loose_paths
    error "unconstrained endpoints"
}

# ECO PROVISIONS
source [file join [file dirname [info script]] result_region.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# PORT BUFFERS
# Every port has one buffer placed at its pin: no long wire hangs on an input, where no diode protects
# it, and each output is driven by a buffer and not by logic.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The placer's own buffering is turned off: left on, it doubled the cell area with inverter pairs and
# overfilled the channels. Placement is not timing-driven, because its net weights added a fifth to the
# wire length of a die whose routes already overflow; repair closes timing once the cells have their
# places.

# Below the starting utilization of the settings the cells are spread to twice the utilization at most.
set utilization $target_utilization
if {[info exists ::env(FDB_UTILIZATION)] && $::env(FDB_UTILIZATION) ne ""} { set utilization $::env(FDB_UTILIZATION) }
set density [expr {min($place_density, 2.0 * $utilization)}]
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
global_placement -keep_resize_below_overflow 0 -density $density
source [file join [file dirname [info script]] crossings.tcl]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR AND LEGALIZATION
# Setup repair runs on the legal placement, so that its fixes are not undone by the moves of
# legalization in channels that are nearly full.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND

# PLACED TIMING
estimate_parasitics -placement
set report [open $::env(FDB_REPORTS)/placed_timing.txt w]
puts $report [format "%-10s %10s %10s %10s" clock wns_ns tns_ns endpoints]
foreach clock {clk_core clk_mgmt} {
    with_output_to_variable ends { report_checks -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 }
    set worst 1e9
    set total 0.0
    set count 0
    foreach line [split $ends \n] {
        if {[regexp {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} { set total [expr {$total + $slack}] }
            incr count
        }
    }
    if {$count == 0} { error "no timed endpoint on $clock" }
    puts $report [format "%-10s %10.3f %10.3f %10d" $clock $worst $total $count]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $::env(FDB_REPORTS)/placed_paths.txt

# WORST PATHS BY CLOCK AND UNIT
# A unit is the module path of the endpoint's register.
set report [open $::env(FDB_REPORTS)/placed_worst.txt w]
foreach clock {clk_core clk_mgmt} {
    puts $report "$clock, 20 worst endpoints"
    puts $report [format "%-10s %-40s %s" slack_ns unit endpoint]
    foreach path [find_timing_paths -path_group $clock -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [get_property $path endpoint]]
        set parts [split [lindex [split [string map {\\ {}} $pin] /] 0] .]
        set unit [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] .] : "top"}]
        puts $report [format "%-10.3f %-40s %s" [get_property $path slack] $unit $pin]
    }
    puts $report ""
    report_checks -path_group $clock -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $::env(FDB_REPORTS)/placed_paths_$clock.txt
}
close $report

write_db $::env(FDB_STAGE_OUT).odb
write_verilog $::env(FDB_STAGE_OUT).v
write_def $::env(FDB_STAGE_OUT).def
