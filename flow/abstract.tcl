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

# OBSTRUCTIONS
# li1 to met4 are blocked over the L. met5 is left to the top, whose straps over the block are the
# block's supply pins.
set section "\n  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
    append section "    LAYER $layer ;\n"
    foreach rectangle $outline {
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
puts "$abstract: [llength [$block getBTerms]] pins, obstructions on li1 to met4 over [llength $outline] rectangles"
