# ECO picture

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Keep the wires of the nets that were routed again, and mark each new cell with a box on TopMetal2
# The image is drawn without the interactive window, which has no highlighting, so this scratch
# session takes every other signal wire out and hides the standard cells. Each mark is wider than the
# cell so that it shows on the whole die.
proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}
set block [ord::get_db_block]
set kept [dict create]
foreach name [read_names $::env(PICTURE_NETS)] {
    dict set kept $name 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kept [$net getName]]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set margin [expr {6 * [$block getDbUnitsPerMicron]}]
set marks [odb::dbNet_create $block eco_marks]
$marks setSpecial
set mark_wire [odb::dbSWire_create $marks ROUTED]
set mark_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach name [read_names $::env(PICTURE_CELLS)] {
    set box [[$block findInst $name] getBBox]
    odb::dbSBox_create $mark_wire $mark_layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] STRIPE
}
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)
