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

# CHANNEL MOUTHS
# The gaps between macros of one row are kept for the wires between channels, so the placer sees
# soft blockages there; legalization may still use them.
set macros [lsort -real -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
foreach left $macros {
    lassign $left - x0 y0 x1 y1
    foreach right $macros {
        lassign $right - u0 v0 u1 v1
        if {$v0 != $y0 || $u0 <= $x1} continue
        set blockage [odb::dbBlockage_create $block $x1 $y0 $u0 $y1]
        $blockage setSoft
        break
    }
}

# GLOBAL PLACEMENT
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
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

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
