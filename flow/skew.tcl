set stage_input $::env(FDB_STAGE_IN)
set clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FDB_REPORTS)

# CLOCK UNITS
# Every register and macro clock pin of clk_core hangs below one gate copy or leaf buffer, and that
# below one tap, with at most one delay cell of this stage in front of either.
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock input"
}

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

proc is_skew_cell {inst} {
    return [string match clk_core_skew_cell_* [$inst getName]]
}

# Driver above a unit, past a delay cell of this stage.
proc unit_parent {inst} {
    set parent [driver_of [clock_input $inst]]
    if {$parent ne "" && [is_skew_cell $parent]} { set parent [driver_of [clock_input $parent]] }
    return $parent
}

# The delay cell in front of a unit, if any.
proc skew_cell_of {inst} {
    set parent [driver_of [clock_input $inst]]
    if {$parent ne "" && [is_skew_cell $parent]} { return $parent }
    return ""
}

array unset leaf_sinks
array unset tap_leaves
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set leaf [driver_of [sta::sta_to_db_pin $pin]]
    if {$leaf eq ""} { error "no driver of [get_full_name $pin]" }
    lappend leaf_sinks([$leaf getName]) $pin
}
foreach name [array names leaf_sinks] {
    set tap [unit_parent [$block findInst $name]]
    if {$tap eq "" || ![string match clk_core_level*_cell_* [$tap getName]]} {
        error "$name hangs below [expr {$tap eq "" ? "nothing" : [$tap getName]}], not below a tap"
    }
    lappend tap_leaves([$tap getName]) $name
}
puts "clk_core: [array size leaf_sinks] gate copies and leaf buffers below [array size tap_leaves] taps"

# The clock stage holds the tree's cells against repair. The hold is lifted here for the changes and
# put back before this stage's own repair.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}

# ARRIVALS
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r (---|[-0-9.]+):([-0-9.]+)} $text -> early late] || ![string is double -strict $late]} {
        error "no rising arrival of clk_core at [get_full_name $pin]"
    }
    return $late
}

proc extract {} {
    uplevel #0 { source $::env(FDB_TIMING_EXTRACT) }
}

# Earliest and latest register of each leaf and tap.
proc read_arrivals {} {
    global leaf_sinks tap_leaves leaf_window tap_window
    array unset leaf_window
    array unset tap_window
    foreach leaf [array names leaf_sinks] {
        set arrivals [lmap pin $leaf_sinks($leaf) { late_arrival $pin }]
        set leaf_window($leaf) [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    foreach tap [array names tap_leaves] {
        set lows [lmap leaf $tap_leaves($tap) { lindex $leaf_window($leaf) 0 }]
        set highs [lmap leaf $tap_leaves($tap) { lindex $leaf_window($leaf) 1 }]
        set tap_window($tap) [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
    }
    set lows [lmap tap [array names tap_window] { lindex $tap_window($tap) 0 }]
    set highs [lmap tap [array names tap_window] { lindex $tap_window($tap) 1 }]
    return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

# CHANGES
# A delay cell goes in front of a unit whose registers switch early, and steps along the list of delay
# masters while it is too short or too long. A unit on the latest registers gets the next larger size.
set touched {}
set cell_log [open $reports/skew_cells.txt w]
puts $cell_log [format "%-5s %-44s %-10s %-22s %s" round unit action master "window_ns before"]
proc log_change {round unit action master window} {
    global cell_log touched
    puts $cell_log [format "%-5d %-44s %-10s %-22s %.3f %.3f" $round $unit $action [string map {sky130_fd_sc_hd__ {}} $master] {*}$window]
    lappend touched $unit
}

proc delay_index {master} {
    global clock_skew_delays
    set masters [lmap {name delay} $clock_skew_delays { set name }]
    return [lsearch -exact $masters $master]
}

proc add_delay_cell {round unit shift window} {
    global block clock_skew_delays skew_index changed dbu
    set chosen [lindex $clock_skew_delays 0]
    foreach {master delay} $clock_skew_delays {
        if {$delay > $shift} break
        set chosen $master
    }
    set inst [$block findInst $unit]
    set input [clock_input $inst]
    lassign [$input getAvgXY] ok x y
    set name clk_core_skew_cell_$skew_index
    insert_buffer -buffer_cell $chosen -load_pins [sta::db_to_sta_pin $input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name clk_core_skew_net_$skew_index
    incr skew_index
    set cell [driver_of $input]
    if {$cell eq "" || ![is_skew_cell $cell]} { error "no delay cell in front of $unit" }
    [[output_pin $cell] getNet] setSigType CLOCK
    lappend changed $cell
    log_change $round $unit insert $chosen $window
}

proc step_delay_cell {round unit cell step window} {
    global clock_skew_delays changed
    set index [expr {[delay_index [[$cell getMaster] getName]] + $step}]
    if {$index < 0 || $index >= [llength $clock_skew_delays] / 2} { return 0 }
    set master [lindex $clock_skew_delays [expr {2 * $index}]]
    $cell swapMaster [[ord::get_db] findMaster $master]
    lappend changed $cell
    log_change $round $unit [expr {$step > 0 ? "longer" : "shorter"}] $master $window
    return 1
}

proc size_up {round unit sizes window} {
    global block changed
    set inst [$block findInst $unit]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index + 1 >= [llength $sizes]} { return 0 }
    set master [lindex $sizes $index+1]
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend changed $inst
    log_change $round $unit larger $master $window
    return 1
}

# A unit too early gets a delay cell, or a longer one; one that reaches past the latest register less
# the guard gets a shorter one. The shift aimed at puts its earliest register inside the window.
proc place_unit {round unit window low high} {
    global clock_skew_aim clock_skew_guard
    lassign $window first last
    set cell [skew_cell_of [[ord::get_db_block] findInst $unit]]
    if {$cell ne "" && $last > $high - $clock_skew_guard} {
        return [expr {[step_delay_cell $round $unit $cell -1 $window] ? "step" : "none"}]
    }
    if {$first >= $low} { return none }
    set need [expr {$low - $first + $clock_skew_aim}]
    set room [expr {$high - $clock_skew_guard - $last}]
    if {$room < $need - $clock_skew_aim} { return unfixed }
    if {$cell ne ""} {
        return [expr {[step_delay_cell $round $unit $cell 1 $window] ? "step" : "unfixed"}]
    }
    add_delay_cell $round $unit [expr {min($need, $room)}] $window
    return insert
}

proc legalize_and_route {} {
    global block changed route_iterations routing_layers
    set moving [lsort -unique $changed]
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $moving $inst] >= 0} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {name placement} $status { [$block findInst $name] setPlacementStatus $placement }
    foreach inst $moving {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
        -verbose 1
}

# ROUNDS
set skew_index 0
foreach inst [$block getInsts] {
    if {[regexp {^clk_core_skew_cell_([0-9]+)$} [$inst getName] -> index]} { set skew_index [expr {max($skew_index, $index + 1)}] }
}
set tap_sizes [concat $clock_balance_cell [dict keys $clock_distribution_sizes]]
set leaf_sizes [dict keys $clock_leaf_sizes]
set round_log [open $reports/skew_rounds.txt w]
puts $round_log [format "%-5s %9s %9s %9s %7s %7s %7s %7s" round first_ns last_ns window_ns inserted stepped larger unfixed]
extract
for {set round 0} {1} {incr round} {
    lassign [read_arrivals] first last
    set window [expr {$last - $first}]
    puts [format "clk_core at ss, round %d: registers from %.3f to %.3f ns, window %.3f ns" $round $first $last $window]
    if {$window <= $clock_skew_window || $round == $clock_skew_rounds} {
        puts $round_log [format "%-5d %9.3f %9.3f %9.3f" $round $first $last $window]
        break
    }
    set low [expr {$last - $clock_skew_window}]
    set changed {}
    set touched {}
    set counts [dict create insert 0 step 0 larger 0 unfixed 0 none 0]
    global_route -start_incremental

    # The latest registers first: their tap or leaf driver grows, or their delay cell shrinks.
    foreach tap [array names tap_leaves] {
        if {[lindex $tap_window($tap) 1] < $last - $clock_skew_late_band} continue
        set cell [skew_cell_of [$block findInst $tap]]
        if {$cell ne ""} {
            if {[step_delay_cell $round $tap $cell -1 $tap_window($tap)]} { dict incr counts step }
        } elseif {[size_up $round $tap $tap_sizes $tap_window($tap)]} {
            dict incr counts larger
        }
        foreach leaf $tap_leaves($tap) {
            if {[lindex $leaf_window($leaf) 1] < $last - $clock_skew_late_band} continue
            set cell [skew_cell_of [$block findInst $leaf]]
            if {$cell ne ""} {
                if {[step_delay_cell $round $leaf $cell -1 $leaf_window($leaf)]} { dict incr counts step }
            } elseif {[size_up $round $leaf $leaf_sizes $leaf_window($leaf)]} {
                dict incr counts larger
            }
        }
    }

    # Early taps as a whole where their own spread allows, else their early leaves.
    set late_units $touched
    foreach tap [array names tap_leaves] {
        if {[lsearch -exact $late_units $tap] >= 0} continue
        set result [place_unit $round $tap $tap_window($tap) $low $last]
        dict incr counts $result
        if {$result ne "unfixed"} continue
        dict incr counts unfixed -1
        foreach leaf $tap_leaves($tap) {
            if {[lsearch -exact $late_units $leaf] >= 0} continue
            dict incr counts [place_unit $round $leaf $leaf_window($leaf) $low $last]
        }
    }
    puts $round_log [format "%-5d %9.3f %9.3f %9.3f %7d %7d %7d %7d" $round $first $last $window \
        [dict get $counts insert] [dict get $counts step] [dict get $counts larger] [dict get $counts unfixed]]
    flush $round_log
    if {![llength $changed]} {
        global_route -end_incremental
        break
    }
    legalize_and_route
    extract
}
close $round_log
close $cell_log

# REPAIR AND ANTENNAS
# The moved arrivals change setup and hold, and the new wires can break the antenna rule, so the
# routing stage's repair on extracted parasitics and its antenna check run once more.
foreach inst [$block getInsts] {
    if {[is_skew_cell $inst]} { $inst setDoNotTouch 1 }
}
foreach inst $held { $inst setDoNotTouch 1 }
source $::env(FDB_ROUTED_REPAIR)
set antenna_stage skew_antenna
source [file join [file dirname [info script]] antenna_repair.tcl]
foreach inst [$block getInsts] {
    if {[is_skew_cell $inst]} { $inst setDoNotTouch 0 }
}

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def

# The final window, after the repair, on a fresh extraction.
extract
lassign [read_arrivals] first last
set delay_cells [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] clk_core_skew_cell_*]]
set summary [open $reports/skew_summary.txt w]
puts $summary [format "clk_core at ss after the stage: registers from %.3f to %.3f ns, window %.3f ns, %d delay cells" \
    $first $last [expr {$last - $first}] $delay_cells]
close $summary
