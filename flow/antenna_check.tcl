source [file join [file dirname [info script]] settings.tcl]

# Sign-off reads the platform's technology and cell LEFs, whose antenna tables differ from those of the
# kit's nominal LEF that the layout stages read.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(FDB_SRAM_LEF)
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
