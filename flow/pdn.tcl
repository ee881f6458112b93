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
define_pdn_grid -name sram -macro -cells $sram_name -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# NOTCH
# The grid is cut back at the notch, which belongs to the top.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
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
