# MACRO ROWS BY BANK COUNT
# Each row, from south to north: name, orientation, then bank and word of each macro from west to east.
# The last row stands west of the notch; the others lie in the band below it.
set macro_rows(3) {
    {A R0 {0 lo} {1 lo}}
    {B MX {0 hi} {1 hi}}
    {C R0 {2 lo} {2 hi}}
}
set macro_rows(4) {
    {A R0 {0 lo} {1 lo} {2 lo}}
    {B MX {0 hi} {1 hi} {2 hi}}
    {C R0 {3 lo} {3 hi}}
}
set macro_rows(5) {
    {A R0 {0 lo} {1 lo} {2 lo} {3 lo}}
    {B MX {0 hi} {1 hi} {2 hi} {3 hi}}
    {C R0 {4 lo} {4 hi}}
}

# CHANNELS
# Channel names from south to north: below each row, then above the last.
set channel_names {S M1 M2 N}

# PORTS AT THE CHANNEL MOUTHS
# Each pipe's requests enter the channel where its S0 register sits, and results leave the east ends.
set channel_ports {
    {p0_req_* west M1}
    {p1_req_* west M2}
    {p0_res_* east M1}
    {p1_res_* east S}
}
