# SCAN INPUT BUFFERS
# Cells between each scan input and the first flop of its chain: the buffer that stitching put there,
# or the buffers, inverters and delay cells that repair left in its place. Loads that drive nothing,
# such as antenna diodes, are passed over.
proc scan_input_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach port [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$port getName]]} continue
        set net [$port getNet]
        set path {}
        while {$net ne "NULL"} {
            set next NULL
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} continue
                set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
                set inputs [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }]
                if {[llength $outputs] != 1 || [llength $inputs] != 1} continue
                if {[[lindex $outputs 0] getNet] eq "NULL"} continue
                lappend path $inst
                set next [[lindex $outputs 0] getNet]
            }
            set net $next
        }
        puts "[$port getName]: [llength $path] cells before the first flop"
        lappend cells {*}$path
    }
    return $cells
}

# Repair may remove or replace these cells, as the placement's repair once did at scan_in[1], so they
# are held while it runs and freed again after.
proc hold_scan_inputs {} {
    set held {}
    foreach inst [scan_input_cells] {
        if {[$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    return $held
}

proc release_scan_inputs {held} {
    foreach inst $held { $inst setDoNotTouch 0 }
}
