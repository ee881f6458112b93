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

# MOUTHS OF THE CROSSED GAP
# Wires that cross row B take its widest inner gap, turn at the gap's four corners and run along the
# channel below the macro east of it, which the facing macro of row A closes from below. Cells placed
# there filled met1 and met3 with their own wires: at 10% the routing stage's global route went 1,112
# tracks over the adjusted capacity in that channel next to the gap (run signoff-7). No cell is placed
# in that stretch of the channel, nor within half a channel height of the gap's other corners and of
# the notch's inner corner, while the placer and the repairs run.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [[$inst getBBox] getBox] }
}
set row_bottoms [lsort -integer -unique [lmap box $macro_boxes { $box yMin }]]
set notch_box ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set notch_box [[$blockage getBBox] getBox] }
}
set core [$block getCoreArea]
set mouth_boxes {}
if {[llength $row_bottoms] >= 3} {
    set row_b [lsort -integer -index 0 [lmap box $macro_boxes {
        if {[$box yMin] != [lindex $row_bottoms 1]} continue
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    }]]
    set row_a_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {
        if {[$box yMin] != [lindex $row_bottoms 0]} continue
        $box yMax
    }]]
    set widest 0
    for {set index 1} {$index < [llength $row_b]} {incr index} {
        set gap [expr {[lindex $row_b $index 0] - [lindex $row_b [expr {$index - 1}] 1]}]
        if {$gap > $widest} {
            set widest $gap
            set west_macro [lindex $row_b [expr {$index - 1}]]
            set east_macro [lindex $row_b $index]
        }
    }
    lassign $west_macro - west_corner row_b_bottom row_b_top
    lassign $east_macro east_corner east_end
    set half [expr {($row_b_bottom - $row_a_top) / 2}]
    lappend mouth_boxes [list [expr {$east_corner - $half}] $row_a_top $east_end $row_b_bottom]
    lappend mouth_boxes [list [expr {$west_corner - $half}] $row_a_top [expr {$west_corner + $half}] $row_b_bottom]
    foreach corner [list $west_corner $east_corner] {
        lappend mouth_boxes [list [expr {$corner - $half}] $row_b_top [expr {$corner + $half}] [expr {$row_b_top + 2 * $half}]]
    }
    if {$notch_box ne ""} {
        set corner [$notch_box xMin]
        lappend mouth_boxes [list [expr {$corner - $half}] [expr {[$notch_box yMin] - $half}] [expr {$corner + $half}] [$notch_box yMin]]
    }
}
set mouth_boxes [lmap box $mouth_boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 <= $x1 || $y2 <= $y1} continue
    list $x1 $y1 $x2 $y2
}]
set report [open $::env(FDB_REPORTS)/mouths.txt w]
puts $report "cells kept out of (um):"
foreach box $mouth_boxes {
    lassign [lmap value $box { expr {$value / double($dbu)} }] x1 y1 x2 y2
    puts $report [format "  x %8.2f to %8.2f  y %8.2f to %8.2f" $x1 $x2 $y1 $y2]
}
close $report

proc keep_mouths_clear {} {
    global block mouth_boxes
    return [lmap box $mouth_boxes { odb::dbBlockage_create $block {*}$box }]
}

# GLOBAL PLACEMENT
# The placer's own buffering is turned off: left on, it doubled the cell area with inverter pairs and
# overfilled the channels. Placement is not timing-driven, because its net weights added a fifth to the
# wire length of a die whose routes already overflow; repair closes timing once the cells have their
# places. It is routability-driven: cells swell where the estimated routes pass the share of capacity
# that the settings give, which took the single tracks over capacity left beside the mouths from 22 to
# 10 at 10% (route-9).

# Below the starting utilization of the settings the cells are spread to twice the utilization at most.
set utilization $target_utilization
if {[info exists ::env(FDB_UTILIZATION)] && $::env(FDB_UTILIZATION) ne ""} { set utilization $::env(FDB_UTILIZATION) }
set density [expr {min($place_density, 2.0 * $utilization)}]
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
set mouth_blockages [keep_mouths_clear]
global_placement -keep_resize_below_overflow 0 -density $density -routability_driven \
    -routability_target_rc_metric $routability_target
foreach blockage $mouth_blockages { odb::dbBlockage_destroy $blockage }
source [file join [file dirname [info script]] crossings.tcl]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR AND LEGALIZATION
# Setup repair runs on the legal placement, so that its fixes are not undone by the moves of
# legalization in channels that are nearly full. The mouths stay closed to repair buffers. They are
# opened before the check, because the taps in them are fixed and would fail it.
set mouth_blockages [keep_mouths_clear]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
foreach blockage $mouth_blockages { odb::dbBlockage_destroy $blockage }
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
