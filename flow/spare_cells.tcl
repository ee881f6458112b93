# SPARE CELLS
# Groups of spare cells are spread along channel S for the ECO, each held to a short stretch of the
# channel by a region of its own. Their inputs are tied low by a tie cell of their group and their
# outputs are left open; they are never touched by repair.
set spare_count 0
set core [$block getCoreArea]
set pitch [expr {([$core xMax] - [$core xMin]) / $spare_groups}]
set y [expr {[$core yMin] + round(6.0 * $dbu)}]
set stretch [expr {round($spare_stretch * $dbu / 2)}]
for {set index 0} {$index < $spare_groups} {incr index} {
    set x [expr {[$core xMin] + $pitch / 2 + $index * $pitch}]
    set region [odb::dbRegion_create $block spare_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$x - $stretch}] $channel_bottom [expr {$x + $stretch}] $channel_top
    set group [odb::dbGroup_create $region spare_$index]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] spare_${index}_tie]
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm LO] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $group addInst $tie
    set slot 0
    foreach master_name $spare_cells {
        set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${index}_$slot]
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $spare setLocation [expr {$x + ($slot + 1) * round(4.0 * $dbu)}] $y
        $spare setPlacementStatus PLACED
        $spare setDoNotTouch 1
        $group addInst $spare
        incr slot
        incr spare_count
    }
    $low setDoNotTouch 1
}
global_connect
puts "spare cells: $spare_count in $spare_groups groups along channel S"
