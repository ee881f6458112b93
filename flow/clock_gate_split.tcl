# CLOCK GATE COPIES
# A gate whose registers spread over a large part of the die would need a subtree of its own across
# it. Each gate is copied once for each group of its registers that the cuts below give, no more than
# clock_gate_max_sinks within clock_gate_span, and each copy is put at the middle of its group, so
# that it stands next to the registers that it gates.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# GROUPS OF SINKS
# A sink is a list of x, y, weight and pin. A group is cut in two at the median of its weight across
# its longer side.
proc spread {group} {
    set xs [lmap sink $group { lindex $sink 0 }]
    set ys [lmap sink $group { lindex $sink 1 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_sinks {group} {
    lassign [spread $group] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / 2.0}]
    set sum 0
    set cut 0
    foreach sink $sorted {
        if {$cut > 0 && $sum + [lindex $sink 2] / 2.0 > $half} break
        incr sum [lindex $sink 2]
        incr cut
    }
    set cut [expr {min($cut, [llength $sorted] - 1)}]
    return [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
}

proc centre {group} {
    set sx 0.0
    set sy 0.0
    set sum 0
    foreach sink $group {
        lassign $sink x y weight
        set sx [expr {$sx + $x * $weight}]
        set sy [expr {$sy + $y * $weight}]
        incr sum $weight
    }
    return [list [expr {$sx / $sum}] [expr {$sy / $sum}]]
}

# Cuts a group until each part has at most count sinks within span um, the sum of its sides.
proc small_groups {group count span} {
    global dbu
    if {[llength $group] <= $count && [tcl::mathop::+ {*}[spread $group]] <= $span * $dbu} { return [list $group] }
    set parts {}
    foreach half [split_sinks $group] { lappend parts {*}[small_groups $half $count $span] }
    return $parts
}

set copies 0
set split_gates 0
foreach gate [$block getInsts] {
    if {![string match $clock_gate_cells [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $x $y 1 $iterm]
    }
    if {![llength $sinks]} continue
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_master]
    set groups [small_groups $sinks $clock_gate_max_sinks $clock_gate_span]
    if {[llength $groups] > 1} { incr split_gates }
    set inputs {}
    foreach pin {CLK GATE SCE} { lappend inputs $pin [[$gate findITerm $pin] getNet] }
    set index 0
    foreach group $groups {
        lassign [centre $group] cx cy
        if {$index == 0} {
            $gate setLocation [expr {round($cx)}] [expr {round($cy)}]
            incr index
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        # The scan_en tree is untouchable after stitching, so each input net is opened for the copy.
        foreach {pin net} $inputs {
            set untouchable [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$copy findITerm $pin] connect $net
            $net setDoNotTouch $untouchable
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 3]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
        $copy setPlacementStatus PLACED
        incr copies
        incr index
    }
}
puts "clock gates copied: $split_gates gates, $copies copies"
