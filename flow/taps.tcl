set stage_input $::env(FDB_STAGE_IN)
source [file join [file dirname [info script]] load.tcl]

# WELL TAPS
# Rows beside the macros were cut to the keep-out, and pieces under 14 um were dropped, since their
# cells could not reach a tap within the kit's 15 um.
tapcell -tapcell_master $tap_cell -distance $tap_distance -row_min_width 14
global_connect

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
