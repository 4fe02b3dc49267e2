# Layout picture

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the supply wiring only where asked, since it hides the cells
set supply [expr {$::env(PICTURE_SUPPLY) ? "true" : "false"}]
save_image -width 1600 -display_option [list Nets/Power $supply] -display_option [list Nets/Ground $supply] \
    $::env(PICTURE_PNG)
