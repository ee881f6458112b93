set clock_tree_built 1
source [file join [file dirname [info script]] .. flow load_corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_inputs.tcl]
read_sdc $::env(FDB_ECO_SDC)
set_routing_layers -signal $routing_layers -clock $routing_layers
set reports $::env(FDB_ECO_REPORTS)
file mkdir $reports

# BASE PARASITICS
# The base's sign-off extraction times every net that the ECO leaves alone.
read_spef -corner slow $::env(FDB_ECO_SPEF)/ss_100C_1v60.spef
read_spef -corner fast $::env(FDB_ECO_SPEF)/ff_n40C_1v95.spef

# PORT TIMING
# Setup of the port paths at the slow corner and hold at the fast one, at the ECO's budgets.
proc report_port_paths {file} {
    set requests [get_ports {p0_req_* p1_req_*}]
    set results [get_ports {p0_res_* p1_res_*}]
    set out [open $file w]
    foreach {label side scene ends} [list \
        "all paths, setup" max slow {} "all paths, hold" min fast {} \
        "request paths, setup" max slow [list -from $requests] "request paths, hold" min fast [list -from $requests] \
        "result paths, setup" max slow [list -to $results] "result paths, hold" min fast [list -to $results]] {
        set path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack {*}$ends]
        puts $out [format "%-22s %8.3f ns" $label [get_property [lindex $path 0] slack]]
    }
    close $out
    report_checks -from $requests -scenes slow -group_path_count 10 -format end >> $file
    report_checks -to $results -scenes slow -group_path_count 60 -format end >> $file
    report_checks -to [get_ports p1_res_*] -scenes slow -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -to [get_ports p1_res_*] -path_delay min -scenes fast -digits 3 >> $file
}
report_port_paths $reports/timing_before.txt

# FILLERS OUT
remove_fillers
global_route -start_incremental

# CELLS OF THE BASE
# Every instance keeps its base status, and all but the result paths' cells are locked while the
# placement is legalized, so that only those and the repair's new cells can move.
set base_status [dict create]
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
}

# PIPE 1 RESULT PINS
# The pins go on the south edge below the result register's region, west of the die's middle.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set region [$block findRegion pipe1_result]
if {$region eq "NULL"} { error "no region pipe1_result in the base" }
set region_box [lindex [$region getBoundaries] 0]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set from [expr {[$region_box xMin] / double($dbu)}]
set to [expr {min([$region_box xMax] / double($dbu), $middle_x - $pin_middle_clearance)}]

set pin_layer [[[ord::get_db] getTech] findLayer $result_pin_layer]
set pitch [expr {2 * [$pin_layer getPitch] / double($dbu)}]
set width [expr {[$pin_layer getWidth] / double($dbu)}]
set names [lsort -dictionary [lmap port [get_ports p1_res_*] { get_full_name $port }]]
if {[llength $names] != $result_pin_count} { error "[llength $names] pins match p1_res_*, not $result_pin_count" }
if {$pitch * [llength $names] > $to - $from} { error "no room for [llength $names] pins between $from and $to um" }
set position [expr {($from + $to) / 2.0 - $pitch * ([llength $names] - 1) / 2.0}]
foreach name $names {
    place_pin -pin_name $name -layer $result_pin_layer -location [list $position 0] -pin_size [list $width 2.0] \
        -force_to_die_boundary
    set position [expr {$position + $pitch}]
}

# RESULT PATHS
# Each result port is driven from its register through a short string of buffers and inverters that
# repair laid out for the east edge. The string is spread evenly along the line from the register to
# the new pin, so that its last cell, the port buffer, stands just inside the core at the pin.
set core [$block getCoreArea]
set moved {}
set touched_nets {}
foreach name $names {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    lappend touched_nets $net
    set path {}
    while 1 {
        set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $drivers] != 1} { error "net [$net getName] of $name has [llength $drivers] drivers" }
        set inst [[lindex $drivers 0] getInst]
        if {[[$inst getMaster] isSequential]} break
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] != 1} { error "[$inst getName] on the path of $name is no buffer or inverter" }
        set path [linsert $path 0 $inst]
        set net [[lindex $inputs 0] getNet]
        lappend touched_nets $net
    }
    if {![llength $path]} { error "$name is driven by its register without a port buffer" }

    set register_x [[$inst getBBox] xMin]
    set register_y [[$inst getBBox] yMin]
    set pin_x [[$bterm getBBox] xMin]
    set pin_y [$core yMin]
    set count [llength $path]
    set step 1
    foreach cell $path {
        set x [expr {round($register_x + ($pin_x - $register_x) * $step / double($count))}]
        set y [expr {round($register_y + ($pin_y - $register_y) * $step / double($count))}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend moved $cell
        incr step
    }
}
puts "result paths: [llength $moved] cells moved toward the south pins"

# FROZEN EXCEPTIONS
# Sign-off's frozen check must pass the moved pins and exactly these cells, whose names differ from
# one base build to the next, so the list is written here for the ECO's sign-off configuration.
set frozen [open $::env(FDB_ECO_FROZEN) w]
puts $frozen "# Written by eco/eco.tcl: pipe 1's result pins and the cells on their paths, which the ECO moved."
puts $frozen {[frozen]}
puts $frozen {except = [}
puts $frozen {    "p1_res_*",}
foreach cell $moved {
    puts $frozen "    \"[string map {\\ {}} [$cell getName]]\","
}
puts $frozen {]}
close $frozen

# LEGAL PLACEMENT
# The tie cells keep their padding, as in every legalization of the flow.
proc lock_base_cells {} {
    global block base_status moved
    foreach inst [$block getInsts] {
        if {[lsearch -exact $moved $inst] >= 0} continue
        if {![dict exists $base_status [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
    }
}
proc restore_base_status {} {
    global block base_status moved
    foreach inst [$block getInsts] {
        if {[lsearch -exact $moved $inst] >= 0} continue
        if {![dict exists $base_status [$inst getName]]} continue
        $inst setPlacementStatus [dict get $base_status [$inst getName]]
    }
}
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
lock_base_cells
detailed_placement
restore_base_status
check_placement -verbose

# ROUTING OF THE MOVED NETS
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
    -verbose 1

# REPAIR
# The build's repair on extracted parasitics aims at zero slack here, not at the base's margins, so
# that it touches only what the ECO broke. Base cells stay locked while it legalizes its changes, and
# the scan input buffers are held.
lock_base_cells
set scan_held [hold_scan_inputs]
source $::env(FDB_ECO_REPAIR)
release_scan_inputs $scan_held
restore_base_status

# The repair leaves its own working parasitics behind, so the report extracts afresh.
extract_parasitics -ext_model_file $extraction_rules
report_port_paths $reports/timing_after.txt

# FILL AND DECAP
filler_placement $fill_cells
global_connect
check_placement -verbose

# WIRING CHECKS
source $::env(FDB_FINAL_CHECKS)
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
write_verilog $::env(FDB_STAGE_OUT).v
write_verilog -include_pwr_gnd $::env(FDB_STAGE_OUT)_power.v
