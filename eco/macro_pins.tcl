# MACRO PIN REPAIR
# A stage on a routed database that brings every SRAM input pin but the clocks within the SDC's
# sram_input_max_transition, with the SRAM view that puts that limit on the pins (FDB_SRAM_LIB). The
# stage times on the layout tool's extraction, under which sign-off's reads up to a fifth more at these
# pins, so it aims at the limit less pin_margin (eco/settings.tcl). Only the nets into pins over that aim
# change. Each one's driver is first sized up within its own function, which adds no cell; the nets that
# a stronger driver does not bring within the aim are then buffered by the router's repair, with every
# other net and cell held. No register is added or removed, so the start's scan chains stand. The stage
# fails when a pin is still over the limit at the end, or when a net or pin misses its own limit.
#
# FDB_STAGE_IN, FDB_STAGE_OUT   start database and output stem
# FDB_REPORTS                   reports folder
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow load_corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_inputs.tcl]
set_routing_layers -signal $routing_layers -clock $routing_layers
set reports $::env(FDB_REPORTS)
file mkdir $reports
if {![info exists sram_input_max_transition]} { error "$::env(FDB_SDC) gives no sram_input_max_transition" }
set limit $sram_input_max_transition
set aim [expr {$limit * (1.0 - $pin_margin / 100.0)}]
set cell_slew_limit 1.5
set dbu [$block getDbUnitsPerMicron]

# PINS OVER THE LIMIT
# The greatest transition at each SRAM input pin at the slow corner, which binds slew, on the layout
# tool's extraction.
proc macro_input_pins {} {
    global sram_name
    set pins {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ne $sram_name} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![string match clk* [get_property $pin lib_pin_name]]} { lappend pins $pin }
        }
    }
    if {[llength $pins] != 456} { error "[llength $pins] SRAM input pins found, not 456" }
    return $pins
}

proc pin_slews {pins} {
    set slews {}
    foreach pin $pins {
        with_output_to_variable text { report_slews -scenes slow -digits 4 $pin }
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
            error "no transition at [get_full_name $pin]: $text"
        }
        lappend slews [list [expr {max($rise_max, $fall_max)}] [get_full_name $pin]]
    }
    return [lsort -real -decreasing -index 0 $slews]
}

proc report_pins {file slews bar} {
    set over [lmap entry $slews { if {[lindex $entry 0] <= $bar} continue; set entry }]
    set out [open $file w]
    puts $out [format "%d of %d SRAM input pins over %.3f ns at the slow corner; worst %.3f ns at %s" \
        [llength $over] [llength $slews] $bar {*}[lindex $slews 0]]
    foreach entry $over {
        puts $out [format "%8.3f  %s" {*}$entry]
    }
    close $out
    return $over
}

source $::env(FDB_TIMING_EXTRACT)
set pins [macro_input_pins]
set over_before [report_pins $reports/pins_before.txt [pin_slews $pins] $aim]
puts "macro pins: [llength $over_before] over the aim of [format %.3f $aim] ns before the repair"

# NETS TO REPAIR
set targets [dict create]
foreach entry $over_before {
    set net [[sta::sta_to_db_pin [get_pins [lindex $entry 1]]] getNet]
    dict set targets [$net getName] $net
}
puts "macro pins: [dict size $targets] nets to repair"

# CELLS OF THE START
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# LARGER DRIVERS
# The same function at each greater drive that the flow may use, smallest first. Scan flops, which the
# flow keeps out of synthesis only until the layout swaps every flop to its twin, may grow too.
proc larger_sizes {master} {
    global dont_use_cells
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family drive]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_name $cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name -> size] || $size <= $drive} continue
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred && ![string match sky130_fd_sc_hd__sdf* $name]} continue
        lappend sizes [list $size $name]
    }
    return [lmap entry [lsort -unique -integer -index 0 $sizes] { lindex $entry 1 }]
}

# The greatest transition at the loads of a net at the slow corner, over each load's own limit: the
# SRAM input pins' or the cells'.
proc net_load_share {net} {
    global limit cell_slew_limit sram_name
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::db_to_sta_pin $iterm]
        with_output_to_variable text { report_slews -scenes slow -digits 4 $pin }
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
            error "no transition at [get_full_name $pin]: $text"
        }
        set bar [expr {[[[$iterm getInst] getMaster] getName] eq $sram_name ? $limit : $cell_slew_limit}]
        set worst [expr {max($worst, max($rise_max, $fall_max) / $bar)}]
    }
    return $worst
}

# Each target's driver takes the smallest larger size that brings every load of the net within its
# limit less pin_margin, and leaves every load of the nets into the driver within its limit less the
# routed repair's margin. A net that no size brings within keeps its driver for the buffering below.
set resize_aim [expr {1.0 - $pin_margin / 100.0}]
set input_aim [expr {1.0 - $routed_limit_margin / 100.0}]
remove_fillers
global_route -start_incremental
set resized {}
set left [dict create]
set log [open $reports/resized.txt w]
puts $log [format "%-44s %-24s %-24s %-8s %s" net from to share driver]
dict for {name net} $targets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [lsearch -exact $resized $driver] >= 0} {
        dict set left $name $net
        continue
    }
    set master [[$driver getMaster] getName]
    set inputs [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        $iterm getNet
    }]
    set chosen ""
    foreach size [larger_sizes $master] {
        replace_cell [sta::db_to_sta_inst $driver] $size
        set share [net_load_share $net]
        set inputs_ok 1
        foreach input $inputs {
            if {[net_load_share $input] > $input_aim} { set inputs_ok 0 }
        }
        if {$share <= $resize_aim && $inputs_ok} {
            set chosen $size
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell [sta::db_to_sta_inst $driver] $master
        dict set left $name $net
        puts $log [format "%-44s %-24s %-24s %-8.3f %s" $name [string map {sky130_fd_sc_hd__ {}} $master] - \
            [net_load_share $net] [$driver getName]]
        continue
    }
    lappend resized $driver
    puts $log [format "%-44s %-24s %-24s %-8.3f %s" $name [string map {sky130_fd_sc_hd__ {}} $master] \
        [string map {sky130_fd_sc_hd__ {}} $chosen] $share [$driver getName]]
}
close $log
puts "macro pins: [llength $resized] drivers sized up, [dict size $left] nets left for buffering"

# The larger drivers are legalized with every other cell locked, and the nets on their pins are routed
# again.
foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} { $inst setPlacementStatus [lindex [dict get $base_cells $name] 0] }
}
check_placement -verbose
set touched {}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "macro pins: [llength $touched] nets routed again after the resize"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
    -verbose 1

# BUFFERS AT THE PINS
# Where the wire itself makes the transition, a larger driver does not help. Each macro's pins still over
# the aim on a net get a buffer of their own beside the macro's edge at the first pin, which leaves the
# long wire to the buffer's input and a short one to the pins.
source $::env(FDB_TIMING_EXTRACT)
set over_resized [report_pins $reports/pins_resized.txt [pin_slews $pins] $aim]
puts "macro pins: [llength $over_resized] pins over the aim after the resize"
set groups [dict create]
foreach entry $over_resized {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $entry 1]]]
    dict lappend groups [list [[$iterm getNet] getName] [[$iterm getInst] getName]] $iterm
}
global_route -start_incremental
set buffers {}
set touched {}
set count 0
dict for {key iterms} $groups {
    lassign $key net_name macro_name
    set macro [[lindex $iterms 0] getInst]
    set box [$macro getBBox]
    lassign [[lindex $iterms 0] getAvgXY] ok x y
    # A point just outside the macro's nearest edge from the first pin.
    set step [expr {round($pin_buffer_offset * $dbu)}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $step}] }
        1 { set x [expr {[$box xMax] + $step}] }
        2 { set y [expr {[$box yMin] - $step}] }
        3 { set y [expr {[$box yMax] + $step}] }
    }
    lappend touched [[lindex $iterms 0] getNet]
    set buffer [insert_buffer -buffer_cell $pin_buffer_cell -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name pins_buffer_$count -net_name pins_net_$count]
    incr count
    set inst [sta::sta_to_db_inst $buffer]
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
    }
}
puts "macro pins: [llength $buffers] buffers at the pins"
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} { $inst setPlacementStatus [lindex [dict get $base_cells $name] 0] }
}
check_placement -verbose
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion_buffers.rpt
detailed_route -output_drc $reports/route_drc_buffers.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
    -verbose 1

# REPAIR OF WHAT IS LEFT
# Pins still over the aim, and their nets and drivers, go to the router's repair at pin_margin, with
# every other net and cell held and placed cells but the drivers locked. The scan input buffers are held
# as in every stage.
source $::env(FDB_TIMING_EXTRACT)
set over_buffered [report_pins $reports/pins_buffered.txt [pin_slews $pins] $aim]
puts "macro pins: [llength $over_buffered] pins over the aim after the buffers"
set targets [dict create]
set drivers [dict create]
foreach entry $over_buffered {
    set net [[sta::sta_to_db_pin [get_pins [lindex $entry 1]]] getNet]
    dict set targets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
}
set held {}
set scan_held {}
if {[dict size $targets]} {
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND} || [dict exists $targets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $drivers $name]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        $inst setPlacementStatus LOCKED
    }
    set scan_held [hold_scan_inputs]
    set margin_kept $routed_limit_margin
    set routed_limit_margin $pin_margin
    source $::env(FDB_ECO_REPAIR)
    set routed_limit_margin $margin_kept
}

release_scan_inputs $scan_held
foreach object $held { $object setDoNotTouch 0 }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} { $inst setPlacementStatus [lindex [dict get $base_cells $name] 0] }
}
check_placement -verbose

# ANTENNAS
# The routing stage's check and repair, with every placed cell locked so that only its diodes and
# buffers move.
set placed_status [dict create]
foreach inst [$block getInsts] {
    dict set placed_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set antenna_stage pins_antenna
source [file join [file dirname [info script]] .. flow antenna_repair.tcl]
foreach inst [$block getInsts] {
    if {[dict exists $placed_status [$inst getName]]} { $inst setPlacementStatus [dict get $placed_status [$inst getName]] }
}

# PINS AFTER THE REPAIR
# The repair leaves its own working parasitics behind, so the report extracts afresh.
source $::env(FDB_TIMING_EXTRACT)
set slews_after [pin_slews $pins]
set over_after [report_pins $reports/pins_after.txt $slews_after $limit]
puts "macro pins: [llength $over_after] over $limit ns after the repair, [llength [lmap entry $slews_after { if {[lindex $entry 0] <= $aim} continue; set entry }]] over the aim"
set out [open $reports/timing_after.txt w]
foreach {label side scene} {"all paths, setup" max slow "all paths, hold" min fast} {
    set path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $path]} { error "no timed path for \"$label\"" }
    puts $out [format "%-26s %8.3f ns" $label [get_property [lindex $path 0] slack]]
}
close $out
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set limits_out [open $reports/limits_after.txt w]
puts $limits_out $text
close $limits_out
set limit_misses [regexp -all {VIOLATED} $text]
puts "macro pins: $limit_misses slew or capacitance limits missed after the repair"

# CHANGES
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} { incr added }
}
puts "macro pins: $added cells added"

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

if {[llength $over_after]} {
    error "[llength $over_after] SRAM input pins still over $limit ns at the slow corner (see $reports/pins_after.txt)"
}
if {$limit_misses} {
    error "$limit_misses slew or capacitance limits missed after the repair (see $reports/limits_after.txt)"
}
