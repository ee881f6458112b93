set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clock_net [$block findNet clk_core]

# FREE SPACE
# Cells of the distribution may stand wherever a placement row lies, so a grid of the rows, which are
# cut around the macros and their keep-outs, tells where they can go.
set grid_step [expr {round($clock_grid_step * $dbu)}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $grid_step + 1}]
set lines [expr {[$die yMax] / $grid_step + 1}]
array unset free
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set j [expr {([$box yMin] + $grid_step - 1) / $grid_step}]} {$j * $grid_step <= [$box yMax]} {incr j} {
        for {set i [expr {([$box xMin] + $grid_step - 1) / $grid_step}]} {$i * $grid_step <= [$box xMax]} {incr i} {
            set free($i,$j) 1
        }
    }
}

# Nearest grid point that lies in a row, searched ring by ring.
proc free_point {x y} {
    global free grid_step columns lines
    set i0 [expr {round(double($x) / $grid_step)}]
    set j0 [expr {round(double($y) / $grid_step)}]
    for {set ring 0} {$ring < max($columns, $lines)} {incr ring} {
        set best {}
        set best_distance 1e18
        for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
            foreach j [list [expr {$j0 - $ring + abs($i - $i0)}] [expr {$j0 + $ring - abs($i - $i0)}]] {
                if {![info exists free($i,$j)]} continue
                set distance [expr {abs($i * $grid_step - $x) + abs($j * $grid_step - $y)}]
                if {$distance < $best_distance} {
                    set best [list [expr {$i * $grid_step}] [expr {$j * $grid_step}]]
                    set best_distance $distance
                }
            }
        }
        if {[llength $best]} { return $best }
    }
    error "no free place for a clock cell near $x $y"
}

# CELLS AND NETS
# Nets take names that differ from their cells', since an extracted net's inner nodes are written
# as NET:INDEX, which the timer would read as pins of a cell of that name.
proc add_cell {name master x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [free_point $x $y] px py
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc add_net {name driver loads} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [output_pin $driver] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# LEAF DRIVERS
# A gate copy drives its few registers itself. The registers without a gate are grouped like the gate
# copies, each group under a leaf buffer at its centre, and each macro clock pin gets a leaf buffer of
# its own. Every sink then lies exactly one cell below a tap.
array unset level_cells
proc add_leaf {name x y loads} {
    global clock_leaf_cell level_cells clock_net
    set leaf [add_cell ${name}_leaf_cell $clock_leaf_cell $x $y]
    add_net ${name}_leaf_net $leaf $loads
    [$leaf findITerm A] connect $clock_net
    lappend level_cells(leaf) $leaf
}

set plain_sinks {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend macro_pins $iterm
    } elseif {![string match $clock_gate_cells [$master getName]]} {
        lassign [$iterm getAvgXY] ok x y
        lappend plain_sinks [list $x $y 1 $iterm]
    }
}
set index 0
foreach group [small_groups $plain_sinks $clock_gate_max_sinks $clock_gate_span] {
    add_leaf clk_core_plain_$index {*}[centre $group] [lmap sink $group { lindex $sink 3 }]
    incr index
}
set index 0
foreach iterm $macro_pins {
    add_leaf clk_core_macro_$index {*}[lrange [$iterm getAvgXY] 1 2] [list $iterm]
    incr index
}

# SINKS OF THE DISTRIBUTION
# Each gate copy and leaf buffer counts as one load, so that every tap drives about as many.
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $x $y 1 $iterm]
}

# DISTRIBUTION
# Each node drives the four nodes of the next level, at the centres of the quarters of its sinks that
# two cuts give, and the last level two where the count of cuts is odd. The last level's nodes are the
# taps, which drive the gate copies and leaf buffers.
set cuts [expr {max(0, int(ceil(log(double([llength $sinks]) / $clock_tap_sinks) / log(2))))}]
set ways [lrepeat [expr {$cuts / 2}] 4]
if {$cuts % 2} { lappend ways 2 }
set levels [expr {[llength $ways] + 1}]
proc build_node {group level index {parent {}}} {
    global levels level_cells clock_distribution_cell ways clock_node_pull
    lassign [centre $group] x y
    if {[llength $parent] && $level < $levels} {
        lassign $parent px py
        set x [expr {$px + $clock_node_pull * ($x - $px)}]
        set y [expr {$py + $clock_node_pull * ($y - $py)}]
    }
    set cell [add_cell clk_core_level${level}_cell_$index $clock_distribution_cell $x $y]
    lappend level_cells($level) $cell
    if {$level == $levels} {
        add_net clk_core_level${level}_net_$index $cell [lmap sink $group { lindex $sink 3 }]
        return $cell
    }

    # A group too small to cut still gets a node on every level, so that every path has the same cells.
    set parts [expr {[llength $group] > 1 ? [split_sinks $group] : [list $group]}]
    if {[lindex $ways $level-1] == 4} {
        set parts [concat {*}[lmap half $parts { expr {[llength $half] > 1 ? [split_sinks $half] : [list $half]} }]]
    }
    set inputs {}
    set child 0
    foreach part $parts {
        set below [build_node $part [expr {$level + 1}] [expr {4 * $index + $child}] [$cell getLocation]]
        lappend inputs [$below findITerm A]
        incr child
    }
    add_net clk_core_level${level}_net_$index $cell $inputs
    return $cell
}
set root [build_node $sinks 1 0]

# NEAREST TAP
# Median cuts by count can leave a load with a group whose other loads lie far off (a gate copy 435 um
# from its tap, the latest register of run route-36). A gate copy or leaf buffer more than
# clock_tap_reach from its tap is therefore hung on the nearest tap, if that is at most half as far
# and its own tap keeps another load.
set tap_points [lmap tap $level_cells($levels) { $tap getLocation }]
set moved_loads 0
foreach tap $level_cells($levels) {
    set net [[output_pin $tap] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [llength [$net getITerms]] <= 2} continue
        lassign [$iterm getAvgXY] ok x y
        set nearest $tap
        set distance 1e18
        foreach other $level_cells($levels) point $tap_points {
            set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$d < $distance} {
                set distance $d
                set nearest $other
            }
        }
        lassign [$tap getLocation] tx ty
        set own [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$own <= $clock_tap_reach * $dbu || $distance > 0.5 * $own} continue
        $iterm disconnect
        $iterm connect [[output_pin $nearest] getNet]
        incr moved_loads
    }
}

# TRUNK
# The trunk runs from the port to the root, first along the port's edge and then straight to the
# root, with a cell at most clock_trunk_length apart. Where the path from the port to the taps would
# invert an odd number of times, the cell at the port is a buffer.
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [$root getLocation] root_x root_y
set trunk_length [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / double($dbu)}]
set trunk_cells [expr {max(1, int(ceil($trunk_length / $clock_trunk_length)))}]
set trunk_input [$root findITerm A]
set trunk_cells_placed {}
for {set k $trunk_cells} {$k >= 1} {incr k -1} {
    set share [expr {($k - 1) / double($trunk_cells)}]
    set x [expr {$port_x + ($root_x - $port_x) * min(1.0, 2 * $share)}]
    set y [expr {$port_y + ($root_y - $port_y) * max(0.0, 2 * $share - 1)}]
    set master $clock_distribution_cell
    if {$k == 1 && ($trunk_cells + $levels) % 2} { set master $clock_port_buffer }
    set cell [add_cell clk_core_trunk_cell_$k $master $x $y]
    if {$master eq $clock_distribution_cell} { lappend level_cells(trunk) $cell }
    lappend trunk_cells_placed $cell
    add_net clk_core_trunk_net_$k $cell [list $trunk_input]
    set trunk_input [$cell findITerm A]
}
$trunk_input connect $clock_net

# SIZES BY LOAD
# From the leaf buffers up, each cell gets the smallest cell whose load limit covers the capacitance
# of its pins and wire, so that every level switches with about the same slew and delay. A net's wire is
# its half perimeter, 5% longer for each pin beyond three.
proc net_length {net} {
    global dbu
    set points [lmap iterm [$net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
    lassign [spread [lmap point $points { concat $point 1 }]] width height
    return [expr {($width + $height) / double($dbu) * (1.0 + 0.05 * max(0, [llength $points] - 3))}]
}

# Pin and wire capacitance of a net at ss, as the timer has it.
proc net_capacitance {net} {
    with_output_to_variable text { report_net -scene slow -digits 4 [$net getName] }
    if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pins] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
        error "no load of [$net getName]"
    }
    return [expr {$pins + $wire}]
}

# The first sizing prices each wire at clock_wire_capacitance on its estimated length, the second at
# the capacitance of its global route, which also sets the load that the balance below may not exceed.
proc size_by_load {estimate report} {
    global level_cells size_order clock_leaf_sizes clock_distribution_sizes clock_wire_capacitance net_load
    foreach {level sizes} [concat leaf [list $clock_leaf_sizes] {*}[lmap level $size_order { list $level $clock_distribution_sizes }]] {
        if {![info exists level_cells($level)]} continue
        set lengths {}
        set loads {}
        set masters {}
        foreach cell $level_cells($level) {
            set net [[output_pin $cell] getNet]
            set length [net_length $net]
            if {$estimate eq "placement"} {
                with_output_to_variable text { report_net -digits 4 [$net getName] }
                if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pins]} { error "no pin load of [$net getName]" }
                set load [expr {$pins + $length * $clock_wire_capacitance}]
            } else {
                set load [net_capacitance $net]
            }
            set net_load($cell) $load
            set chosen ""
            foreach {master limit} $sizes {
                set chosen $master
                if {$load <= $limit} break
            }
            $cell swapMaster [[ord::get_db] findMaster $chosen]
            lappend lengths $length
            lappend loads $load
            lappend masters [string map {sky130_fd_sc_hd__ {}} $chosen]
        }
        puts $report [format "%-9s %-6s %5d %9.0f %9.0f %9.3f %9.3f  %s" $estimate $level [llength $loads] \
            [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::min {*}$loads] \
            [tcl::mathfunc::max {*}$loads] [lsort -unique $masters]]
    }
}

set size_order [lsort -integer -decreasing [array names level_cells -regexp {^[0-9]+$}]]
lappend size_order trunk
set report [open $::env(FDB_REPORTS)/clock_distribution.txt w]
puts $report [format "%-9s %-6s %5s %9s %9s %9s %9s  %s" estimate level cells wire_um wire_um load_pf load_pf cells]
size_by_load placement $report

# GLOBAL ROUTES OF THE TREE
# Routed on the signal layers, the long nets of the tree took met1 and met2 for four fifths of their
# length at 0.9 ohm/um (run signoff-7), where the estimate had priced met3. Every net of the tree but
# those into the registers is therefore held to clock_routing_layers, here and in the routing stage,
# and the tree is sized and balanced again on its global routes, with the routing stage's adjustments.
detailed_placement
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 50 -allow_congestion

# An ideal clock's nets carry no wire in the timer, so the clock is propagated before its loads are read.
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -global_routing

# SPLIT NODES
# No inverter is larger than clkinv_16, so a node whose load on its global route exceeds clock_split_load
# is split in two. The new cell takes the loads on one side of a median cut and stands towards their
# centre as build_node would put it. Levels are split from the taps up, so that each parent's load
# includes the new cells' pins and wires.
set split_cells 0
foreach level [lsort -integer -decreasing [array names level_cells -regexp {^[0-9]+$}]] {
    for {set round 0} {$round < $clock_split_rounds} {incr round} {
        global_route -start_incremental
        set added {}
        foreach cell $level_cells($level) {
            set net [[output_pin $cell] getNet]
            if {[net_capacitance $net] <= $clock_split_load} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $x $y 1 $iterm]
            }
            if {[llength $loads] < 2} continue
            set moved [lindex [split_sinks $loads] 1]
            lassign [$cell getLocation] x y
            lassign [centre $moved] cx cy
            set pull [expr {$level < $levels ? $clock_node_pull : 1.0}]
            set half [add_cell [$cell getName]_$round [[$cell getMaster] getName] \
                [expr {$x + $pull * ($cx - $x)}] [expr {$y + $pull * ($cy - $y)}]]
            add_net [$net getName]_$round $half [lmap sink $moved { lindex $sink 3 }]
            [$half findITerm A] connect [[$cell findITerm A] getNet]
            lappend added $half
        }
        lappend level_cells($level) {*}$added
        incr split_cells [llength $added]
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {![llength $added]} break
    }
}

global_route -start_incremental
size_by_load global $report
close $report
detailed_placement
global_route -end_incremental

# BALANCE
# Taps whose registers all switch more than clock_balance_margin before the latest register of the
# clock are made one size smaller, which slows their branch, round by round. A tap that this makes
# the latest goes back one size and keeps it.
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r (---|[-0-9.]+):(---|[-0-9.]+) f (---|[-0-9.]+):(---|[-0-9.]+)} $text -> rise_early rise fall_early fall]} {
        error "no arrival of clk_core at [get_full_name $pin]"
    }
    return [expr {$rise ne "---" ? $rise : $fall}]
}

# Clock pins of the registers and macros below a tap, behind its gate copies and leaf buffers.
proc sink_pins {tap} {
    set pins {}
    foreach iterm [[[output_pin $tap] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach sink [[[output_pin [$iterm getInst]] getNet] getITerms] {
            if {![$sink isOutputSignal]} { lappend pins [sta::db_to_sta_pin $sink] }
        }
    }
    return $pins
}

proc latest_sink {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { late_arrival $pin }]]
}

# A smaller tap moves its pins off its global route, so each round of changes is legalized and its
# nets routed again before the arrivals are read.
proc route_changes {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# The taps are balanced here on the tree's own global routes, and again by the clock stage on a global
# route of the repaired design.
proc balance_taps {} {
    global level_cells levels clock_balance_cell clock_distribution_sizes clock_balance_rounds clock_balance_margin
    global net_load clock_load_margin clock_max_load
    set taps $level_cells($levels)
    foreach tap $taps { $tap setDoNotTouch 0 }
    set tap_sinks [lmap tap $taps { sink_pins $tap }]
    set sizes [concat $clock_balance_cell [dict keys $clock_distribution_sizes]]
    estimate_parasitics -global_routing
    set arrivals [lmap pins $tap_sinks { latest_sink $pins }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set settled {}

    for {set round 0} {$round < $clock_balance_rounds} {incr round} {
        global_route -start_incremental
        set smaller {}
        foreach tap $taps arrival $arrivals {
            set size [lsearch -exact $sizes [[$tap getMaster] getName]]
            if {$arrival >= $latest - $clock_balance_margin || $size <= 0 || $tap in $settled} continue
            if {$net_load($tap) * $clock_load_margin > [dict get $clock_max_load [lindex $sizes $size-1]]} continue
            $tap swapMaster [[ord::get_db] findMaster [lindex $sizes $size-1]]
            lappend smaller $tap
        }
        route_changes
        if {![llength $smaller]} break
        set arrivals [lmap pins $tap_sinks { latest_sink $pins }]
        global_route -start_incremental
        set back 0
        foreach tap $taps arrival $arrivals {
            if {$tap ni $smaller || $arrival <= $latest} continue
            $tap swapMaster [[ord::get_db] findMaster [lindex $sizes [lsearch -exact $sizes [[$tap getMaster] getName]]+1]]
            lappend settled $tap
            incr back
        }
        route_changes
        if {$back} {
            set arrivals [lmap pins $tap_sinks { latest_sink $pins }]
        }
        puts [format "clk_core balance, round %d: latest register %.3f ns, earliest tap's %.3f ns, %d taps smaller, %d back" \
            $round $latest [tcl::mathfunc::min {*}$arrivals] [llength $smaller] $back]
    }

    set register_arrivals [lmap pin [concat {*}$tap_sinks] { late_arrival $pin }]
    puts [format "clk_core on global routes at ss: registers from %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
    foreach tap $taps { $tap setDoNotTouch 1 }
}
balance_taps

set distribution_cells [concat $trunk_cells_placed {*}[lmap level [array names level_cells] { set level_cells($level) }]]
foreach cell $distribution_cells {
    $cell setDoNotTouch 1
    [[output_pin $cell] getNet] setDoNotTouch 1
}
puts [format "clk_core distribution: %d sinks, %d leaf buffers, trunk %.0f um with %d cells, %d levels, %d taps, %d loads to a nearer tap, %d nodes split" \
    [llength $sinks] [llength $level_cells(leaf)] $trunk_length $trunk_cells $levels [llength $level_cells($levels)] $moved_loads $split_cells]
