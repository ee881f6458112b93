# CHANNEL S
# Channel S runs below row A, from the core's west edge to its east edge.
set core [$block getCoreArea]
set row_a_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set row_a_bottom [expr {min($row_a_bottom, [[$inst getBBox] yMin])}] }
}
set channel_bottom [$core yMin]
set channel_top [expr {$row_a_bottom - round(3.0 * $dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

# PIPE 1 RESULT REGISTER
# The register stays near the middle of channel S, within reach of the east edge that its pins use now
# and of the west half of the south edge that the ECO moves them to.
set region [odb::dbRegion_create $block pipe1_result]
$region setRegionType INCLUSIVE
set half_width [expr {round($result_region_width * $dbu / 2)}]
odb::dbBox_create $region [expr {$middle_x - $half_width}] $channel_bottom [expr {$middle_x + $half_width}] $channel_top
set group [odb::dbGroup_create $region pipe1_result]
set result_cells 0
foreach inst [$block getInsts] {
    if {[string match "u_core.g_pipe?1?.u_result.*" [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr result_cells
    }
}
if {$result_cells == 0} { error "no cell of pipe 1's result register found" }
puts "pipe 1 result register: $result_cells cells held near x [expr {$middle_x / double($dbu)}] um in channel S"
