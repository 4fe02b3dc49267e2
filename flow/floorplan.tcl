# Floorplan of xdn

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)

# Read the kit and the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach file [dict get $corner_libraries slow] {
    read_liberty $file
}
read_verilog $::env(SYNTH_NETLIST)
link_design xdn

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step {how round}} {
    return [expr {[tcl::mathfunc::$how [expr {$value / $step}]] * $step}]
}

# Count every flop at its scan twin's area, and the channel's share
# The scan swap comes after this step, so the core is sized for the netlist that reaches placement.
set cell_area 0.0
set scan_area 0.0
set channel_area 0.0
set curve_bits 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$inst getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set twin [dict get [dict merge [list [$master getName] ""] $scan_cells] [$master getName]]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$twin ne "" && !$excluded} {
        set twin_master [$db findMaster $twin]
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    }
    set scan_area [expr {$scan_area + $area}]
    foreach pattern $channel_units {
        if {[string match $pattern $name]} {
            set channel_area [expr {$channel_area + $area}]
            break
        }
    }
    if {$twin ne "" && [string match {u_gain_curve/curve_entry*} $name]} { incr curve_bits }
}

# Check that the netlist's curve has the entry count of the settings
if {$curve_bits != 12 * $curve_entries} {
    error "the netlist's curve holds $curve_bits bits, not $curve_entries entries of 12"
}

# Sort the macros by role
set coef_banks {}
set line_buffers {}
foreach name [lsort -dictionary [lmap inst $macros { $inst getName }]] {
    set inst [$block findInst $name]
    switch [[$inst getMaster] getName] \
        $coef_master { lappend coef_banks $inst } \
        $line_buffer_master { lappend line_buffers $inst } \
        default { error "unexpected macro $name" }
}
if {[llength $coef_banks] != 4 || [llength $line_buffers] != 2} {
    error "expected four coefficient banks and two line buffers"
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Floorplan: cells %.0f um2, %.0f um2 with scan flops, macros %.0f um2" $cell_area $scan_area $macro_area]

# Lay the core inside the frozen outline
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error [format "core %.2f x %.2f um is off the site grid" $core_width $core_height]
}
set core_x $core_margin_x
set core_y $core_margin_y
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" $die_width $die_height \
    $core_width $core_height [expr {100 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Lay tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# Find the orientation that turns a macro's signal pins up or down
proc facing {master side} {
    set pin_y {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}] }
            }
        }
    }
    set low [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] < [$master getHeight] / 2}]
    if {($side eq "down") == $low} { return R0 }
    return MX
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

# Find the density of the free core outside the macro halos
set free_area [expr {$core_width * $core_height}]
foreach inst $macros {
    set master [$inst getMaster]
    set free_area [expr {$free_area - ([microns [$master getWidth]] + 2 * $macro_halo) * ([microns [$master getHeight]] + 2 * $macro_halo)}]
}
set free_density [expr {$scan_area / $free_area}]

# Size the channel from its contents
# The channel gets no density limit of its own. The placer counts a partial blockage as lost area,
# so a limit there pushed the channel's logic into the spine, whose Metal2 then overflowed.
set coef [[lindex $coef_banks 0] getMaster]
set coef_width [microns [$coef getWidth]]
set coef_height [microns [$coef getHeight]]
set channel_height [snap [expr {$channel_area / ($core_width * $free_density) + 2 * $macro_halo}] $row_height ceil]
set band_height [snap [expr {($core_height - 2 * $coef_height - $channel_height) / 2}] $row_height floor]
set needed_width [expr {2 * $coef_width + $spine_width + 4 * $macro_halo}]
if {$core_width < $needed_width || $band_height < 0} {
    error [format "core %.1f x %.1f um cannot hold the banks, spine and channel" $core_width $core_height]
}
puts [format "Floorplan: channel %.2f um for %.0f um2 at %.1f%%, bands %.2f um" $channel_height $channel_area \
    [expr {100 * $free_density}] $band_height]

# Place the coefficient banks around the channel and the spine
set middle [expr {$core_x + $core_width / 2}]
set left_x [snap [expr {$middle - $spine_width / 2 - $coef_width}] $site_width floor]
set right_x [snap [expr {$middle + $spine_width / 2}] $site_width ceil]
set lower_y [expr {$core_y + $band_height}]
set upper_y [expr {$core_y + [snap [expr {$band_height + $coef_height + $channel_height}] $row_height ceil]}]
lassign $coef_banks bank0 bank1 bank2 bank3
place $bank0 $left_x $lower_y [facing $coef up]
place $bank1 $right_x $lower_y [facing $coef up]
place $bank2 $left_x $upper_y [facing $coef down]
place $bank3 $right_x $upper_y [facing $coef down]

# Place the line buffers on the outer edges beside the spine
# The forward engine sends its words up the spine and the inverse engine takes them down it.
foreach inst $line_buffers {
    set name [$inst getName]
    if {[string match *dwt_fwd* $name]} { set forward $inst }
    if {[string match *dwt_inv* $name]} { set inverse $inst }
}
set buffer [$forward getMaster]
set buffer_width [microns [$buffer getWidth]]
set buffer_height [microns [$buffer getHeight]]
place $forward [snap [expr {$left_x + $coef_width - $buffer_width}] $site_width floor] $core_y [facing $buffer up]
place $inverse $right_x [expr {$core_y + $core_height - $buffer_height}] [facing $buffer down]

# Keep cells off the macro halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the ports by side
# The input stream enters beside the bottom band, the output stream leaves beside the top band, and
# the south pins stay clear of the forward line buffer on the bottom edge.
set bottom_band_top [expr {$lower_y - $macro_halo}]
set top_band_bottom [expr {$upper_y + $coef_height + $macro_halo}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" $core_y $bottom_band_top]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $top_band_bottom [expr {$core_y + $core_height}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" [expr {$middle - $spine_width / 2}] [expr {$right_x + $coef_width}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Put every pin where another layout has it, where the configuration names that layout's pins
# A drop-in grade keeps the pins of xdn, which its chip has already routed to.
if {[info exists pin_placement]} {
    source [file join [file dirname [info script]] $pin_placement]
    puts "Floorplan: pins placed as in [file tail $pin_placement]"
}

# Save the floorplan
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
