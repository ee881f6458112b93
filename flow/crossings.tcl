# WIRES ACROSS THE MACRO ROWS
# After global placement, every net with pins both below and above a macro row crosses that row
# through its gaps. Each crossing net is counted under the units that it joins, and each row's count is
# set against the vertical tracks of its gaps as the routing stage leaves them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_core\.g_bank\[(\d+)\]\.} $name -> bank]} { return "bank $bank" }
    if {[regexp {^u_core\.g_pipe\[(\d+)\]\.} $name -> pipe]} { return "pipe $pipe" }
    if {[string match u_core.u_engine.* $name]} { return engine }
    if {[string match u_core.* $name]} { return "core" }
    if {[string match u_cfg.* $name]} { return configuration }
    return top
}

proc port_unit {name} {
    if {[regexp {^p([01])_req} $name -> pipe]} { return "pipe $pipe requests" }
    if {[regexp {^p([01])_res} $name -> pipe]} { return "pipe $pipe results" }
    if {[regexp {^(cfg_|clk_mgmt|rst_mgmt)} $name]} { return configuration }
    if {[regexp {^(scan_|test_mode)} $name]} { return scan }
    return "clock and reset"
}

# Rows of macros by their y span, from south to north.
set row_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [$box yMin] [$box yMax]]
    if {[lsearch -exact $row_spans $span] < 0} { lappend row_spans $span }
}
set row_spans [lsort -integer -index 0 $row_spans]

# Vertical tracks in each row's gaps: met2 and met4, at the share that the routing stage's layer
# adjustments leave.
set vertical_per_um 0.0
dict for {name adjustment} $route_adjustments {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] ne "VERTICAL"} continue
    set vertical_per_um [expr {$vertical_per_um + (1.0 - $adjustment) * $dbu / double([$layer getPitch])}]
}
set core [$block getCoreArea]
set notch_box {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set notch_box [$blockage getBBox] }
}

set report [open $::env(FDB_REPORTS)/crossings.txt w]
puts $report [format "vertical signal tracks per um after the layer adjustments: %.2f" $vertical_per_um]
set row_index 0
foreach span $row_spans {
    lassign $span low high
    set macros_width 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[[$inst getBBox] yMin] == $low} { incr macros_width [[$inst getBBox] dx] }
    }
    set east [$core xMax]
    if {$notch_box ne "" && $high > [$notch_box yMin]} { set east [$notch_box xMin] }
    set gaps [expr {($east - [$core xMin] - $macros_width) / double($dbu)}]
    set classes [dict create]
    set total 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set below 0
        set above 0
        set units {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isPlaced]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [$inst getLocation] x y }
            if {$y < $low} { set below 1 } elseif {$y > $high} { set above 1 }
            lappend units [unit_of [$inst getName]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y < $low} { set below 1 } elseif {$y > $high} { set above 1 }
            lappend units [port_unit [$bterm getName]]
        }
        if {!($below && $above)} continue
        if {[$net getSigType] eq "CLOCK"} { set units [list clock] }
        set units [lsort -unique $units]
        if {[llength $units] > 1} { set units [lsearch -all -inline -not -exact $units top] }
        dict incr classes [join $units " + "]
        incr total
    }
    set tracks [expr {$gaps * $vertical_per_um}]
    puts $report [format "row %d (y %.1f to %.1f um): %d nets cross, %.0f um of gaps, %.0f tracks (%.0f%%)" \
        $row_index [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $total $gaps $tracks \
        [expr {$tracks > 0 ? 100.0 * $total / $tracks : 0}]]
    foreach {class count} [lsort -integer -decreasing -stride 2 -index 1 [dict get $classes]] {
        puts $report [format "  %5d  %s" $count $class]
    }
    incr row_index
}
close $report
