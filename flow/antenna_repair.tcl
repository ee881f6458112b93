# The router's own check reads some met3 and met4 wires at about a third of the ratio that OpenROAD's
# check_antennas gives them (run route-3: 1,083 against 2,985 on one net), and sign-off runs the
# latter. The routed layout is checked by it as well, and every gate pin that it finds over a limit
# gets one more diode beside it, after which the net is routed again. A pin still over the limit is
# far over it (6,474 against 3,126 in run route-4), and gets a buffer beside it, whose larger gate
# takes the long wire.
set antenna_script [file join [file dirname [info script]] antenna_check.tcl]
proc open_antenna_faults {round} {
    global antenna_script antenna_stage
    set def_file $::env(FDB_REPORTS)/${antenna_stage}_round$round.def
    set report $::env(FDB_REPORTS)/${antenna_stage}_round$round.rpt
    write_def $def_file
    exec env ANTENNA_DEF=$def_file ANTENNA_REPORT=$report $::env(FDB_OPENROAD) -no_init -exit \
        $antenna_script > $::env(FDB_REPORTS)/${antenna_stage}_round$round.log 2>@1
    set faults {}
    set net ""
    set pin ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && [lsearch -exact $faults [list $net $pin]] < 0} {
            lappend faults [list $net $pin]
        }
    }
    close $file
    return $faults
}

proc find_by_name {kind name} {
    global block
    set found [$block find$kind $name]
    if {$found eq "NULL"} { set found [$block find$kind [string map {[ \\[ ] \\]} $name]] }
    if {$found eq "NULL"} { error "no [string tolower $kind] $name in the routed design" }
    return $found
}

# The new diodes join nets whose parasitics were extracted, and the timer's note on each is silenced;
# nothing is timed in this stage after them.
suppress_message STA 3192
set diode_master [[ord::get_db] findMaster $antenna_diode]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
for {set round 0} {$round <= 3} {incr round} {
    set faults [open_antenna_faults $round]
    puts "antenna round $round: [llength $faults] gate pins over a limit by OpenROAD's check"
    if {![llength $faults] || $round == 3} break
    global_route -start_incremental
    set nets {}
    set index 0
    foreach fault $faults {
        lassign $fault net_name pin_name
        set net [find_by_name Net $net_name]
        set inst [find_by_name Inst [string range $pin_name 0 [string last / $pin_name]-1]]
        set iterm [$inst findITerm [string range $pin_name [string last / $pin_name]+1 end]]
        if {$iterm eq "NULL"} { error "no pin $pin_name in the routed design" }
        lassign [$iterm getAvgXY] - x y
        if {$round == 0} {
            set diode [odb::dbInst_create $block $diode_master ${antenna_stage}_extra_$index]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
        } else {
            insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $pin_name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${antenna_stage}_buffer_$index -net_name ${antenna_stage}_net_$index
        }
        incr index
        if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    detailed_placement
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(FDB_REPORTS)/route_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
        -verbose 1
}
check_antennas -report_file $::env(FDB_REPORTS)/$antenna_stage.rpt
