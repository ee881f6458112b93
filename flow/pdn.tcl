set stage_input $::env(FDB_STAGE_IN)
source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
# The macros' vccd1 and vssd1 share the cells' supplies.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# CORE GRID
# met5 carries the top's straps pushed down over the block; they are its supply pins and the only way
# into the macros' rings, which the macros fence on met1 to met4.
define_pdn_grid -name core -pins met5
add_pdn_stripe -layer met1 -width $rail_width -followpins
add_pdn_stripe -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}]
add_pdn_connect -layers {met1 met4}
add_pdn_connect -layers {met4 met5}

# MACRO RINGS
# In R0 or mirrored, the met4 ring sides cross the met5 straps. Rotated macros are joined below.
set upright 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_name && [$inst getOrient] in {R0 R180 MX MY}} { incr upright }
}
if {$upright > 0} {
    define_pdn_grid -name sram -macro -cells $sram_name -orient {R0 R180 MX MY} -grid_over_boundary
    add_pdn_connect -grid sram -layers {met4 met5}
}

pdngen

# ROTATED MACRO RINGS
# A rotated macro's met4 ring sides run along its row, parallel to the met5 straps, so no strap crosses
# them. Each side that keeps the met5 spacing to the top's straps gets a met5 strap of its own along the
# whole row, with vias down to the ring and to every met4 strap of its net that it crosses. The
# floorplan places each row so that one end of every macro, with a side of each net, is clear.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set met5 [$tech findLayer met5]
set via [$tech findVia M4M5_PR]
set via_pitch [expr {round(10.0 * $dbu)}]
set via_reach [expr {[[$via getBBox] yMax]}]          ;# half the via's extent, beyond its centre
set met4_straps {}
set met5_straps {}
set met5_spacing [$met5 getSpacing]
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getName] eq "met4" && [$box getDY] > [$box getDX]} {
                lappend met4_straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
            if {[$layer getName] eq "met5"} {
                lappend met5_straps [list [$box yMin] [$box yMax]]
                set shape_type [$box getWireShapeType]
                set direction [$box getDirection]
            }
        }
    }
}
set ring_straps {}
set ring_vias 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set joined {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        set net_name [$net getName]
        set swire [lindex [$net getSWires] 0]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "met4" || [$rect dx] < [$rect dy]} continue
            set low [$rect yMin]
            set high [$rect yMax]
            set middle [expr {($low + $high) / 2}]
            set clear 1
            foreach strap $met5_straps {
                lassign $strap y0 y1
                if {$y1 + $met5_spacing > $low && $y0 - $met5_spacing < $high} { set clear 0 }
            }
            if {!$clear} continue
            lappend joined $net_name
            if {[list $net_name $low $high] ni $ring_straps} {
                lappend ring_straps [list $net_name $low $high]
                odb::dbSBox_create $swire $met5 [$core xMin] $low [$core xMax] $high $shape_type $direction
                foreach strap $met4_straps {
                    lassign $strap strap_net x0 x1 y0 y1
                    if {$strap_net ne $net_name || $y0 > $middle - $via_reach || $y1 < $middle + $via_reach} continue
                    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] $middle $shape_type
                    incr ring_vias
                }
            }
            for {set x [expr {[$rect xMin] + $via_pitch / 2}]} {$x < [$rect xMax]} {incr x $via_pitch} {
                odb::dbSBox_create $swire $via $x $middle $shape_type
                incr ring_vias
            }
        }
    }
    if {[llength [lsort -unique $joined]] < 2} { error "[$inst getName] has no ring side of each net clear of the met5 straps" }
}
puts "rotated macro rings: [llength $ring_straps] met5 straps, $ring_vias vias"

# NOTCH
# The grid is cut back at the notch, which belongs to the top.
set notch_box [lindex [lmap blockage [$block getBlockages] { $blockage getBBox }] 0]
set notch [list [$notch_box xMin] [$notch_box yMin] [$notch_box xMax] [$notch_box yMax]]
lassign $notch nx0 ny0 nx1 ny1
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$x1 <= $nx0 || $y1 <= $ny0 || $x0 >= $nx1 || $y0 >= $ny1} continue
            set inside [expr {$x0 >= $nx0 && $y0 >= $ny0}]
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                if {$inside} { odb::dbSBox_destroy $box }
                continue
            }
            set shape [$box getWireShapeType]
            set direction [$box getDirection]
            set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
            if {$inside} {
                odb::dbSBox_destroy $box
            } elseif {$horizontal && $y0 >= $ny0} {
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x0 $y0 $nx0 $y1 $shape $direction
            } elseif {!$horizontal && $x0 >= $nx0} {
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $ny0 $shape $direction
            }
        }
    }
}

# Supply pins on met5 straps above the notch are shortened with them.
foreach net_name {VPWR VGND} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
            set crossing 0
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$y0 >= $ny0 && $x1 > $nx0} { set crossing 1 }
            }
            if {!$crossing} continue
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$y0 >= $ny0} { set x1 [expr {min($x1, $nx0)}] }
                odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            }
            $bpin setPlacementStatus $status
        }
    }
}

# CHECKS
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
