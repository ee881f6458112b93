# MACRO ROWS BY BANK COUNT
# Each row, from south to north: name, orientation, then bank and word of each macro from west to east.
# The last rows_beside_notch rows stand west of the notch and may reach up beside it; the others lie
# in the band below it. Port 0 carries pipe 1 and every write from the engine in M2, which widens into
# the space below the notch. Rows A and B are mirrored so that both face port 0 north, towards the
# engine, and the rows above M2 keep R0 and face it south.
set macro_rows(3) {
    {A MX {0 lo} {1 lo}}
    {B MX {0 hi} {1 hi}}
    {C R0 {2 lo} {2 hi}}
}
set rows_beside_notch(3) 1
set macro_rows(4) {
    {A MX {0 lo} {1 lo} {2 lo}}
    {B MX {0 hi} {1 hi} {2 hi}}
    {C R0 {3 lo} {3 hi}}
}
set rows_beside_notch(4) 1
set macro_rows(5) {
    {A MX {0 lo} {1 lo} {2 lo}}
    {B MX {0 hi} {1 hi} {2 hi}}
    {C R0 {3 lo} {3 hi}}
    {D R0 {4 lo} {4 hi}}
}
set rows_beside_notch(5) 2

# CHANNELS
# Channel names from south to north: below each row, then above the last.
set row_channels(3) {S M1 M2 N}
set row_channels(4) {S M1 M2 N}
set row_channels(5) {S M1 M2 M3 N}

# UPDATE ENGINE
# The channel that holds the engine, both pipes' S1 and the merges; every port-0 wire runs to it.
set engine_channel M2

# CELLS BY CHANNEL
# Logic that lives in one channel, by instance name; the banks' logic is shared out over the data
# edges of their macros.
set channel_cells {
    {u_core.u_engine.* M2}
    {u_core.g_pipe*.u_stage1.* M2}
    {u_core.g_pipe*.u_merge.* M2}
    {u_cfg.* M2}
}

# PORTS AT THE CHANNEL MOUTHS
# Both pipes' requests enter channel M2, where their S1 and merges sit with the engine, and pipe 0's
# results leave it at its east end below the notch. With pipe 0's ports on M1 its S0 and result
# registers sat below row B and 141 more nets crossed the row (runs place-17 and place-22). Pipe 1's
# results leave channel S, where its result register is held for the ECO.
set channel_ports {
    {p0_req_* west M2}
    {p1_req_* west M2}
    {p0_res_* east M2}
    {p1_res_* east S}
}
