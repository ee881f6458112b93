source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES AND DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FDB_SRAM_LEF)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS
# The abstract writer gives every pin with its shapes and antenna figures. Its obstructions cover each
# layer in use over the whole die, met5 and the notch included, so they are replaced below.
set abstract $::env(VIEWS_OUT)
write_abstract_lef -bloat_occupied_layers $abstract.raw
set file [open $abstract.raw]
set text [read $file]
close $file
set obstructions_at [string first "\n  OBS\n" $text]
set macro_end_at [string first "\nEND [$block getName]\n" $text]
if {$obstructions_at < 0 || $macro_end_at < $obstructions_at} {
    error "no obstruction section found in $abstract.raw"
}

# NOTCH
# The notch is the one routing blockage that the floorplan puts on met1 to met4. The block keeps it free
# of metal on every layer, so the top can route the management-port block there.
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} { lappend notch $box }
}
if {[llength $notch] != 1} { error "expected one routing blockage on met1, the notch, and found [llength $notch]" }
set notch [lindex $notch 0]
set die [$block getDieArea]

# The L is the die less the notch, as up to four rectangles around it.
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set nx0 [$notch xMin]
set ny0 [$notch yMin]
set nx1 [$notch xMax]
set ny1 [$notch yMax]
set outline {}
if {$ny0 > $y0} { lappend outline [list $x0 $y0 $x1 $ny0] }
if {$ny1 < $y1} { lappend outline [list $x0 $ny1 $x1 $y1] }
if {$nx0 > $x0} { lappend outline [list $x0 $ny0 $nx0 $ny1] }
if {$nx1 < $x1} { lappend outline [list $nx1 $ny0 $x1 $ny1] }

# PIN ACCESS ACROSS THE NOTCH MARGIN
# The blockage stands a little inside the notch's edges, and the margin between them stays obstructed,
# since the block's wires may run there. That would close in the pins on the notch's edges. Where a
# pin's layer is free of other metal from the pin to the open notch, with the layer's spacing either
# side, that column is left open. The spacing is that of wide metal, because the router takes an
# obstruction as wide as its rectangle.
set reach [[[lindex [$block getRows] 0] getSite] getHeight]
set wide [expr {max($x1 - $x0, $y1 - $y0)}]
set columns {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {li1 met1 met2 met3 met4}} continue
            set space [$layer findV55Spacing $wide 0]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1
            set column {}
            if {$py1 <= $ny0 && $ny0 - $py1 <= $reach && $px0 >= $nx0 && $px1 <= $nx1} {
                set column [list [expr {$px0 - $space}] $py1 [expr {$px1 + $space}] $ny0]
            } elseif {$px1 <= $nx0 && $nx0 - $px1 <= $reach && $py0 >= $ny0 && $py1 <= $ny1} {
                set column [list $px1 [expr {$py0 - $space}] $nx0 [expr {$py1 + $space}]]
            } elseif {$py0 >= $ny1 && $py0 - $ny1 <= $reach && $px0 >= $nx0 && $px1 <= $nx1} {
                set column [list [expr {$px0 - $space}] $ny1 [expr {$px1 + $space}] $py0]
            } elseif {$px0 >= $nx1 && $px0 - $nx1 <= $reach && $py0 >= $ny0 && $py1 <= $ny1} {
                set column [list $nx1 [expr {$py0 - $space}] $px0 [expr {$py1 + $space}]]
            }
            if {[llength $column]} { lappend columns [list [$layer getName] [$bterm getNet] $column [$bterm getName]] }
        }
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Every shape of another net on the column's layer closes it: wires, vias by their outline, supply
# straps and other pins.
set closed {}
proc close_columns {net layers box} {
    global columns closed
    foreach column $columns {
        lassign $column layer owner area name
        if {$net ne $owner && $layer in $layers && [overlaps $box $area]} { dict set closed $name 1 }
    }
}
proc via_layers {via} { list [[$via getTopLayer] getName] [[$via getBottomLayer] getName] }
set margin [list [expr {$nx0 - $reach - 1000}] [expr {$ny0 - $reach - 1000}] [expr {$nx1 + $reach + 1000}] [expr {$ny1 + $reach + 1000}]]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![overlaps $box $margin]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                close_columns $net [via_layers $via] $box
            } else {
                close_columns $net [[$shape getTechLayer] getName] $box
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {![overlaps $box $margin]} continue
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                close_columns $net [via_layers $via] $box
            } else {
                close_columns $net [[$sbox getTechLayer] getName] $box
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[$pin_box getTechLayer] eq "NULL"} continue
                close_columns $net [[$pin_box getTechLayer] getName] [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            }
        }
    }
}
# An instance reaching into a column closes it on every layer.
foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {[overlaps $box $margin]} { close_columns NULL {li1 met1 met2 met3 met4} $box }
}

# The open columns are cut from their layer's rectangles.
proc subtract {rectangles hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach rectangle $rectangles {
        if {![overlaps $rectangle $hole]} {
            lappend result $rectangle
            continue
        }
        lassign $rectangle rx0 ry0 rx1 ry1
        if {$hy0 > $ry0} { lappend result [list $rx0 $ry0 $rx1 $hy0] }
        if {$hy1 < $ry1} { lappend result [list $rx0 $hy1 $rx1 $ry1] }
        set low [expr {max($hy0, $ry0)}]
        set high [expr {min($hy1, $ry1)}]
        if {$hx0 > $rx0} { lappend result [list $rx0 $low $hx0 $high] }
        if {$hx1 < $rx1} { lappend result [list $hx1 $low $rx1 $high] }
    }
    return $result
}
set layer_rectangles {}
foreach layer {li1 met1 met2 met3 met4} { dict set layer_rectangles $layer $outline }
set opened 0
foreach column $columns {
    lassign $column layer owner area name
    if {[dict exists $closed $name]} {
        puts "pin $name: no open column across the notch margin on $layer"
        continue
    }
    dict set layer_rectangles $layer [subtract [dict get $layer_rectangles $layer] $area]
    incr opened
}

# OBSTRUCTIONS
# li1 to met4 are blocked over the L. met5 is left to the top, whose straps over the block are the
# block's supply pins.
set section "\n  OBS\n"
dict for {layer rectangles} $layer_rectangles {
    append section "    LAYER $layer ;\n"
    foreach rectangle $rectangles {
        append section "      RECT [join [lmap value $rectangle { format %.3f [expr {double($value) / $dbu}] }]] ;\n"
    }
}
append section "  END"
set file [open $abstract w]
puts -nonewline $file [string range $text 0 [expr {$obstructions_at - 1}]]
puts -nonewline $file $section
puts -nonewline $file [string range $text $macro_end_at end]
close $file
file delete $abstract.raw
puts "$abstract: [llength [$block getBTerms]] pins, obstructions on li1 to met4, $opened of [llength $columns] notch pins with an open column"
