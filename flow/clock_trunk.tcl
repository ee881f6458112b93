# CLOCK TREES
# The tree builder joins cells that lie far apart in twos to fours, which gave clk_core 12 to 16
# levels and 4.8 to 5.2 ns of insertion delay at ss. Both trees are built here instead, from the
# leaves up. Every register hangs on a buffer behind a clock gate copy, or on a leaf buffer for a
# group of the other sinks, and each macro clock pin on a leaf buffer of its own. The gates and leaves
# are then split by location until a cell drives few enough of them, and every path from the root
# passes the same number of cells.
proc place_clock_buffer {name master x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc cell_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        set signal [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
        if {$signal && [$iterm isOutputSignal] == ($direction eq "output")} { return $iterm }
    }
    error "[$inst getName] has no $direction"
}

# Moves the given input pins onto the output of a new cell at their centre, and returns its input.
proc drive_pins {name pins {master ""}} {
    global block clock_tree_buffer
    if {$master eq ""} { set master $clock_tree_buffer }
    lassign [centre $pins] x y
    set buffer [place_clock_buffer $name $master $x $y]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [cell_pin $buffer output] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return [cell_pin $buffer input]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location" }
    return [list $x $y]
}

proc centre {pins} {
    set sx 0.0
    set sy 0.0
    foreach iterm $pins {
        lassign [pin_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# Splits pins into count groups of nearly equal size by cuts across the longer side of their spread.
proc split_pins {pins count} {
    if {$count <= 1} { return [list $pins] }
    set xs [lmap iterm $pins { lindex [pin_xy $iterm] 0 }]
    set ys [lmap iterm $pins { lindex [pin_xy $iterm] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $pins { list [lindex [pin_xy $iterm] $axis] $iterm }]
    set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    return [concat [split_pins [lrange $sorted 0 $cut-1] $first] \
        [split_pins [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Builds the buffers above the given pins, each driving at most clock_tree_fanout of them, and returns
# the top one's input with the number of buffers on every path below it. A shallower branch gets a
# buffer of its own at its top, so that every path passes the same number of buffers.
proc build_level {name pins depth} {
    global clock_tree_fanout clock_halving_levels clock_tree_inverter
    if {[llength $pins] <= $clock_tree_fanout} { return [list [drive_pins $name $pins $clock_tree_inverter] 1] }
    set ways [expr {$depth < $clock_halving_levels ? 2 : 4}]
    set count [expr {min($ways, int(ceil([llength $pins] / double($clock_tree_fanout))))}]
    set branches {}
    set index 0
    foreach group [split_pins $pins $count] {
        lappend branches [build_level ${name}_$index $group [expr {$depth + 1}]]
        incr index
    }
    set deepest [tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 1 }]]
    set inputs {}
    set index 0
    foreach branch $branches {
        lassign $branch input depth
        for {} {$depth < $deepest} {incr depth} {
            set input [drive_pins ${name}_${index}_pad$depth [list $input] $clock_tree_inverter]
        }
        lappend inputs $input
        incr index
    }
    return [list [drive_pins $name $inputs $clock_tree_inverter] [expr {$deepest + 1}]]
}

# Builds the tree of one clock from its port.
proc build_clock_tree {clock} {
    global block clock_gate_cells clock_leaf_sinks clock_tree_buffer clock_tree_inverter
    set clock_net [$block findNet $clock]
    set clock_sinks [$clock_net getITerms]
    if {![llength $clock_sinks]} { error "$clock has no sinks" }

    # LEAF DRIVERS
    # A macro clock pin loads a leaf as much as several registers and lies far from them, so each
    # one gets a leaf buffer of its own.
    set gate_inputs {}
    set plain_sinks {}
    set leaf_inputs {}
    foreach iterm $clock_sinks {
        set inst [$iterm getInst]
        if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
            lappend gate_inputs $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            lappend leaf_inputs [drive_pins ${clock}_macro_[llength $leaf_inputs] [list $iterm]]
        } else {
            lappend plain_sinks $iterm
        }
    }

    # A gate copy's own output took 0.85 ns and gave 450 ps of clock slew at tt on its extracted wire
    # (run route-3), so a buffer behind each gate drives its registers.
    foreach input $gate_inputs {
        set gate [$input getInst]
        set gated [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
        [drive_pins [$gate getName]_clock_out $loads] connect $gated
    }
    if {[llength $plain_sinks]} {
        set leaf_count [expr {int(ceil([llength $plain_sinks] / double($clock_leaf_sinks)))}]
        set index 0
        foreach group [split_pins $plain_sinks $leaf_count] {
            lappend leaf_inputs [drive_pins ${clock}_leaf_$index $group]
            incr index
        }
    }

    # Each leaf buffer gets another in front of it, which matches the gate on the gated paths.
    set index 0
    set leaf_inputs [lmap input $leaf_inputs { drive_pins ${clock}_leaf_pad_[incr index] [list $input] }]
    set drivers [concat $gate_inputs $leaf_inputs]

    # TREE ABOVE THE LEAF DRIVERS
    # The levels above the leaf drivers are inverters, which are about 0.2 ns faster than buffers at
    # ss under these loads. The cell at the port is an inverter too where their count is odd, so that
    # every sink sees the rising edge. The first levels halve the die, so that no cell drives wires
    # across all of it. The root stands at the middle of the sinks, and a cell beside the port drives
    # the wire up to it, since the port's own driver took 1.6 ns over that wire.
    lassign [build_level ${clock}_root $drivers 0] top levels
    set port_box [[$block findBTerm $clock] getBBox]
    set port_master [expr {$levels % 2 ? $clock_tree_inverter : $clock_tree_buffer}]
    set port_cell [place_clock_buffer ${clock}_port $port_master \
        [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set spine [odb::dbNet_create $block ${clock}_spine]
    $spine setSigType CLOCK
    [cell_pin $port_cell output] connect $spine
    $top connect $spine
    [cell_pin $port_cell input] connect $clock_net
    puts "$clock tree: [llength $plain_sinks] plain sinks under [llength $leaf_inputs] leaf buffers,\
        [llength $gate_inputs] gate copies, $levels levels above them"
}

foreach clock {clk_core clk_mgmt} { build_clock_tree $clock }
