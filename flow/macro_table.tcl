# MACRO ROWS BY BANK COUNT
# The macros stand rotated, 683.1 um high, in a row along the south edge and a row along the north edge
# west of the notch, with the one logic band between them. Each macro is given as bank, word and the
# side (east or west) that its port-0 edge faces. Where a bank's two words share a row their port-0
# edges face one gap, which then carries the bank's address once. The port-1 edges of neighbouring
# banks share the other gaps.
set macro_rows(3) {
    {south {0 lo east} {0 hi west} {1 hi east} {1 lo west}}
    {north {2 lo east} {2 hi west}}
}
set macro_rows(4) {
    {south {0 lo east} {0 hi west} {1 hi east} {1 lo west} {2 lo east}}
    {north {3 lo east} {3 hi west} {2 hi west}}
}
set macro_rows(5) {
    {south {0 lo east} {0 hi west} {1 hi east} {1 lo west} {2 lo east} {2 hi west}}
    {north {3 lo east} {3 hi west} {4 hi east} {4 lo west}}
}

# PORTS AT THE BAND'S MOUTHS
# Both pipes' requests enter the band at its west end and pipe 0's results leave it at its east end
# below the notch. Pipe 1's results leave channel S, where its result register is held for the ECO.
set band_ports {
    {p0_req_* west band}
    {p1_req_* west band}
    {p0_res_* east band}
    {p1_res_* east S}
}
