# Layout pictures

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Choose the view
# Supply wiring hides the cells, so only the floorplan view shows it. A heat map is filled on its
# first drawing only, so a small drawing comes first.
set view $::env(PICTURE_VIEW)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
switch $view {
    supply {
        set options {}
    }
    cells {}
    instances {
        lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
    }
    density {
        lappend options -display_option [list "Heat Maps/Placement Density" true]
        gui::set_heatmap Placement ShowLegend 1
    }
    congestion {
        set_routing_layers -signal $signal_layers
        dict for {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion
        lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
            -display_option [list "Heat Maps/Routing Congestion" true]
        gui::set_heatmap Routing ShowLegend 1
    }
    default {
        error "unknown picture view $view"
    }
}
if {$view in {density congestion}} {
    save_image -width 200 {*}$options $::env(PICTURE_PNG)
}
save_image -width 1000 {*}$options $::env(PICTURE_PNG)
