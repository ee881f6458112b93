set stage_input $::env(FDB_STAGE_IN)
source [file join [file dirname [info script]] load.tcl]
estimate_parasitics -placement
set report [open $::env(FDB_REPORTS)/shift_timing.txt w]
puts $report "mode $::env(SIGNOFF_MODE), corner $::env(SIGNOFF_CORNER), ideal clocks, placement parasitics"

# WORST SLACK BY CLOCK AND CHECK
proc worst_slack {clock delay targets} {
    if {[llength $targets]} {
        with_output_to_variable ends { report_checks -path_delay $delay -path_group $clock -to $targets -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 }
    } else {
        with_output_to_variable ends { report_checks -path_delay $delay -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 }
    }
    set worst 1e9
    set total 0.0
    set count 0
    foreach line [split $ends \n] {
        if {[regexp {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} { set total [expr {$total + $slack}] }
            incr count
        }
    }
    if {$count == 0} { error "no timed endpoint on $clock ($delay)" }
    return [format "%10.3f %10.3f %10d" $worst $total $count]
}

# ALL ENDPOINTS
puts $report "\nall endpoints"
puts $report [format "%-10s %-6s %10s %10s %10s" clock check wns_ns tns_ns endpoints]
foreach clock {clk_core clk_mgmt} {
    puts $report [format "%-10s %-6s %s" $clock setup [worst_slack $clock max {}]]
    puts $report [format "%-10s %-6s %s" $clock hold [worst_slack $clock min {}]]
}

# SCAN PATHS
# The chains end at the scan data pins and the scan outputs.
set chain_ends [concat [get_pins */SCD] [get_ports scan_out*]]
puts $report "\nscan data pins and scan outputs"
puts $report [format "%-10s %-6s %10s %10s %10s" clock check wns_ns tns_ns endpoints]
foreach clock {clk_core clk_mgmt} {
    puts $report [format "%-10s %-6s %s" $clock setup [worst_slack $clock max $chain_ends]]
    puts $report [format "%-10s %-6s %s" $clock hold [worst_slack $clock min $chain_ends]]
}
report_checks -path_delay min -to $chain_ends -group_path_count 3 -digits 3 > $::env(FDB_REPORTS)/shift_hold_paths.txt

# SCAN ENABLE TREE
# scan_en is a constant in both modes, so the timer gives its nets no slew. Its case analysis is taken
# off here to measure the tree as it will switch between shift and capture.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk_core [get_ports scan_en]
set level 0
set depth 0
set buffers 0
set widest 0
set enable_pins 0
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            incr loads
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_\d+$} $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } elseif {[[$pin getMTerm] getName] eq "SCE"} {
                incr enable_pins
                set depth [expr {max($depth, $level)}]
            } else {
                error "scan_en reaches [$inst getName]/[[$pin getMTerm] getName]"
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr level
}
set worst_slew 0.0
set latest 0.0
foreach pin [get_pins */SCE] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
puts $report "\nscan_en tree"
puts $report "scan enable pins $enable_pins"
puts $report "buffers and inverters $buffers"
puts $report "levels of buffering $depth"
puts $report "largest fanout $widest"
puts $report [format "worst slew at a scan enable pin %.3f ns" $worst_slew]
puts $report [format "latest arrival at a scan enable pin %.3f ns" $latest]
close $report
