source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(VIEWS_CHECK_DIR)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func 12.8 shift 40}
set failures {}
puts "views in $views"

# FILES
foreach name [concat fdb.gds fdb.v fdb_power.v fdb.lef [lmap corner $corners { string cat lib/fdb_$corner.lib }] \
              [lmap corner $corners { string cat spef/fdb_$corner.spef }]] {
    if {![file exists $views/$name] || [file size $views/$name] == 0} { lappend failures "FAIL $name missing or empty" }
}
if {[llength $failures]} {
    puts [join $failures \n]
    exit 1
}

# LEF PINS
read_lef $tech_lef
read_lef $views/fdb.lef
set master [[ord::get_db] findMaster fdb]
if {$master eq "NULL"} {
    puts "FAIL fdb.lef has no macro fdb"
    exit 1
}
set signal_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "met5"} { lappend failures "FAIL supply pin $name on [join $layers {, }], not met5 alone" }
        continue
    }
    lappend signal_pins $name
    foreach layer $layers { dict incr pin_layers $layer }
    if {![llength $layers]} {
        lappend failures "FAIL pin $name has no shape"
    } elseif {[llength [lmap layer $layers { if {$layer in {met2 met3}} continue; set layer }]]} {
        lappend failures "FAIL pin $name on [join $layers {, }], not met2 or met3"
    }
}
set signal_pins [lsort $signal_pins]
puts "LEF: [llength $signal_pins] signal pins, shapes by layer: $pin_layers"

# LEF OBSTRUCTIONS
# met1 to met4 must be blocked over most of the macro, and met5 must stay open to the top.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set macro_area [expr {double([$master getWidth]) * [$master getHeight]}]
set blocked {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    dict set blocked [[$box getTechLayer] getName] [expr {
        ([dict exists $blocked [[$box getTechLayer] getName]] ? [dict get $blocked [[$box getTechLayer] getName]] : 0.0)
        + double([$box getDX]) * [$box getDY]}]
}
foreach layer {met1 met2 met3 met4} {
    set share [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] / $macro_area : 0.0}]
    puts [format "LEF: %s obstructed over %.1f%% of the macro" $layer [expr {100 * $share}]]
    if {$share < 0.5} { lappend failures [format "FAIL %s obstructed over %.1f%% of the macro only" $layer [expr {100 * $share}]] }
}
if {[dict exists $blocked met5]} {
    lappend failures [format "FAIL met5 obstructed over %.1f um2" [expr {[dict get $blocked met5] / $dbu / $dbu}]]
}

# NETLIST PORTS
# The module's header lists its ports by name, and the declarations after it give the buses' ranges.
set file [open $views/fdb.v]
set text [read $file 100000]
close $file
set start [string first "module fdb (" $text]
set header_end [string first ");" $text $start]
set declarations_end [string first "\n\n" $text $header_end]
if {$start < 0 || $header_end < 0 || $declarations_end < 0} {
    lappend failures "FAIL fdb.v has no module fdb"
}
set header [string range $text $start $header_end]
set declarations [string range $text $header_end $declarations_end]
set netlist_ports {}
foreach port [lrange [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header] 2 end] {
    if {[regexp "(input|output|inout)\\s*\\\[(\\d+):(\\d+)\\\]\\s*$port\\s*;" $declarations -> direction high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend netlist_ports "$port\[$bit\]" }
    } else {
        lappend netlist_ports $port
    }
}
set netlist_ports [lsort $netlist_ports]
puts "netlist: [llength $netlist_ports] ports"
if {$netlist_ports ne $signal_pins} {
    lappend failures "FAIL netlist ports and LEF pins differ: [llength $netlist_ports] against [llength $signal_pins]"
}

# LIBERTY PINS
# The arcs below are read only where the three models have the LEF's pins.
set models_alike 1
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/lib/fdb_$corner.lib
    set cell [get_lib_cells -quiet fdb_$corner/fdb]
    if {![llength $cell]} {
        lappend failures "FAIL lib/fdb_$corner.lib has no cell fdb in library fdb_$corner"
        set models_alike 0
        continue
    }
    set names [lmap pin [get_lib_pins fdb_$corner/fdb/*] { get_name $pin }]
    set bits [lsort [lmap name $names { if {[lsearch -glob $signal_pins "$name\\\[*"] >= 0} continue; set name }]]
    if {$bits ne $signal_pins} {
        lappend failures "FAIL lib/fdb_$corner.lib pins and LEF pins differ: [llength $bits] against [llength $signal_pins]"
        set models_alike 0
    }
}
if {!$models_alike} {
    puts [join $failures \n]
    exit 1
}

# LIBERTY ARCS
# One instance of the block in an otherwise empty design, so that the timer lists its arcs.
set wrapper [file tempfile wrapper_path .v]
puts $wrapper "module fdb_views_check ();\n  fdb block ();\nendmodule"
close $wrapper
read_verilog $wrapper_path
link_design fdb_views_check
file delete $wrapper_path

set clocks {clk_core clk_mgmt}
set untimed {clk_core clk_mgmt scan_en test_mode}
set arcs_checked 0
foreach pin $signal_pins {
    if {$pin in $untimed} continue
    set found {}
    foreach clock $clocks {
        foreach edge [get_timing_edges -from block/$clock -to block/$pin] {
            lappend found [$edge role]
            if {[$edge role] ne "Reg Clk to Q"} continue
            foreach arc [$edge timing_arcs] {
                # Early and late delay at ss, tt and ff, in the order of the corners.
                lassign [$edge arc_delay_strings $arc 0 4] ss_early ss_late tt_early tt_late ff_early ff_late
                set transition "[$arc from_edge] [$arc to_edge]"
                if {!($ff_late < $tt_late && $tt_late < $ss_late)} {
                    lappend failures "FAIL $pin $transition from $clock: clock-to-output not faster at each faster corner, ss $ss_late, tt $tt_late, ff $ff_late ns"
                }
                incr arcs_checked
                if {$pin eq "p0_res_valid"} { puts "Liberty: p0_res_valid $transition from $clock, ss $ss_late, tt $tt_late, ff $ff_late ns" }
            }
        }
    }
    set direction [get_property [get_lib_pins fdb_ss_100C_1v60/fdb/$pin] direction]
    if {$direction eq "output"} {
        if {"Reg Clk to Q" ni $found} { lappend failures "FAIL output $pin has no clock-to-output arc: [join $found {, }]" }
    } elseif {[string match rst_* $pin]} {
        if {"setup" ni $found} { lappend failures "FAIL reset $pin has no recovery arc: [join $found {, }]" }
    } elseif {"setup" ni $found || "hold" ni $found} {
        lappend failures "FAIL input $pin lacks a setup or hold arc: [join $found {, }]"
    }
}
puts "Liberty: $arcs_checked clock-to-output arcs compared across corners"

# SDC
# Each mode's constraints at each corner, with the mode's clk_core period.
foreach {mode period} $modes {
    foreach corner $corners {
        set name sdc/fdb_${mode}_$corner.sdc
        if {![file exists $views/$name]} {
            lappend failures "FAIL $name missing"
            continue
        }
        set file [open $views/$name]
        set text [read $file]
        close $file
        if {![regexp {create_clock -name clk_core -period ([0-9.]+)} $text -> found] || abs($found - $period) > 0.001} {
            lappend failures "FAIL $name has no clk_core of $period ns"
        }
    }
}

# SPEF
foreach corner $corners {
    set file [open $views/spef/fdb_$corner.spef]
    set head [read $file 2000]
    close $file
    if {![regexp {\*DESIGN "fdb"} $head]} { lappend failures "FAIL spef/fdb_$corner.spef is not of design fdb" }
}

if {[llength $failures]} {
    puts [join $failures \n]
    exit 1
}
puts "PASS views: [llength $signal_pins] pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open"
