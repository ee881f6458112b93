set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# A clock pin is followed back through clock gates and plain buffers to its port. Any other cell on the
# way, an inverter above all, stops the stage: a flop on the falling edge would need its own chain.
proc clock_port {net} {
    while {1} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match *__sdlclkp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master [$driver getName]"
        }
    }
}

# SERPENTINE ORDER
# Flops are ordered along horizontal bands of ten rows, which run east to west on even bands and back
# on odd ones, starting at the south-east corner beside the scan pins. Bands of eight to twelve rows
# gave the shortest chains on this placement.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {10 * $row_height}]
set die [$block getDieArea]
set die_west [$die xMin]
set die_east [$die xMax]
set die_south [$die yMin]

set flops(clk_core) {}
set flops(clk_mgmt) {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(sdfbbn|sdfrtn|df|edf|sedf|dl)[a-z]*_\d+$} $master]} {
        error "$master [$inst getName] has no place in a rising-edge scan chain"
    }
    if {![regexp {__sdf[a-z]+_\d+$} $master]} continue
    # Spare flops wait for the ECO that uses them.
    if {[string match spare_* [$inst getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} { error "[$inst getName] is clocked from $clock" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {($y - $die_south) / $band_height}]
    set along [expr {$band % 2 ? $x - $die_west : $die_east - $x}]
    lappend flops($clock) [list [expr {$band * 100000000 + $along}] $x $y $inst]
}

# CHAINS
# clk_core's order is cut into seven pieces of equal length, and clk_mgmt's is one chain. Inside a
# chain the flops are then taken nearest first from the serpentine's first one, which is shorter than
# the serpentine itself where the flops sit in clusters.
proc nearest_first {members} {
    set path [list [lindex $members 0]]
    set remaining [lrange $members 1 end]
    lassign [lindex $members 0] key x y
    while {[llength $remaining]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach member $remaining {
            set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $remaining $best] key x y
        lappend path [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
    }
    return $path
}
# A step longer than 20 um is then offered every 2-opt exchange in its chain, which takes out most of
# the long jumps that the nearest-first order leaves behind. Both ends of the chain stay where they are.
proc shorten_long_steps {members limit} {
    set xs {}
    set ys {}
    foreach member $members {
        lappend xs [lindex $member 1]
        lappend ys [lindex $member 2]
    }
    set count [llength $members]
    for {set pass 0} {$pass < 4} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set step [expr {abs([lindex $xs $i] - [lindex $xs $i+1]) + abs([lindex $ys $i] - [lindex $ys $i+1])}]
            if {$step <= $limit} continue
            for {set j 0} {$j < $count - 1} {incr j} {
                if {abs($j - $i) < 2} continue
                set a [expr {min($i, $j)}]
                set b [expr {max($i, $j)}]
                set xa [lindex $xs $a]; set ya [lindex $ys $a]
                set xn [lindex $xs $a+1]; set yn [lindex $ys $a+1]
                set xb [lindex $xs $b]; set yb [lindex $ys $b]
                set xm [lindex $xs $b+1]; set ym [lindex $ys $b+1]
                set gain [expr {abs($xa - $xn) + abs($ya - $yn) + abs($xb - $xm) + abs($yb - $ym)
                                - abs($xa - $xb) - abs($ya - $yb) - abs($xn - $xm) - abs($yn - $ym)}]
                if {$gain <= 0} continue
                set first [expr {$a + 1}]
                set members [lreplace $members $first $b {*}[lreverse [lrange $members $first $b]]]
                set xs [lreplace $xs $first $b {*}[lreverse [lrange $xs $first $b]]]
                set ys [lreplace $ys $first $b {*}[lreverse [lrange $ys $first $b]]]
                set improved 1
                set step [expr {abs([lindex $xs $i] - [lindex $xs $i+1]) + abs([lindex $ys $i] - [lindex $ys $i+1])}]
                if {$step <= $limit} break
            }
        }
        if {!$improved} break
    }
    return $members
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set step_limit [expr {20 * $dbu}]
set chains {}
set ordered [lsort -integer -index 0 $flops(clk_core)]
set total [llength $ordered]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $total / 7}]
    set last [expr {($chain + 1) * $total / 7 - 1}]
    lappend chains [list $chain clk_core [shorten_long_steps [nearest_first [lrange $ordered $first $last]] $step_limit]]
}
lappend chains [list 7 clk_mgmt [shorten_long_steps [nearest_first [lsort -integer -index 0 $flops(clk_mgmt)]] $step_limit]]

# SYNCHRONIZER STAGES AT THE CHAIN ENDS
# A first stage may go metastable in capture, so it never takes its scan data from a scan input. No
# stage but a synchronizer's last may drive a scan output either, since each inner stage must feed its
# next stage alone. Where the order puts one at an end, the nearest other flop of the chain takes that end.
proc first_stage {member} {
    return [string match {*.first_stage$*} [[lindex $member 3] getName]]
}
set synchronizer_outputs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.q\$} [$inst getName] -> scope]} { dict set synchronizer_outputs $scope 1 }
}
proc inner_stage {member} {
    set name [[lindex $member 3] getName]
    if {[string match {*.first_stage$*} $name]} { return 1 }
    return [expr {[regexp {^(.*)\.second_stage\$} $name -> scope] && [dict exists $::synchronizer_outputs $scope]}]
}
set placed_chains {}
foreach entry $chains {
    lassign $entry chain clock members
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index > 0 && [inner_stage [lindex $members $index]]} {incr index -1} {}
    if {$index != $end} {
        set members [linsert [lreplace $members $index $index] end [lindex $members $index]]
    }
    for {set index 0} {$index < $end && [first_stage [lindex $members $index]]} {incr index} {}
    if {$index != 0} {
        set members [linsert [lreplace $members $index $index] 0 [lindex $members $index]]
    }
    if {[first_stage [lindex $members 0]] || [inner_stage [lindex $members end]]} {
        error "chain $chain has only synchronizer stages at its ends"
    }
    lappend placed_chains [list $chain $clock $members]
}

# STITCHING
# Each scan data input leaves its own flop's output for the output of the flop before it. The buffer
# that synthesis left on each scan output is moved beside the chain's last flop and driven from it, so
# that the long wire to the pin hangs on the buffer and not on a functional net.
set summary [open $::env(FDB_REPORTS)/scan_chains.txt w]
set order [open $::env(FDB_REPORTS)/scan_order.txt w]
puts $summary [format "%-6s %-9s %7s %9s %-12s %-12s %s %s" chain clock length wire_um scan_in scan_out first last]
puts $order [format "%-6s %8s %s" chain position flop]
foreach entry $placed_chains {
    lassign $entry chain clock members
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} { error "no scan port for chain $chain" }
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous
    }
    set pin_box [$input_port getBBox]
    set last_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set last_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The port buffers were placed before the chains existed, so each scan input gets its own here
    # (sign-off found scan_in[7] driving a flop directly in run route-3).
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_in_buffer_$chain"]
    [$port_buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$port_buffer findITerm X] connect $previous
    $port_buffer setLocation [expr {$last_x - [[$port_buffer getMaster] getWidth] / 2}] [expr {$last_y + $row_height}]
    $port_buffer setPlacementStatus PLACED
    set wire 0
    set position 0
    foreach member $members {
        lassign $member key x y inst
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $order [format "%-6d %8d %s" $chain $position [$inst getName]]
        incr position
    }

    set buffer ""
    foreach pin [[$output_port getNet] getITerms] {
        if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
    }
    if {$buffer eq "" || ![regexp {__buf_\d+$} [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    $buffer setLocation [expr {$last_x - [[$buffer getMaster] getWidth] / 2}] [expr {$last_y - $row_height / 2}]
    set pin_box [$output_port getBBox]
    set wire [expr {$wire + abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $last_x) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $last_y)}]

    puts $summary [format "%-6d %-9s %7d %9.0f %-12s %-12s %s %s" $chain $clock [llength $members] [expr {double($wire) / $dbu}] \
        "scan_in\[$chain\]" "scan_out\[$chain\]" [[lindex $members 0 3] getName] [[lindex $members end 3] getName]]
}
close $summary
close $order

# SCAN ENABLE TREE
# scan_en is a constant in both timed modes, so repair sees no slew on it and buffers it for load
# alone, which gave a chain of buffers 22 deep. A tree is built here instead: the enable pins are split
# by location into groups of at most 32, each behind a buffer at its centre, and the buffers in turn
# into groups of at most 12, until the port drives 12 or fewer. The tree's cells and nets are marked
# untouchable, since repair would otherwise take out buffers that carry no timed path; only the net of
# the port is left to repair.
proc split_by_location {members size} {
    if {[llength $members] <= $size} { return [list $members] }
    set xs [lsort -integer [lmap member $members {lindex $member 0}]]
    set ys [lsort -integer [lmap member $members {lindex $member 1}]]
    set across [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $across $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 $half-1] $size] [split_by_location [lrange $sorted $half end] $size]]
}
set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach pin [$enable_net getITerms] {
    if {[[$pin getMTerm] getName] ne "SCE"} { error "scan_en reaches [[$pin getInst] getName]" }
    set box [[$pin getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}
set tree {}
set level 0
set group_size 32
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
while {[llength $sinks] > 12} {
    set next {}
    set index 0
    foreach group [split_by_location $sinks $group_size] {
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
        set x 0
        set y 0
        foreach member $group {
            lassign $member member_x member_y pin
            $pin disconnect
            $pin connect $net
            incr x $member_x
            incr y $member_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - $row_height / 2}]
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    set sinks $next
    incr level
    set group_size 12
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
}
foreach member $sinks {
    set pin [lindex $member 2]
    if {[$pin getNet] eq "NULL"} { $pin connect $enable_net }
}
foreach object $tree { $object setDoNotTouch 1 }
puts "scan chains: [llength $flops(clk_core)] flops on clk_core in 7 chains, [llength $flops(clk_mgmt)] on clk_mgmt in 1"
puts "scan_en tree: $level levels, [llength $sinks] buffers on the port"
