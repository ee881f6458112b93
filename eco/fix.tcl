set clock_tree_built 1
source [file join [file dirname [info script]] .. flow load_corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_inputs.tcl]
set_routing_layers -signal $routing_layers -clock $routing_layers
set reports $::env(FDB_REPORTS)
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]

# CONE FILE
# The layout tool's Tcl starts without a package path, so the system shell's path is taken for the
# JSON reader.
set auto_path [concat $auto_path [exec tclsh << {puts $auto_path}]]
package require json
set file [open $::env(FDB_FIX_CONE)]
set cone [json::json2dict [read $file]]
close $file
if {![dict exists $cone changed] || ![dict exists $cone cells]} { error "$::env(FDB_FIX_CONE) has no changed or cells list" }

# Names in the database keep the netlist's escaped brackets.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_object {kind name} {
    global block
    set found [$block find$kind [database_name $name]]
    if {$found eq "NULL"} { set found [$block find$kind $name] }
    if {$found eq "NULL"} { error "no [string tolower $kind] $name in the base" }
    return $found
}

set changed_pins {}
foreach entry [dict get $cone changed] {
    set inst [find_object Inst [dict get $entry inst]]
    set pin [$inst findITerm [dict get $entry pin]]
    if {$pin eq "NULL"} { error "[dict get $entry inst] has no pin [dict get $entry pin]" }
    lappend changed_pins $pin
}
puts "cone: [llength [dict get $cone changed]] changed registers, [llength [dict get $cone cells]] cells"

# PARASITICS OF THE START
# A start without sign-off parasitics of its own, a stage of the fix on another stage, is timed on the
# layout tool's extraction.
set stage_name [expr {[info exists ::env(FDB_FIX_STAGE)] ? $::env(FDB_FIX_STAGE) : "fix"}]
if {$::env(FDB_FIX_SPEF) ne ""} {
    read_spef -corner slow $::env(FDB_FIX_SPEF)/ss_100C_1v60.spef
    read_spef -corner fast $::env(FDB_FIX_SPEF)/ff_n40C_1v95.spef
} else {
    source $::env(FDB_TIMING_EXTRACT)
}

# TIMING
# Setup at the slow corner and hold at the fast one, of the whole design and into the changed registers.
proc report_fix_paths {file} {
    global changed_pins
    set ends [lmap pin $changed_pins { sta::db_to_sta_pin $pin }]
    set out [open $file w]
    foreach {label side scene to} [list \
        "all paths, setup" max slow {} "all paths, hold" min fast {} \
        "changed registers, setup" max slow [list -to $ends] "changed registers, hold" min fast [list -to $ends]] {
        set path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack {*}$to]
        if {![llength $path]} { error "no timed path for \"$label\"" }
        puts $out [format "%-26s %8.3f ns" $label [get_property [lindex $path 0] slack]]
    }
    close $out
    report_checks -to $ends -scenes slow -group_path_count 100 -format end >> $file
    report_checks -to $ends -path_delay min -scenes fast -group_path_count 100 -format end >> $file
    report_checks -to $ends -scenes slow -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -to $ends -path_delay min -scenes fast -digits 3 >> $file
}
report_fix_paths $reports/timing_before.txt

# FILLERS OUT
remove_fillers
global_route -start_incremental

# CELLS OF THE BASE
set base_cells [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] $x $y]
}

# NEW NETS AND CELLS
set touched {}
set new_cells {}
set tie_count 0
proc net_of {key} {
    global block new_nets touched tie_cell tie_count new_cells stage_name
    switch -glob -- $key {
        new:* {
            set name [string range $key 4 end]
            if {![dict exists $new_nets $name]} {
                if {[$block findNet [database_name $name]] ne "NULL"} { error "new net $name is already in the base" }
                dict set new_nets $name [odb::dbNet_create $block [database_name $name]]
            }
            set net [dict get $new_nets $name]
        }
        iterm:* {
            set split [string last : $key]
            set inst_name [string range $key 6 $split-1]
            set pin [[find_object Inst $inst_name] findITerm [string range $key $split+1 end]]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "$key names no connected pin" }
            set net [$pin getNet]
        }
        bterm:* {
            set net [[find_object BTerm [string range $key 6 end]] getNet]
            if {$net eq "NULL"} { error "$key has no net" }
        }
        const:0 - const:1 {
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] ${stage_name}_tie_$tie_count]
            set net [odb::dbNet_create $block ${stage_name}_tie_net_$tie_count]
            [$tie findITerm [expr {$key eq "const:0" ? "LO" : "HI"}]] connect $net
            lappend new_cells $tie
            incr tie_count
        }
        default { error "unknown net key $key" }
    }
    lappend touched [$net getName]
    return $net
}

# The new pins join nets whose parasitics came from the base's extraction, and the timer's note on each
# is silenced; the repair extracts every changed net before it times them.
suppress_message STA 3192
set new_nets [dict create]
foreach entry [dict get $cone cells] {
    set name [dict get $entry name]
    set master [[ord::get_db] findMaster [dict get $entry master]]
    if {$master eq "NULL"} { error "no master [dict get $entry master] for $name" }
    if {[$master isSequential]} { error "$name is a [$master getName]: a new register needs a clock leaf and a chain" }
    foreach pattern $dont_use_cells {
        if {[string match $pattern [$master getName]]} { error "$name is a [$master getName], which the flow keeps out" }
    }
    if {[$block findInst [database_name $name]] ne "NULL"} { error "new cell $name is already in the base" }
    set inst [odb::dbInst_create $block $master [database_name $name]]
    dict for {pin key} [dict get $entry pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$master getName] has no pin $pin" }
        $iterm connect [net_of $key]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "input [$iterm getName] of $name is left open" }
    }
    lappend new_cells $inst
}

# CHANGED REGISTERS
set old_nets {}
foreach entry [dict get $cone changed] pin $changed_pins {
    set old [$pin getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        lappend touched [$old getName]
    }
    $pin disconnect
    $pin connect [net_of [dict get $entry net]]
}

# SWEEP
# Logic that fed only the old inputs of the changed registers now drives nothing and is removed, back
# to the first cell that still has a load. Antenna diodes and the repair's antenna loads on a dead net
# go with it. Cells that drove nothing before the patch are left as they are.
proc is_diode {inst} {
    global antenna_diode
    return [expr {[[$inst getMaster] getName] eq $antenna_diode}]
}

proc protected {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} { return 1 }
    if {[string match spare_* [$inst getName]]} { return 1 }
    if {[regexp {__(sdlclkp|dlclkp|tapvpwrvgnd|fill|decap)} [$master getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc outputs_of {inst} {
    return [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
}

proc drives_nothing {inst} {
    foreach iterm [outputs_of $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [has_load $net]} { return 0 }
    }
    return 1
}

# A net is dead when no port reads it and every load is a diode or a free cell that drives nothing.
proc dead_loads {net} {
    if {[llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_diode $inst] || (![protected $inst] && [llength [outputs_of $inst]] && [drives_nothing $inst])} {
            lappend loads $inst
            continue
        }
        return ""
    }
    return [list dead $loads]
}

set removed {}
set removed_nets 0
set work [concat $old_nets [lmap net [dict values $new_nets] { $net getName }]]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [dead_loads $net] eq ""} continue
    set drivers [lsort -unique [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]]
    if {[llength $drivers] > 1} continue
    set driver [lindex $drivers 0]
    set dead_nets [list $net]
    if {$driver ne ""} {
        if {[protected $driver]} continue
        set live 0
        foreach iterm [outputs_of $driver] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net} continue
            if {[dead_loads $other] eq ""} { set live 1 }
            lappend dead_nets $other
        }
        if {$live} continue
    }
    set cells {}
    foreach dead $dead_nets {
        lappend cells {*}[lindex [dead_loads $dead] 1]
    }
    if {$driver ne ""} { lappend cells $driver }
    set inputs {}
    foreach inst [lsort -unique $cells] {
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [lsearch -exact $dead_nets $input] < 0} {
                lappend inputs [$input getName]
            }
        }
        if {[dict exists $base_cells [$inst getName]]} { lappend removed [$inst getName] }
        odb::dbInst_destroy $inst
    }
    foreach dead $dead_nets {
        odb::dbNet_destroy $dead
        incr removed_nets
    }
    lappend touched {*}$inputs
    lappend work {*}$inputs
}

# Nets that lost their last pin go too.
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr removed_nets
}
set new_cells [lmap inst [$block getInsts] { if {[dict exists $base_cells [$inst getName]]} continue; set inst }]
puts "sweep: [llength $removed] cells and $removed_nets nets removed"

# TARGETS OF THE NEW CELLS
# Each new cell aims at the centroid of the pins at the other end of its nets: the driver of each input
# and the loads of its output. Pins of other new cells count at their own targets, which are found by
# repeating the step until they settle.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [lmap inst $new_cells { $inst getName }]
array unset anchors
array unset links
array unset target
foreach inst $new_cells {
    set name [$inst getName]
    set anchors($name) {}
    set links($name) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            if {[lsearch -exact $new_names [[$other getInst] getName]] >= 0} {
                lappend links($name) [[$other getInst] getName]
            } else {
                lappend anchors($name) [pin_point $other]
            }
        }
        foreach port [$net getBTerms] {
            lappend anchors($name) [port_point $port]
        }
    }
}
set middle_x 0
set middle_y 0
foreach pin $changed_pins {
    lassign [pin_point $pin] x y
    set middle_x [expr {$middle_x + $x / double([llength $changed_pins])}]
    set middle_y [expr {$middle_y + $y / double([llength $changed_pins])}]
}
foreach name $new_names {
    set target($name) [list $middle_x $middle_y]
}
for {set round 0} {$round < 50} {incr round} {
    foreach name $new_names {
        set points $anchors($name)
        foreach link $links($name) { lappend points $target($link) }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set target($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# SPARE CELLS
# A new cell takes the nearest free spare of its function (the same master but for its drive) when that
# spare lies within reach of its target. Every choice is logged with the distance it measured.
proc function_of {master_name} {
    return [regsub {_[0-9]+$} $master_name {}]
}

set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]] || [[$inst getMaster] isSequential]} continue
    set open 1
    foreach iterm [outputs_of $inst] {
        if {[$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { lappend free_spares $inst }
}
set spare_functions [lsort -unique [lmap inst $free_spares { function_of [[$inst getMaster] getName] }]]

set spare_log [open $reports/spare_cells.txt w]
puts $spare_log [format "%-48s %-28s %9s %9s %-14s %9s %s" cell master x_um y_um spare distance_um choice]
set used_spares {}
set spare_reach_dbu [expr {$spare_reach * $dbu}]
foreach inst $new_cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign $target($name) x y
    set best ""
    set best_distance Inf
    foreach spare $free_spares {
        if {[function_of [[$spare getMaster] getName]] ne [function_of $master]} continue
        set box [$spare getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set choice "new cell, no spare of its function"
    } elseif {$best_distance > $spare_reach_dbu} {
        set choice "new cell, spare beyond reach"
    } else {
        set choice "spare"
    }
    puts $spare_log [format "%-48s %-28s %9.1f %9.1f %-14s %9s %s" [string map {\\ {}} $name] [string map {sky130_fd_sc_hd__ {}} $master] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$best eq "" ? "-" : [$best getName]}] \
        [expr {$best eq "" ? "-" : [format %.1f [expr {$best_distance / $dbu}]]}] $choice]
    if {$choice ne "spare"} continue

    # The spare leaves its tie net for the new cell's nets, and the new cell goes. Spares and their tie
    # nets are held against repair, so the hold is lifted for the change and put back on the tie net.
    $best setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set spare_pin [$best findITerm [[$iterm getMTerm] getName]]
        set tie_net [$spare_pin getNet]
        if {$tie_net ne "NULL"} {
            lappend touched [$tie_net getName]
            $tie_net setDoNotTouch 0
            $spare_pin disconnect
            $tie_net setDoNotTouch 1
        }
        $spare_pin connect $net
    }
    lappend used_spares $best
    set free_spares [lsearch -all -inline -not -exact $free_spares $best]
    odb::dbInst_destroy $inst
}
set new_cells [lmap inst [$block getInsts] { if {[dict exists $base_cells [$inst getName]]} continue; set inst }]
puts $spare_log ""
puts $spare_log "spare functions free in the base: $spare_functions"
puts $spare_log "[llength $used_spares] spares taken, [llength $new_cells] new cells placed; reach $spare_reach um"
close $spare_log
puts "spare cells: [llength $used_spares] taken, [llength $new_cells] new cells placed"

# PLACEMENT OF THE NEW CELLS
# Every base cell is locked while the new cells are legalized, so that only they move.
foreach inst $new_cells {
    lassign $target([$inst getName]) x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
global_connect

proc lock_base_cells {} {
    global block base_cells
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
}
proc restore_base_status {} {
    global block base_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name]} { $inst setPlacementStatus [lindex [dict get $base_cells $name] 0] }
    }
}
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
lock_base_cells
detailed_placement
restore_base_status
check_placement -verbose
set placed_log [open $reports/new_cells.txt w]
puts $placed_log [format "%-48s %-24s %9s %9s %9s %9s %9s" cell master target_x target_y x_um y_um moved_um]
foreach inst $new_cells {
    lassign $target([$inst getName]) x y
    lassign [inst_point $inst] placed_x placed_y
    puts $placed_log [format "%-48s %-24s %9.1f %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} [$inst getName]] \
        [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [expr {$placed_x / $dbu}] [expr {$placed_y / $dbu}] [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]]
}
close $placed_log

# REPAIR OF THE NEW LOGIC
# The new cells come at the sizes that synthesis chose on its own wire estimates. Routed as they are,
# they left the changed registers 7.1 ns short of setup, and the routed repair set those ends apart and
# mended only 2.2 ns of it. So the new nets are routed globally first, and the new logic is sized and
# buffered on those routes with every base cell held, before the detailed route.
global_route -end_incremental
estimate_parasitics -global_routing
set held_base {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_base $inst
    }
}
# A stage that starts from another stage times its start on the layout tool's extraction, and the
# global-route estimates then show slew and setup misses on the start's own long nets that its routed
# repair had closed. Buffering them added 33 cells and cost the reset tree's recovery path 0.24 ns in a
# trial, so such a stage holds every net that no new cell touches as well.
set held_nets {}
if {[info exists ::env(FDB_FIX_HOLD_NETS)] && $::env(FDB_FIX_HOLD_NETS)} {
    set new_set [dict create]
    foreach inst $new_cells { dict set new_set [$inst getName] 1 }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set touches_new 0
        foreach iterm [$net getITerms] {
            if {[dict exists $new_set [[$iterm getInst] getName]]} { set touches_new 1; break }
        }
        if {!$touches_new} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "repair on global routes: [llength $held_nets] nets of the start held"
}
lock_base_cells
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
foreach inst $held_base { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
report_fix_paths $reports/timing_global_routes.txt

# ROUTING OF THE CHANGED NETS
global_route -start_incremental
detailed_placement
restore_base_status
check_placement -verbose
set new_cells [lmap inst [$block getInsts] { if {[dict exists $base_cells [$inst getName]]} continue; set inst }]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "routing: [llength $touched] nets changed, [llength $new_cells] new cells"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
    -verbose 1

# REPAIR
# Base cells stay locked while the repair legalizes its changes, and the scan input buffers are held.
lock_base_cells
set scan_held [hold_scan_inputs]
source $::env(FDB_ECO_REPAIR)
release_scan_inputs $scan_held
restore_base_status

# ANTENNAS
# The routing stage's check and repair, with every placed cell locked so that only its diodes and
# buffers move.
set placed_status [dict create]
foreach inst [$block getInsts] {
    dict set placed_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set antenna_stage ${stage_name}_antenna
source [file join [file dirname [info script]] .. flow antenna_repair.tcl]
foreach inst [$block getInsts] {
    if {[dict exists $placed_status [$inst getName]]} { $inst setPlacementStatus [dict get $placed_status [$inst getName]] }
}

# The repair leaves its own working parasitics behind, so the report extracts afresh.
source $::env(FDB_TIMING_EXTRACT)
report_fix_paths $reports/timing_after.txt

# FROZEN EXCEPTIONS
# Sign-off's frozen check must pass the cells that the patch removed, and any base cell that moved,
# changed size or was taken from the spares. Their names follow the base build, so the list is written
# here for the revision's sign-off configuration. New cells count in none of the kept groups.
set moved {}
set resized {}
set dropped {}
dict for {name cell} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[lsearch -exact $removed $name] < 0} { lappend dropped $name }
        continue
    }
    lassign $cell status master x y
    lassign [$inst getLocation] now_x now_y
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    } elseif {$now_x != $x || $now_y != $y} {
        lappend moved $name
    }
}
# Sign-off's placement compare passes over antenna diodes, as it does over fill, and it fails an
# exception that matches no change, so removed diodes are left out of the list.
set removed [lmap name $removed {
    if {[lindex [dict get $base_cells $name] 1] eq $antenna_diode} continue
    set name
}]
set frozen [open $::env(FDB_FIX_FROZEN) w]
puts $frozen "# Written by eco/fix.tcl: the base cells that the functional fix removed, moved, resized or took from the spares."
puts $frozen {[frozen]}
puts $frozen {except = [}
foreach {names reason} [list \
    $removed "logic that fed only the old inputs of the changed registers, swept" \
    $dropped "removed by the repair" \
    $moved "moved by the legalization of the new cells or by the repair" \
    $resized "resized by the repair" \
    [lmap inst $used_spares { $inst getName }] "spare cells that took new logic"] {
    if {![llength $names]} continue
    puts $frozen "    # $reason"
    foreach name [lsort $names] {
        puts $frozen "    \"[string map {\\ {}} $name]\","
    }
}
puts $frozen {]}
close $frozen
puts "base cells: [llength $removed] swept, [llength $dropped] removed by the repair, [llength $moved] moved, [llength $resized] resized, [llength $used_spares] spares taken"

# SCAN CHAINS OF THE REVISION
# Each chain is traced in this database from its scan input, through the buffers and inverters on its
# way, from flop to flop to its scan output, and written as the stitching wrote the base's.
proc scan_next {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        foreach port [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$port getName]]} { lappend found [list port $port] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found [list flop $inst] }
                continue
            }
            set outputs [outputs_of $inst]
            set inputs [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }]
            if {[llength $outputs] != 1 || [llength $inputs] != 1} continue
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL"} { lappend nets $next }
        }
    }
    return $found
}

set core_registers [dict create]
foreach cell [all_registers -clock [get_clocks clk_core] -cells] {
    dict set core_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set flop_limit [llength [$block getInsts]]
set summary [open $reports/scan_chains.txt w]
set order [open $reports/scan_order.txt w]
puts $summary [format "%-6s %-9s %7s %9s %-12s %-12s %s %s" chain clock length wire_um scan_in scan_out first last]
puts $order [format "%-6s %8s %s" chain position flop]
set ports [lsort -dictionary [lmap port [$block getBTerms] { if {![string match {scan_in\[*\]} [$port getName]]} continue; $port getName }]]
foreach input $ports {
    regexp {\[([0-9]+)\]} $input -> chain
    set output "scan_out\[$chain\]"
    set port [$block findBTerm $input]
    set flops {}
    lassign [port_point $port] last_x last_y
    set wire 0
    set step [scan_next [$port getNet]]
    while {1} {
        if {[llength $step] != 1} { error "chain $chain: [llength $step] scan loads after [expr {[llength $flops] ? [[lindex $flops end] getName] : $input}]" }
        lassign [lindex $step 0] kind next
        if {$kind eq "port"} {
            if {[$next getName] ne $output} { error "chain $chain ends at [$next getName]" }
            lassign [port_point $next] x y
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
            break
        }
        if {[llength $flops] > $flop_limit} { error "chain $chain loops" }
        lassign [inst_point $next] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $order [format "%-6d %8d %s" $chain [llength $flops] [$next getName]]
        lappend flops $next
        set step [scan_next [[$next findITerm Q] getNet]]
    }
    set clock [expr {[dict exists $core_registers [[lindex $flops 0] getName]] ? "clk_core" : "clk_mgmt"}]
    puts $summary [format "%-6d %-9s %7d %9.0f %-12s %-12s %s %s" $chain $clock [llength $flops] [expr {double($wire) / $dbu}] \
        $input $output [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $summary
close $order

# FILL AND DECAP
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
