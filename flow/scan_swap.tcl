set stage_input $::env(FDB_STAGE_IN)

# Exceptions that name a flop would be dropped with it, so the constraints are left out here.
set skip_constraints 1
source [file join [file dirname [info script]] load.tcl]

# SCAN FLOPS
# Every flop becomes its scan twin with the test enable on scan_en. Until the chains are stitched by
# location after placement, each scan data input takes its own flop's output, which needs no wire
# beyond the cell. scan_en gets its buffer tree when the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $name -> kind size]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$twin eq "NULL"} { set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1] }
    if {$twin eq "NULL"} { error "$name has no scan twin" }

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
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${instance_name}_scan_q]
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [$output getNet]
    incr swapped
}
global_connect
puts "scan flops: $swapped"
set report [open $::env(FDB_REPORTS)/scan.txt w]
puts $report "scan flops $swapped"
close $report

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
