source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CLOCK_CHECK_DB)
set clock clk_core
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# LIBRARIES, ONE SCENE A CORNER
# The SRAM has only its typical view, which serves every corner.
define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FDB_SRAM_LEF)
suppress_message STA 1140
foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::env(FDB_SRAM_LIB)
}

# DESIGN AND PARASITICS
# A routed database comes with a folder of extracted parasitics, one CORNER.spef a corner; a placed one
# is timed on estimates.
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set clock_tree_built 1
read_sdc $::env(FDB_SDC)
if {[info exists ::env(CLOCK_CHECK_SPEF)] && $::env(CLOCK_CHECK_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [file join $::env(CLOCK_CHECK_SPEF) $corner.spef]
    }
    set parasitics "extracted, $::env(CLOCK_CHECK_SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# SINKS
# Every clock pin of a register or macro on the clock. The macro view gives its clock pins no internal
# delay, so they are balanced against the register pins as they are.
set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
set macro_sinks 0
foreach pin $sinks {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} { incr macro_sinks }
}
if {[llength $sinks] == 0 || $macro_sinks == 0} {
    puts "FAIL $clock has [llength $sinks] sinks, $macro_sinks of them on macros"
    exit 1
}

# ARRIVALS
# The late arrival of the rising edge at each sink, derates included.
set failures {}
puts "$clock in $database, parasitics $parasitics"
puts [format "%-14s %6s %6s %9s %9s %8s  %s" corner sinks macros first_ns last_ns skew_ns "last sink"]
foreach corner $corners {
    set first {}
    set last {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival] || ![string is double -strict $arrival]} {
            puts "FAIL no rising arrival of $clock at $name in $corner"
            exit 1
        }
        if {$first eq "" || $arrival < [lindex $first 0]} { set first [list $arrival $name] }
        if {$last eq "" || $arrival > [lindex $last 0]} { set last [list $arrival $name] }
    }
    set latency [lindex $last 0]
    set skew [expr {$latency - [lindex $first 0]}]
    puts [format "%-14s %6d %6d %9.3f %9.3f %8.3f  %s" $corner [llength $sinks] $macro_sinks \
        [lindex $first 0] $latency $skew [lindex $last 1]]
    if {$latency > $clock_latency_limit} {
        lappend failures "FAIL $corner insertion delay [format %.3f $latency] ns over $clock_latency_limit ns at [lindex $last 1]"
    }
    if {$skew > $clock_skew_limit} {
        lappend failures "FAIL $corner skew [format %.3f $skew] ns over $clock_skew_limit ns, from [lindex $first 1] to [lindex $last 1]"
    }
}

# DELAY BY LEVEL
# Each cell of the clock network gets its level, counted in cells from the port, by tracing every sink
# back to the port. A level's delay runs from the rising edge of the clock at the output of the cell
# before to that at its own output, wire included.
proc late_arrival {pin corner} {
    global clock
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+|---):(\[-0-9.\]+|---) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)" $text -> rise_early rise fall_early fall]} {
        return ""
    }
    return [expr {$rise ne "---" ? $rise : $fall}]
}

set block [ord::get_db_block]
set port_net [[$block findBTerm $clock] getNet]
array unset level_of
foreach pin $sinks {
    set chain {}
    set parent ""
    set level 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne $port_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            puts "FAIL no path from $clock to [get_full_name $pin]"
            exit 1
        }
        if {[info exists level_of([$driver getName])]} {
            set parent [$driver getName]
            set level [lindex $level_of($parent) 0]
            break
        }
        set chain [linsert $chain 0 $driver]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { error "no clock input on [$driver getName]" }
        set net [$input getNet]
    }
    foreach cell $chain {
        incr level
        set level_of([$cell getName]) [list $level [[$cell getMaster] getName] $parent]
        set parent [$cell getName]
    }
}
set corner [lindex $corners 0]
array unset levels
foreach name [array names level_of] {
    lassign $level_of($name) level master parent
    set output [late_arrival [get_pins -of_objects [get_cells $name] -filter "direction == output"] $corner]
    set before [expr {$parent ne "" ? [late_arrival [get_pins -of_objects [get_cells $parent] -filter "direction == output"] $corner] : 0.0}]
    if {$output eq "" || $before eq ""} {
        puts "FAIL no arrival of $clock at $name in $corner"
        exit 1
    }
    lappend levels($level) [list [expr {$output - $before}] $output [string map {sky130_fd_sc_hd__ {}} $master]]
}
puts "\n$clock delay by level at $corner"
puts [format "%-5s %5s %9s %9s %9s %9s  %s" level cells min_ns max_ns first_ns last_ns cells]
foreach level [lsort -integer [array names levels]] {
    set delays [lmap entry $levels($level) { lindex $entry 0 }]
    set arrivals [lmap entry $levels($level) { lindex $entry 1 }]
    set masters [lsort -unique [lmap entry $levels($level) { lindex $entry 2 }]]
    puts [format "%-5d %5d %9.3f %9.3f %9.3f %9.3f  %s" $level [llength $delays] [tcl::mathfunc::min {*}$delays] \
        [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [join $masters " "]]
}
puts ""

# VERDICT
if {[llength $failures]} {
    puts [join $failures \n]
    exit 1
}
puts "PASS insertion delay within $clock_latency_limit ns and skew within $clock_skew_limit ns at every corner"
