# CLOCK GATE COPIES
# A gate whose registers spread over a large part of the die would need a subtree of its own across
# it, and one that drives many registers a buffer level behind it. Each gate is copied once for each
# group of its registers, the groups found by location and no larger than a strong gate drives
# alone, and each copy is put at the middle of its group, so that the tree reaches every copy on its
# trunk and no buffer follows a gate.
proc sink_groups {points count} {
    set step [expr {max(1, [llength $points] / $count)}]
    set centers {}
    for {set i 0} {$i < $count} {incr i} { lappend centers [lindex $points [expr {$i * $step}]] }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e18
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centers $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set moved 0
        for {set i 0} {$i < $count} {incr i} {
            set group [lindex $members $i]
            if {![llength $group]} continue
            set sx 0.0
            set sy 0.0
            foreach member $group {
                lassign [lindex $points $member] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set center [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            if {$center ne [lindex $centers $i]} { set moved 1 }
            lset centers $i $center
        }
        if {!$moved} break
    }
    return [list $centers $members]
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set split_span_dbu [expr {round($clock_gate_span * $dbu)}]
set copies 0
set split_gates 0
foreach gate [$block getInsts] {
    if {![string match $clock_gate_cells [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    set points {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend sinks $iterm
        lappend points [list $x $y]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    if {![llength $xs]} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {max(int(ceil($span / double($split_span_dbu))), int(ceil([llength $sinks] / double($clock_gate_max_sinks))))}]
    set count [expr {min($count, max(1, [llength $sinks] / $clock_gate_min_sinks))}]
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_master]
    if {$count < 2} continue

    lassign [sink_groups $points $count] centers members
    incr split_gates
    set inputs {}
    foreach pin {CLK GATE SCE} { lappend inputs $pin [[$gate findITerm $pin] getNet] }
    for {set i 0} {$i < $count} {incr i} {
        set group [lindex $members $i]
        if {![llength $group]} continue
        lassign [lindex $centers $i] cx cy
        if {$i == 0} {
            $gate setLocation [expr {round($cx)}] [expr {round($cy)}]
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$i"]
        # The scan_en tree is untouchable after stitching, so each input net is opened for the copy.
        foreach {pin net} $inputs {
            set untouchable [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$copy findITerm $pin] connect $net
            $net setDoNotTouch $untouchable
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$i"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach member $group {
            set iterm [lindex $sinks $member]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "clock gates copied: $split_gates gates, $copies copies"
