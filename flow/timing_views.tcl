source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast model takes the
# slow corner's clock-to-output delays and would hide hold misses at the top. The SRAM has only its
# typical view, which serves every corner.
set corner $::env(VIEWS_CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FDB_SRAM_LEF)
read_liberty $cell_lib_dir/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(FDB_SRAM_LIB)

# DESIGN AND PARASITICS
read_db $::env(VIEWS_DB)
read_spef [file join $::env(VIEWS_SPEF_DIR) $corner.spef]

# CONSTRAINTS
# The SDC picks its mode and the SRAM derate from the same variables that sign-off sets.
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) { read_sdc $sdc }

# VIEW
switch $::env(VIEWS_KIND) {
    liberty { write_timing_model -library_name fdb_$corner -cell_name fdb $::env(VIEWS_OUT) }
    sdc { write_sdc -digits 6 $::env(VIEWS_OUT) }
    default { error "unknown view $::env(VIEWS_KIND)" }
}
report_checks -path_delay min_max -format end -group_path_count 1
