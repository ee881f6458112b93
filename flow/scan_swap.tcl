set stage_input $::env(FDB_STAGE_IN)

# Exceptions that name a flop would be dropped with it, so the constraints are left out here.
set skip_constraints 1
source [file join [file dirname [info script]] load.tcl]

# SCAN FLOPS
# Every flop becomes its scan twin with the test enable on scan_en. The scan data inputs are tied low
# until the chains are stitched by location after placement; scan_en is buffered by design repair.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $tie_cell]
set tie_net ""
set swapped 0
set ties 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $name -> kind size]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$twin eq "NULL"} { set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1] }
    if {$twin eq "NULL"} { error "$name has no scan twin" }

    # One tie cell serves 64 scan inputs.
    if {$swapped % 64 == 0} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
        set tie_net [odb::dbNet_create $block scan_tie_low_$ties]
        [$tie findITerm LO] connect $tie_net
        incr ties
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect $tie_net
    incr swapped
}
global_connect
puts "scan flops: $swapped, tie cells: $ties"
set report [open $::env(FDB_REPORTS)/scan.txt w]
puts $report "scan flops $swapped"
puts $report "scan tie cells $ties"
close $report

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
