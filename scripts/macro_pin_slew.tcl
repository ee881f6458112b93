# Macro pin check: the transition at every SRAM input pin but the clocks, at every corner, against the
# limit that the SDC gives those pins (sram_input_max_transition). The timer takes a max transition only
# on clocks, ports and the design, and the sign-off command holds listed macro pins to the design's
# limit, so this check judges the pins' own.
#
# MACRO_PIN_DB       routed or placed database (.odb) or DEF
# MACRO_PIN_SPEF     folder of extracted parasitics, CORNER.spef for each corner; without it the
#                    placement's estimates are used
# MACRO_PIN_FAULT    when 1, the net of one address pin carries 2 pF more, and the check must fail there
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(MACRO_PIN_DB)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set macros_expected 8
set pins_expected 57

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
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set clock_tree_built 1
read_sdc $::env(FDB_SDC)
if {![info exists sram_input_max_transition] || ![string is double -strict $sram_input_max_transition]
    || $sram_input_max_transition <= 0} {
    puts "FAIL $::env(FDB_SDC) gives no sram_input_max_transition"
    exit 1
}
set limit $sram_input_max_transition
if {[info exists ::env(MACRO_PIN_SPEF)] && $::env(MACRO_PIN_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [file join $::env(MACRO_PIN_SPEF) $corner.spef]
    }
    set parasitics "extracted, $::env(MACRO_PIN_SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# PINS
# Every input pin of every SRAM but its clocks.
set pins {}
set macros 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne $sram_name} { continue }
    incr macros
    set count 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match clk* [get_property $pin lib_pin_name]]} { continue }
        lappend pins $pin
        incr count
    }
    if {$count != $pins_expected} {
        puts "FAIL [get_full_name $cell] has $count input pins besides its clocks, not $pins_expected"
        exit 1
    }
}
if {$macros != $macros_expected} {
    puts "FAIL $macros SRAM macros found, not $macros_expected"
    exit 1
}

if {[info exists ::env(MACRO_PIN_FAULT)] && $::env(MACRO_PIN_FAULT) eq "1"} {
    set victim ""
    foreach pin $pins {
        if {[string match {*u_ram_lo.u_macro/addr0\[0\]} [get_full_name $pin]]} { set victim $pin; break }
    }
    if {$victim eq ""} {
        puts "FAIL no address pin addr0\[0\] of a u_ram_lo macro to load"
        exit 1
    }
    set net [get_nets -of_objects $victim]
    set_load 2.0 $net
    set victim [get_full_name $victim]
    puts "fault: the net of $victim, [get_full_name $net], carries 2 pF more"
}

# TRANSITIONS
# The greatest of the rising and falling transitions at each pin, derates and parasitics included.
puts "SRAM input pins in $database, parasitics $parasitics, limit $limit ns"
puts [format "%-14s %6s %8s %6s  %s" corner pins worst_ns over "worst pin"]
set failures {}
foreach corner $corners {
    set worst {}
    set over {}
    foreach pin $pins {
        set name [get_full_name $pin]
        with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
            puts "FAIL no transition at $name in $corner: [string trim $text]"
            exit 1
        }
        set slew [expr {max($rise_max, $fall_max)}]
        if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $name] }
        if {$slew > $limit} { lappend over [list $slew $name] }
    }
    puts [format "%-14s %6d %8.3f %6d  %s" $corner [llength $pins] {*}[lrange $worst 0 0] [llength $over] [lindex $worst 1]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        lappend failures [format "FAIL %s %s %.3f ns over %s ns" $corner [lindex $entry 1] [lindex $entry 0] $limit]
    }
    if {[llength $over] > 20} {
        lappend failures "FAIL $corner and [expr {[llength $over] - 20}] pins more"
    }
}

# VERDICT
if {[llength $failures]} {
    puts [join $failures \n]
    exit 1
}
puts "PASS every SRAM input pin within $limit ns at every corner"
