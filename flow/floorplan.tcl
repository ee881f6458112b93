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
set report [open $::env(FDB_REPORTS)/floorplan.txt w]

# CELL AREA
# Every flop is counted at the size of the scan flop that replaces it after the floorplan, so that the
# starting utilization holds for the netlist as it is placed.
proc placed_area {master} {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} [$master getName] -> kind size]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$size]
        if {$twin eq "NULL"} { set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_1] }
        if {$twin eq "NULL"} { error "[$master getName] has no scan twin" }
        set master $twin
    }
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set cell_area 0.0
set bank_cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [placed_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^u_core\.g_bank\[\d+\]\.} [string map {\\ {}} [$inst getName]]]} {
        set bank_cell_area [expr {$bank_cell_area + $area}]
    }
}
set sram [[ord::get_db] findMaster $sram_name]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set macro_area [expr {$macro_width * $macro_height}]
set notch_share [expr {$notch_width_share * $notch_height_share}]
set outline_area [expr {$cell_area / $target_utilization + [llength $macros] * $macro_area}]
puts $report [format "cell area %.0f um2, %d macros, L-shaped core %.0f um2" $cell_area [llength $macros] $outline_area]
puts $report [format "banks' cells %.0f um2, other cells %.0f um2" $bank_cell_area [expr {$cell_area - $bank_cell_area}]]

# The macros stand rotated, so a row is as high as the macro is wide.
set rotated_width $macro_height
set rotated_height $macro_width

# SITE
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set row_min_width 14                  ;# um, rows below it get no tap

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
# Each signal pin of the macro's LEF is given the edge that it lies on in R0: port 0's data on the
# south edge and port 1's on the north edge.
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

# ROUTING CAPACITY
# Tracks per um along a gap (vertical layers) and along the band (horizontal layers), each layer
# counted at the share that cells, rails and straps leave to signals.
set routing_share {met1 0.25 met2 0.5 met3 0.75 met4 0.75}
set along_band 0.0
set along_gap 0.0
dict for {name share} $routing_share {
    set layer [$tech findLayer $name]
    set tracks [expr {$share * $dbu / double([$layer getPitch])}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set along_band [expr {$along_band + $tracks}]
    } else {
        set along_gap [expr {$along_gap + $tracks}]
    }
}
puts $report [format "signal tracks per um: %.2f along the band, %.2f along gaps" $along_band $along_gap]

# WIRES THROUGH EACH GAP
# Every net on a data edge runs out of the gap that the edge faces and into the band, where the banks'
# logic sits with the rest. Nets that two facing edges share (a bank's address) count once.
proc edge_nets {bank word port} {
    set edge [expr {$port == 0 ? "south" : "north"}]
    set nets {}
    foreach iterm [[find_macro $bank $word] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name [[$iterm getMTerm] getName]
        if {[dict exists $::pin_edge $name] && [dict get $::pin_edge $name] eq $edge} { lappend nets [$net getName] }
    }
    return $nets
}

# Each row's gaps from west to east, as the edges that face them.
set halo_x [expr {ceil(2 * $row_height / $site_width) * $site_width}]
set halo_y $row_height
set gap_wires {}
set gap_need {}
foreach row $rows {
    set slots [lrange $row 1 end]
    set facing [lrepeat [expr {[llength $slots] + 1}] {}]
    set index 0
    foreach slot $slots {
        lassign $slot bank word side
        set west_port [expr {$side eq "east" ? 1 : 0}]
        lset facing $index [concat [lindex $facing $index] [edge_nets $bank $word $west_port]]
        lset facing [expr {$index + 1}] [concat [lindex $facing [expr {$index + 1}]] [edge_nets $bank $word [expr {1 - $west_port}]]]
        incr index
    }
    set wires [lmap nets $facing { llength [lsort -unique $nets] }]
    lappend gap_wires $wires
    lappend gap_need [lmap count $wires { expr {max($count / $along_gap, $row_min_width) + 2 * $halo_x} }]
}

# OUTLINE
# The width is chosen so that the gaps of the tighter row and the band get the same share of what they
# ask for, the gaps for their wires and the band for every cell at the placement density. A wider
# core widens the gaps and lowers the band, since the area follows from the target utilization.
set south_channel [expr {ceil($south_channel_height / $row_height) * $row_height}]
set band_need [expr {$cell_area / $place_density}]
proc shares {width} {
    global outline_area notch_share notch_width_share notch_height_share rotated_width rotated_height
    global rows gap_need south_channel band_need halo_y
    set height [expr {$outline_area / ((1.0 - $notch_share) * $width)}]
    set gaps 1e9
    foreach row $rows needs $gap_need {
        set span [expr {[lindex $row 0] eq "south" ? $width : $width * (1.0 - $notch_width_share)}]
        set free [expr {$span - ([llength $row] - 1) * $rotated_width}]
        set gaps [expr {min($gaps, $free / [tcl::mathop::+ {*}$needs])}]
    }
    set band_bottom [expr {$south_channel + $rotated_height + $halo_y}]
    set west [expr {$height - $rotated_height - $halo_y - $band_bottom}]
    set east [expr {$height * (1.0 - $notch_height_share) - $band_bottom}]
    set band [expr {$width * ((1.0 - $notch_width_share) * $west + $notch_width_share * $east)}]
    return [list $height $gaps [expr {$band / $band_need}] $west $east]
}
set low [expr {([llength [lindex $rows 0]] - 1) * $rotated_width}]
set high [expr {$outline_area / (2 * $rotated_height)}]
for {set step 0} {$step < 60} {incr step} {
    set width [expr {($low + $high) / 2.0}]
    lassign [shares $width] height gaps band
    if {$gaps < $band} { set low $width } else { set high $width }
}
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($outline_area / ((1.0 - $notch_share) * $core_width) / $row_height) * $row_height}]
lassign [shares $core_width] - gaps band band_west band_east
puts $report [format "core %.2f x %.2f um: gaps %.0f%% and band %.0f%% of their estimate" $core_width $core_height [expr {100 * $gaps}] [expr {100 * $band}]]
puts $report [format "band about %.1f um high west of the notch and %.1f um below it, before the rows are placed" $band_west $band_east]
if {min($gaps, $band) < 0.5} {
    close $report
    error [format "the arrangement for %d banks leaves gaps %.0f%% and the band %.0f%% of their estimate at %.0f%% utilization" $num_banks [expr {100 * $gaps}] [expr {100 * $band}] [expr {100 * $target_utilization}]]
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
# Each macro takes the orientation of the R90 family that turns its port-0 edge to the side given in
# the table and its port-0 address pins towards the band.
proc macro_orientation {inst port0_side band_side} {
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation 0 0
        set box [$inst getBBox]
        set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set data_x 0.0
        set address_y 0.0
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![dict exists $::pin_edge $name]} continue
            set pin [$iterm getBBox]
            switch [dict get $::pin_edge $name] {
                south { set data_x [expr {$data_x + ([$pin xMin] + [$pin xMax]) / 2.0 - $middle_x}] }
                west { set address_y [expr {$address_y + ([$pin yMin] + [$pin yMax]) / 2.0 - $middle_y}] }
            }
        }
        set data_side [expr {$data_x > 0 ? "east" : "west"}]
        set address_side [expr {$address_y > 0 ? "north" : "south"}]
        if {$data_side eq $port0_side && $address_side eq $band_side} { return $orient }
    }
    error "no orientation turns port 0 of [$inst getName] $port0_side"
}

# Met4 ring sides of a macro in its orientation, as spans in y from its bottom edge, and the offset of
# its first data pin.
proc ring_spans {inst} {
    set bottom [[$inst getBBox] yMin]
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "met4" || [$rect dx] < [$rect dy]} continue
            lappend spans [list [expr {[$rect yMin] - $bottom}] [expr {[$rect yMax] - $bottom}]]
        }
    }
    return $spans
}
proc data_pin_offset {inst} {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[dict exists $::pin_edge $name] && [dict get $::pin_edge $name] eq "south"} {
            set box [$iterm getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2 - [[$inst getBBox] yMin]}]
        }
    }
    error "[$inst getName] has no data pin"
}

# Rotated, the rings run parallel to the met5 straps and never cross them, so the power grid lays a
# met5 strap over the ring sides along the row. A row therefore stands where those straps keep their
# spacing to the top's straps, with its data pins on met3 tracks. It starts at the lowest (south) or
# highest (north) place allowed and moves one track at a time towards the band.
set met3_grid [$block findTrackGrid [$tech findLayer met3]]
set met3_tracks [$met3_grid getGridY]
set met3_pitch [expr {[lindex $met3_tracks 1] - [lindex $met3_tracks 0]}]
set strap_clearance [expr {round(($met5_strap_width / 2 + [[$tech findLayer met5] getSpacing] / double($dbu)) * $dbu)}]
set strap_step [expr {round($met5_strap_pitch / 2 * $dbu)}]
set core_bottom [expr {round($margin * $dbu)}]
set core_top [expr {round(($margin + $core_height) * $dbu)}]
proc spans_clear {y spans} {
    global strap_clearance strap_step core_bottom core_top
    foreach span $spans {
        lassign $span low high
        for {set strap [expr {$core_bottom + $strap_step}]} {$strap < $core_top} {incr strap $strap_step} {
            if {$strap + $strap_clearance > $y + $low && $strap - $strap_clearance < $y + $high} { return 0 }
        }
    }
    return 1
}

# Each end of a macro has a ring side of both nets, so the straps over one end join it fully. A row
# fits where every macro's end towards the band is clear of the top's straps, since the core's met4
# straps cross the band fully but stop short of the core's edges.
proc row_fits {y slots direction} {
    global met3_tracks met3_pitch rotated_height dbu
    foreach inst $slots {
        set pin [expr {$y + [data_pin_offset $inst]}]
        if {($pin - [lindex $met3_tracks 0]) % $met3_pitch != 0} { return 0 }
        set band_end {}
        foreach span [ring_spans $inst] {
            set upper [expr {[lindex $span 0] >= $rotated_height * $dbu / 2}]
            if {$upper == ($direction > 0)} { lappend band_end $span }
        }
        if {![spans_clear $y $band_end]} { return 0 }
    }
    return 1
}
proc row_place {start direction slots} {
    global met3_pitch dbu
    set pin [expr {$start + [data_pin_offset [lindex $slots 0]]}]
    set y [expr {$start - ($pin - [lindex $::met3_tracks 0]) % $met3_pitch}]
    if {$direction > 0 && $y < $start} { incr y $met3_pitch }
    for {set step 0} {$step < 200} {incr step} {
        if {[row_fits $y $slots $direction]} { return [expr {$y / double($dbu)}] }
        incr y [expr {$direction * $met3_pitch}]
    }
    error "no place for a macro row near [expr {$start / double($dbu)}] um"
}

# Orientations first, at the origin, then the rows' heights and the macros along them. The south row
# stands on channel S and the north row against the core's north edge. The gaps of a row share its
# free width in proportion to what they ask for.
set row_macros {}
foreach row $rows {
    set band_side [expr {[lindex $row 0] eq "south" ? "north" : "south"}]
    set slots {}
    foreach slot [lrange $row 1 end] {
        lassign $slot bank word side
        set inst [find_macro $bank $word]
        $inst setOrient [macro_orientation $inst $side $band_side]
        lappend slots $inst
    }
    lappend row_macros $slots
}
set south_y [row_place [expr {round(($margin + $south_channel) * $dbu)}] 1 [lindex $row_macros 0]]
set north_y [row_place [expr {round(($margin + $core_height - $rotated_height) * $dbu)}] -1 [lindex $row_macros 1]]
foreach row $rows needs $gap_need slots $row_macros {
    set name [lindex $row 0]
    if {$name eq "south"} {
        set y $south_y
        set span $core_width
    } else {
        set y $north_y
        set span [expr {$notch_x - $margin_x}]
    }
    set free [expr {$span - [llength $slots] * $rotated_width}]
    set widths [lmap need $needs { expr {$free * $need / [tcl::mathop::+ {*}$needs]} }]

    # A north row wider than its gaps ask for gives the rest to the gap at the notch, where the band
    # west of the notch meets the taller band below it and the router found its tightest spot (run
    # place-26).
    if {$name eq "north" && $free > [tcl::mathop::+ {*}$needs]} {
        set widths [lreplace $needs end end [expr {[lindex $needs end] + $free - [tcl::mathop::+ {*}$needs]}]]
    }
    set x $margin_x
    foreach inst $slots width [lrange $widths 0 end-1] {
        set x [expr {round(($x + $width) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [$inst getOrient] -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $rotated_width}]
    }
    puts $report [format "row %s at y %.2f: %s" $name $y [join [lmap slot [lrange $row 1 end] { join [lrange $slot 0 1] " " }] ", "]]
    puts $report [format "  gaps %s um" [join [lmap width $widths { format %.1f $width }] " "]]
    puts $report [format "  asked %s um" [join [lmap need $needs { format %.1f $need }] " "]]
    puts $report [format "  wires %s" [join [lindex $gap_wires [lsearch -index 0 $rows $name]] " "]]
}
set band_bottom [expr {$south_y + $rotated_height}]
set band_top $north_y
if {$band_top - $band_bottom < 2 * $halo_y + $row_min_width} {
    close $report
    error [format "no band between the rows: %.2f to %.2f um" $band_bottom $band_top]
}
puts $report [format "band from y %.2f to %.2f um, below the notch to %.2f um" $band_bottom $band_top $notch_y]

# KEEP-OUTS
# Beside a macro the keep-out leaves room for its data pins to turn onto met3. Above and below, one row
# keeps the rails off the address pins.
puts $report [format "macro keep-out %.2f um beside, %.2f um above and below" $halo_x $halo_y]
foreach inst $macros {
    $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] 0
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# PINS
# Pins are spread two tracks apart around the middle of their channel or edge segment, or one track
# apart where two would reach past the segment.
proc spread_pins {ports layer side from to} {
    global die_width die_height
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    set pitch [expr {2 * [[[[ord::get_db] getTech] findLayer $layer] getPitch] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    if {$pitch * [llength $names] > $to - $from} { set pitch [expr {$pitch / 2}] }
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

# Mouths of the band and of channel S on the west and east edges.
set mouths [dict create \
    {west band} [list [expr {$band_bottom + $halo_y}] [expr {$band_top - $halo_y}]] \
    {east band} [list [expr {$band_bottom + $halo_y}] [expr {$notch_y - $halo_y}]] \
    {west S} [list $margin [expr {$south_y - $halo_y}]] \
    {east S} [list $margin [expr {$south_y - $halo_y}]]]
foreach entry $band_ports {
    lassign $entry pattern side mouth
    spread_pins [get_ports $pattern] met3 $side {*}[dict get $mouths [list $side $mouth]]
}

# Configuration streams where the band meets the notch, test and core clock on the south edge.
set half [expr {$die_width / 2.0}]
spread_pins [get_ports {cfg_rx_* clk_mgmt rst_mgmt_n}] met2 notch_south $notch_x [expr {$notch_x + 0.5 * ($die_width - $notch_x)}]
spread_pins [get_ports {cfg_tx_*}] met3 notch_west $notch_y [expr {$notch_y + 0.5 * ($die_height - $notch_y)}]
spread_pins [get_ports {clk_core rst_core_n}] met2 south [expr {$half + 10}] [expr {$half + 20}]
spread_pins [get_ports {scan_en test_mode scan_in* scan_out*}] met2 south [expr {$half + 0.5 * $half}] [expr {$half + 0.6 * $half}]

close $report
write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
