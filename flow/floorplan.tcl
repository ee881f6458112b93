source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_table.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set num_banks $::env(FDB_NUM_BANKS)
if {[info exists ::env(FDB_UTILIZATION)] && $::env(FDB_UTILIZATION) ne ""} {
    set target_utilization $::env(FDB_UTILIZATION)
}
if {![info exists macro_rows($num_banks)]} {
    error "no macro arrangement for $num_banks banks"
}
set rows $macro_rows($num_banks)
set channel_names $row_channels($num_banks)
set notch_rows $rows_beside_notch($num_banks)
set report [open $::env(FDB_REPORTS)/floorplan.txt w]

# CELL AREA
# Every flop is counted at the size of the scan flop that replaces it after the floorplan, so that the
# starting utilization holds for the netlist as it is placed.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} [$master getName] -> kind size]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$size]
        if {$twin eq "NULL"} { set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_1] }
        if {$twin eq "NULL"} { error "[$master getName] has no scan twin" }
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sram [[ord::get_db] findMaster $sram_name]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set macro_area [expr {$macro_width * $macro_height}]
set notch_share [expr {$notch_width_share * $notch_height_share}]
set outline_area [expr {$cell_area / $target_utilization + [llength $macros] * $macro_area}]
puts $report [format "cell area %.0f um2, %d macros, L-shaped core %.0f um2" $cell_area [llength $macros] $outline_area]

# MACROS BY NAME
# Synthesis escapes the generate index, so names are compared without backslashes.
proc find_macro {bank word} {
    set wanted "u_core.g_bank\[$bank\].u_bank.u_ram_$word.u_macro"
    foreach inst $::macros {
        if {[string map {\\ {}} [$inst getName]] eq $wanted} { return $inst }
    }
    error "macro $wanted is not in the netlist"
}

# PIN EDGES OF THE MACRO
# Each signal pin of the macro's LEF is given the edge that it lies on in R0.
set pin_edge [dict create]
foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
        set edge south
    } elseif {[$box yMax] == [$sram getHeight]} {
        set edge north
    } elseif {[$box xMin] == 0} {
        set edge west
    } else {
        set edge east
    }
    dict set pin_edge [$mterm getName] $edge
}

# Connected signal pins of one macro on each edge in a given orientation, and those of them that are inputs.
proc macro_pins {inst orient} {
    set count [dict create south 0 north 0 west 0 east 0 south_in 0 north_in 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name [[$iterm getMTerm] getName]
        if {![dict exists $::pin_edge $name]} continue
        set edge [dict get $::pin_edge $name]
        if {$orient eq "MX" && $edge in {south north}} {
            set edge [expr {$edge eq "south" ? "north" : "south"}]
        }
        dict incr count $edge
        if {[$iterm isInputSignal] && $edge in {south north}} { dict incr count ${edge}_in }
    }
    return $count
}

# ROUTING CAPACITY
# Tracks per um across a channel (horizontal layers) and across a gap (vertical layers), each layer
# counted at the share that cells, rails and straps leave to signals.
set routing_share {met1 0.25 met2 0.5 met3 0.75 met4 0.75}
set across_channel 0.0
set across_gap 0.0
dict for {name share} $routing_share {
    set layer [$tech findLayer $name]
    set tracks [expr {$share * $dbu / double([$layer getPitch])}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set across_channel [expr {$across_channel + $tracks}]
    } else {
        set across_gap [expr {$across_gap + $tracks}]
    }
}
puts $report [format "signal tracks per um: %.2f along channels, %.2f along gaps" $across_channel $across_gap]

# WIRES IN EACH CHANNEL AND GAP
# A channel carries the pins of one macro on each side of it, on average over its rows, and the ports
# at its mouths. A gap carries the side pins of its two macros and half of the inputs on their data
# edges, whose drivers are fed from the channel of the other port.
set row_count [llength $rows]
set channel_wires [lrepeat [expr {$row_count + 1}] 0.0]
set gap_wires {}
set row_north {}
set row_index 0
foreach row $rows {
    set orient [lindex $row 1]
    set row_macros {}
    foreach slot [lrange $row 2 end] { lappend row_macros [find_macro {*}$slot] }
    set south 0.0
    set north 0.0
    set sides {}
    foreach inst $row_macros {
        set pins [macro_pins $inst $orient]
        set south [expr {$south + [dict get $pins south] / double([llength $row_macros])}]
        set north [expr {$north + [dict get $pins north] / double([llength $row_macros])}]
        lappend sides [list [dict get $pins west] [dict get $pins east] \
            [expr {([dict get $pins south_in] + [dict get $pins north_in]) / 2.0}]]
    }
    lappend row_north $north
    lset channel_wires $row_index [expr {[lindex $channel_wires $row_index] + $south}]
    lset channel_wires [expr {$row_index + 1}] [expr {[lindex $channel_wires [expr {$row_index + 1}]] + $north}]
    set wires {}
    for {set gap 0} {$gap <= [llength $sides]} {incr gap} {
        set total 0.0
        if {$gap > 0} {
            lassign [lindex $sides [expr {$gap - 1}]] west east crossing
            set total [expr {$total + $east + $crossing}]
        }
        if {$gap < [llength $sides]} {
            lassign [lindex $sides $gap] west east crossing
            set total [expr {$total + $west + $crossing}]
        }
        lappend wires $total
    }
    lappend gap_wires $wires
    incr row_index
}
foreach entry $channel_ports {
    lassign $entry pattern side channel
    set index [lsearch $channel_names $channel]
    set bits [llength [get_ports $pattern]]
    lset channel_wires $index [expr {[lindex $channel_wires $index] + $bits}]
}

# The last lower row meets the notch across a gap that carries one macro's pins on that side.
set lower_rows [expr {$row_count - $notch_rows}]
set notch_gap_wires [lindex $row_north [expr {$lower_rows - 1}]]
set channel_need [lmap wires $channel_wires { expr {$wires / $across_channel} }]

# CELLS IN EACH CHANNEL
# A channel must also hold its logic at the placement density. Each bank's logic is shared out over
# the four data edges of its macros; logic named in the table goes to its channel; the rest (hashes,
# grants, buffers) needs no channel of its own.
set channel_area [lrepeat [expr {$row_count + 1}] 0.0]
set bank_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_core\.g_bank\[(\d+)\]\.} $name -> bank]} {
        if {![dict exists $bank_area $bank]} { dict set bank_area $bank 0.0 }
        dict set bank_area $bank [expr {[dict get $bank_area $bank] + $area}]
        continue
    }
    foreach entry $channel_cells {
        lassign $entry pattern channel
        if {[string match $pattern $name]} {
            set index [lsearch $channel_names $channel]
            lset channel_area $index [expr {[lindex $channel_area $index] + $area}]
            break
        }
    }
}
set row_index 0
foreach row $rows {
    foreach slot [lrange $row 2 end] {
        set share [expr {[dict get $bank_area [lindex $slot 0]] / 4.0}]
        foreach index [list $row_index [expr {$row_index + 1}]] {
            lset channel_area $index [expr {[lindex $channel_area $index] + $share}]
        }
    }
    incr row_index
}
set widest 0
foreach row $rows { set widest [expr {max($widest, [llength $row] - 2)}] }
set channel_span [expr {$widest * $macro_width}]
set index 0
foreach area $channel_area {
    set span [expr {$index <= $row_count - $notch_rows ? $channel_span : $channel_span * (1.0 - $notch_width_share)}]
    set need [expr {$area / ($span * $place_density)}]
    if {$need > [lindex $channel_need $index]} { lset channel_need $index $need }
    incr index
}

# WIRES ACROSS EACH ROW
# A macro's data edge (south in R0, north in MX) faces one channel; its wires cross the gaps of every
# row between that channel and the engine's, and are shared out over those gaps.
set engine_index [lsearch $channel_names $engine_channel]
set crossing [lrepeat $row_count 0]
set row_index 0
foreach row $rows {
    set orient [lindex $row 1]
    set port0_edge [expr {$orient eq "MX" ? "north" : "south"}]
    set port0_channel [expr {$orient eq "MX" ? $row_index + 1 : $row_index}]
    foreach slot [lrange $row 2 end] {
        set wires [dict get [macro_pins [find_macro {*}$slot] $orient] $port0_edge]
        for {set crossed 0} {$crossed < $row_count} {incr crossed} {
            if {($crossed >= $port0_channel && $crossed < $engine_index) || ($crossed >= $engine_index && $crossed < $port0_channel)} {
                lset crossing $crossed [expr {[lindex $crossing $crossed] + $wires}]
            }
        }
    }
    incr row_index
}
# The crossing wires take the gaps between macros, not those at the core's edges, and the more so the
# nearer a gap lies to the engine in the west half of its channel: the n-th inner gap from the west gets
# a weight of 1/n cubed (run route-3: the first inner gap of row B carried most of the 856 nets that cross it).
set row_index 0
foreach wires $gap_wires {
    set count [llength $wires]
    set weights {}
    for {set gap 0} {$gap < $count} {incr gap} {
        if {$count <= 2} {
            lappend weights 1.0
        } elseif {$gap == 0 || $gap == $count - 1} {
            lappend weights 0.0
        } else {
            lappend weights [expr {1.0 / pow($gap, 3)}]
        }
    }
    set total [tcl::mathop::+ {*}$weights]
    set gap 0
    foreach one $wires weight $weights {
        lset gap_wires $row_index $gap [expr {$one + [lindex $crossing $row_index] * $weight / $total}]
        incr gap
    }
    incr row_index
}

set notch_gap_need [expr {$notch_gap_wires / $across_channel}]
set gap_need [lmap wires $gap_wires { lmap one $wires { expr {$one / $across_gap} } }]
set lower_need [expr {$notch_gap_need + [tcl::mathop::+ {*}[lrange $channel_need 0 [expr {$lower_rows - 1}]]]}]
set column_need [tcl::mathop::+ {*}$channel_need]

# OUTLINE
# The core's width is chosen so that the gaps between macros and the channels get the same share of
# the space that their wires ask for; the area follows from the target utilization. Vertically the band
# below the notch and the full height west of it both bound the share.
proc shares {width} {
    global outline_area notch_share notch_width_share notch_height_share macro_width macro_height
    global rows row_count lower_rows lower_need column_need gap_need
    set height [expr {$outline_area / ((1.0 - $notch_share) * $width)}]
    set lower [expr {($height * (1.0 - $notch_height_share) - $lower_rows * $macro_height) / $lower_need}]
    set column [expr {($height - $row_count * $macro_height) / $column_need}]
    set vertical [expr {min($lower, $column)}]
    set horizontal 1e9
    set index 0
    foreach row $rows gaps $gap_need {
        set span [expr {$index < $lower_rows ? $width : $width * (1.0 - $notch_width_share)}]
        set free [expr {$span - ([llength $row] - 2) * $macro_width}]
        set horizontal [expr {min($horizontal, $free / [tcl::mathop::+ {*}$gaps])}]
        incr index
    }
    return [list $height $vertical $horizontal]
}
set low [expr {$macro_width}]
set high [expr {10.0 * $macro_width}]
for {set step 0} {$step < 60} {incr step} {
    set width [expr {($low + $high) / 2.0}]
    lassign [shares $width] height vertical horizontal
    if {$horizontal < $vertical} { set low $width } else { set high $width }
}
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($outline_area / ((1.0 - $notch_share) * $core_width) / $row_height) * $row_height}]
lassign [shares $core_width] - vertical horizontal
set ratio [expr {min($vertical, $horizontal)}]
puts $report [format "core %.2f x %.2f um, space for wires %.0f%% of the estimate" $core_width $core_height [expr {100 * $ratio}]]
if {$ratio < 0.5} {
    close $report
    error [format "the arrangement for %d banks leaves channels %.0f%% of their wires at %.0f%% utilization" $num_banks [expr {100 * $ratio}] [expr {100 * $target_utilization}]]
}

# DIE, CORE AND ROWS
# One row of margin all round keeps the pins clear of the rails.
set margin $row_height
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/make_tracks.tcl

# NOTCH
set notch_x [expr {$margin_x + round($core_width * (1.0 - $notch_width_share) / $site_width) * $site_width}]
set notch_y [expr {$margin + round($core_height * (1.0 - $notch_height_share) / $row_height) * $row_height}]
puts $report [format "die %.2f x %.2f um, notch from x %.2f and y %.2f" $die_width $die_height $notch_x $notch_y]
set notch [list $notch_x $notch_y $die_width $die_height]
# The blockages start half a row above the notch's edge, so that the last row below keeps its rail
# and the rail keeps its spacing to them.
set blocked [lmap value [lreplace $notch 1 1 [expr {$notch_y + $row_height / 2}]] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$blocked

# The routing blockages stand 1 um east of the west edge, which the configuration pins and the last
# cells of each row touch, so that their metal keeps its spacing to them.
set routing_blocked [lreplace $blocked 0 0 [expr {[lindex $blocked 0] + round(1.0 * $dbu)}]]
foreach name {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$routing_blocked
}

# Rows are cut back to the notch's west edge, so that no tap or filler lands in it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($notch_y * $dbu)} continue
    set origin [$row getOrigin]
    set sites [expr {int(round(($notch_x * $dbu - [lindex $origin 0]) / double([[$row getSite] getWidth])))}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $sites [$site_master getWidth]
}

# MACRO PLACEMENT
# Channels and gaps get the space that their wires ask for, scaled alike. Every macro's top edge sits
# just above a multiple of the grid, where the router reaches its pins cleanly.
proc snap_top {y} {
    global macro_grid macro_grid_offset macro_height
    set top [expr {$y + $macro_height - $macro_grid_offset}]
    return [expr {floor($top / $macro_grid) * $macro_grid + $macro_grid_offset - $macro_height}]
}
set placed {}
set y $margin
set index 0
foreach row $rows gaps $gap_need {
    set orient [lindex $row 1]
    set slots [lrange $row 2 end]
    if {$index < $lower_rows} {
        set height [expr {$ratio * [lindex $channel_need $index]}]
        if {$index == 0} { set height [expr {max($height, $south_channel_height)}] }
        set y [expr {$y + $height}]
        set span $core_width
    } else {
        set free_height [expr {$margin + $core_height - $y - ($row_count - $index) * $macro_height}]
        set top_need [tcl::mathop::+ {*}[lrange $channel_need $index end]]
        set y [expr {$y + $free_height / $top_need * [lindex $channel_need $index]}]
        set span [expr {$notch_x - $margin_x}]
    }
    set y [snap_top $y]

    # A gap at the core's west or east edge that would hold rows under 14 um gets no tap, so the
    # macro is pushed flush with the edge and the other gaps share its space. The east end of a row
    # beside the notch keeps its gap, which the notch's routing blockage borders.
    set free [expr {$span - [llength $slots] * $macro_width}]
    set edges [list 0]
    if {$index < $lower_rows} { lappend edges [llength $slots] }
    for {set pass 0} {$pass < 2} {incr pass} {
        set scale [expr {$free / [tcl::mathop::+ {*}$gaps]}]
        foreach edge $edges {
            set gap [lindex $gaps $edge]
            if {$gap > 0 && $scale * $gap < 14} { lset gaps $edge 0.0 }
        }
    }
    set scale [expr {$free / [tcl::mathop::+ {*}$gaps]}]
    set x $margin_x
    foreach slot $slots gap [lrange $gaps 0 end-1] {
        set x [expr {$x + $scale * $gap}]
        set x [expr {round($x / $site_width) * $site_width}]
        set inst [find_macro {*}$slot]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed [list [lindex $row 0] $slot $x $y $orient]
        set x [expr {$x + $macro_width}]
    }
    puts $report [format "row %s %s at y %.2f, gaps %s um" [lindex $row 0] $orient $y \
        [join [lmap gap $gaps { format %.1f [expr {$scale * $gap}] }] " "]]
    set y [expr {$y + $macro_height}]
    if {$index == $lower_rows - 1 && $y > $notch_y - $ratio * $notch_gap_need} {
        close $report
        error [format "row %s reaches %.2f, within the notch gap below %.2f" [lindex $row 0] $y $notch_y]
    }
    incr index
}
set index 0
foreach name $channel_names need $channel_need {
    puts $report [format "channel %-3s %4.0f wires, %6.0f um2 of cells, %5.1f um asked" $name [lindex $channel_wires $index] [lindex $channel_area $index] $need]
    incr index
}
puts $report [format "notch gap %4.0f wires, %5.1f um asked" $notch_gap_wires $notch_gap_need]
foreach row $rows wires $crossing {
    puts $report [format "row %s gaps crossed by %d wires to the engine in %s" [lindex $row 0] $wires $engine_channel]
}

# KEEP-OUTS
# Side pins leave the macro on met3 and turn onto the vertical layers beside it, so the keep-out is the
# width of their escape; above and below, one row keeps the rails off the data pins.
set side_pins 0
foreach inst $macros {
    set pins [macro_pins $inst R0]
    set side_pins [expr {max($side_pins, [dict get $pins west], [dict get $pins east])}]
}
set halo_x [expr {ceil($side_pins / $across_gap / $site_width) * $site_width}]
set halo_y $row_height
puts $report [format "macro keep-out %.2f um beside, %.2f um above and below" $halo_x $halo_y]
foreach inst $macros {
    $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] 0
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# GAPS KEPT FOR ROUTING
# The gaps of a row that wires cross to reach the engine's channel carry them on met2 and met4. Soft
# blockages keep the placer's cells out of them, and repair may still put buffers there.
set gap_area 0.0
foreach row $rows wires $crossing {
    if {$wires == 0} continue
    set row_slots [lsearch -all -inline -index 0 $placed [lindex $row 0]]
    set row_y [lindex [lindex $row_slots 0] 3]
    set west $margin_x
    set row_east [expr {$row_y + $macro_height > $notch_y ? $notch_x : $margin_x + $core_width}]
    foreach slot [concat $row_slots [list [list - - $row_east]]] {
        set east [lindex $slot 2]
        if {$east - $west > 0.5} {
            set gap [odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($row_y * $dbu)}] \
                [expr {round($east * $dbu)}] [expr {round(($row_y + $macro_height) * $dbu)}]]
            $gap setSoft
            set gap_area [expr {$gap_area + ($east - $west) * $macro_height}]
        }
        set west [expr {$east + $macro_width}]
    }
}
puts $report [format "gaps kept free of cells: %.0f um2" $gap_area]

# PINS
# Pins are spread two tracks apart around the middle of their channel or edge segment, or one track
# apart where two would reach past the segment. Spread evenly, they fill the whole segment on the track
# grid.
proc spread_pins {ports layer side from to {even 0}} {
    global die_width die_height
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    set track [expr {[[[[ord::get_db] getTech] findLayer $layer] getPitch] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set pitch [expr {2 * $track}]
    if {$pitch * [llength $names] > $to - $from} { set pitch [expr {$pitch / 2}] }
    if {$even} { set pitch [expr {max($pitch, floor(($to - $from) / [llength $names] / $track) * $track)}] }
    set middle [expr {($from + $to) / 2.0}]
    set start [expr {$middle - $pitch * ([llength $names] - 1) / 2.0}]
    set position $start
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    foreach name $names {
        switch $side {
            west { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list 2.0 $width] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer $layer -location [list $die_width $position] -pin_size [list 2.0 $width] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size [list $width 2.0] -force_to_die_boundary }
            notch_south { place_pin -pin_name $name -layer $layer -location [list $position [expr {$::notch_y - 1.0}]] -pin_size [list $width 2.0] }
            notch_west { place_pin -pin_name $name -layer $layer -location [list [expr {$::notch_x - 1.0}] $position] -pin_size [list 2.0 $width] }
        }
        set position [expr {$position + $pitch}]
    }
}

# Channel bounds from the placed rows, for the pins at the channel mouths.
set bounds {}
set bottom $margin
foreach row $rows {
    set row_y [lindex [lsearch -inline -index 0 $placed [lindex $row 0]] 3]
    lappend bounds [list $bottom $row_y]
    set bottom [expr {$row_y + $macro_height}]
}
lappend bounds [list $bottom [expr {$margin + $core_height}]]
# The east edge ends at the notch, so a channel that runs on beside it gets its part below the notch,
# and its pins are spread over all of that part.
foreach entry $channel_ports {
    lassign $entry pattern side channel
    lassign [lindex $bounds [lsearch $channel_names $channel]] from to
    if {$side eq "east" && $to > $notch_y} {
        spread_pins [get_ports $pattern] met3 $side $from $notch_y 1
    } else {
        spread_pins [get_ports $pattern] met3 $side $from $to
    }
}

# Configuration streams where channel M2 meets the notch, test pins on the south edge.
set half [expr {$die_width / 2.0}]
spread_pins [get_ports {cfg_rx_* clk_mgmt rst_mgmt_n}] met2 notch_south $notch_x [expr {$notch_x + 0.5 * ($die_width - $notch_x)}]
spread_pins [get_ports {cfg_tx_*}] met3 notch_west $notch_y [expr {$notch_y + 0.5 * ($die_height - $notch_y)}]

# The registers' centre lies near the L's inner corner, so the core clock enters there and its trunk
# is about half as long as from the south edge.
spread_pins [get_ports {clk_core rst_core_n}] met3 notch_west [expr {$notch_y + $clock_pin_offset}] [expr {$notch_y + $clock_pin_offset + 10}]
spread_pins [get_ports {scan_en test_mode scan_in* scan_out*}] met2 south [expr {$half + 0.5 * $half}] [expr {$half + 0.6 * $half}]

close $report
write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
