# Spare cell islands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the nets that every spare flop takes
# The reset is the root of the tree that clears the stabilizer, found by walking back through the
# buffers that synthesis put on it, so that the clock and reset trees are built with the spares.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set reset_net "NULL"
foreach inst [$block getInsts] {
    if {[string match u_stabilizer/stab_s1_* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        set reset_net [[$inst findITerm RESET_B] getNet]
        break
    }
}
if {$reset_net eq "NULL"} {
    error "no register of the stabilizer's first stage has a reset"
}
set driver [net_driver $reset_net]
while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set reset_net [[$driver findITerm A] getNet]
    set driver [net_driver $reset_net]
}

# Check that the root comes from u_reset_sync, directly or through the test bypass
set from_sync 0
if {$driver ne "NULL"} {
    if {[string match u_reset_sync/* [$driver getName]]} { set from_sync 1 }
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [net_driver [$iterm getNet]]
        if {$source ne "NULL" && [string match u_reset_sync/* [$source getName]]} { set from_sync 1 }
    }
}
if {!$from_sync} {
    error "the stabilizer's reset [$reset_net getName] does not come from u_reset_sync"
}
puts "Placement: spare flops take clock [$clock_net getName], reset [$reset_net getName] from [$driver getName]"

# Collect the boxes that no spare may overlap
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free spans of a row inside a window, left to right
proc free_spans {row low high} {
    set box [$row getBBox]
    set low [expr {max($low, [$box xMin])}]
    set high [expr {min($high, [$box xMax])}]
    set taken {}
    foreach other $::blocked {
        lassign $other x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= $low || $x0 >= $high} continue
        lappend taken [list $x0 $x1]
    }
    set spans {}
    set start $low
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x0 > $start} { lappend spans [list $start $x0] }
        set start [expr {max($start, $x1)}]
    }
    if {$start < $high} { lappend spans [list $start $high] }
    return $spans
}

# Place a group of cells side by side on the free row span nearest the anchor
proc place_group {cells window anchor_x anchor_y} {
    lassign $window wx0 wy0 wx1 wy1
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $wy0 || [$box yMax] > $wy1} continue
        set site [[$row getSite] getWidth]
        foreach span [free_spans $row $wx0 $wx1] {
            lassign $span x0 x1
            set first [expr {[$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site}]
            set last [expr {[$box xMin] + (($x1 - $width - [$box xMin]) / $site) * $site}]
            if {$last < $first} continue
            set x [expr {[$box xMin] + (($anchor_x - $width / 2 - [$box xMin]) / $site) * $site}]
            set x [expr {min(max($x, $first), $last)}]
            set cost [expr {abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y) + abs($x + $width / 2 - $anchor_x)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
    }
    if {$best eq {}} {
        error "no free row span of [expr {$width / double($::dbu)}] um for a spare island at\
            ([expr {$anchor_x / $::dbu}], [expr {$anchor_y / $::dbu}])"
    }
    lassign $best cost row x
    set y [[$row getBBox] yMin]
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr x [[$inst getMaster] getWidth]
    }
    return [expr {abs($y + [[$row getBBox] dy] / 2 - $anchor_y)}]
}

# Make one island's cells, tie their inputs and place them near the anchor
proc make_island {name mix window anchor_x anchor_y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    set tied {}
    foreach {master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no cell $master_name in the library" }
        regsub {^sg13g2_} $master_name {} kind
        regsub {_[0-9]+$} $kind {} kind
        if {$kind eq "sdfrbp"} { set kind flop }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${name}_$kind$index"]
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect $::clock_net
                [$inst findITerm RESET_B] connect $::reset_net
                [$inst findITerm SCE] connect $::scan_enable_net
                lappend tied [$inst findITerm D]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend tied $iterm }
                }
            }
            lappend cells $inst
        }
    }

    # Tie the inputs in groups of at most spare_tie_loads
    set tie_master [$db findMaster $::spare_tie_cell]
    set ties {}
    for {set start 0} {$start < [llength $tied]} {incr start $::spare_tie_loads} {
        set index [llength $ties]
        set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie$index"]
        set net [odb::dbNet_create $block "spare_${name}_low$index"]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange $tied $start [expr {$start + $::spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    set cells [concat $ties $cells]

    # Keep the gates and ties out of every repair
    # The flops stay free, since the tree builder stops on a flop that is not to be touched.
    foreach inst $cells {
        if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    }

    # Split the island into rows of about equal width, widest cells first
    set groups [lrepeat $::spare_island_rows {}]
    set widths [lrepeat $::spare_island_rows 0]
    set sized [lmap inst $cells { list [[$inst getMaster] getWidth] $inst }]
    foreach entry [lsort -integer -decreasing -index 0 $sized] {
        lassign $entry width inst
        set narrowest 0
        for {set index 1} {$index < $::spare_island_rows} {incr index} {
            if {[lindex $widths $index] < [lindex $widths $narrowest]} { set narrowest $index }
        }
        lset groups $narrowest [concat [lindex $groups $narrowest] [list $inst]]
        lset widths $narrowest [expr {[lindex $widths $narrowest] + $width}]
    }
    set offset 0
    foreach group $groups {
        if {[llength $group]} {
            set offset [expr {max($offset, [place_group $group $window $anchor_x $anchor_y])}]
        }
    }
    return [list [llength $cells] $offset]
}

# Lay the grid islands
# The core is divided into whole grid cells no smaller than the pitch.
lassign $spare_pitch pitch_x pitch_y
set columns [expr {max(1, [$core dx] / ($pitch_x * $dbu))}]
set rows [expr {max(1, [$core dy] / ($pitch_y * $dbu))}]
set cell_x [expr {[$core dx] / $columns}]
set cell_y [expr {[$core dy] / $rows}]
set spare_count 0
set islands 0
set worst_offset 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $cell_x}]
        set y0 [expr {[$core yMin] + $row * $cell_y}]
        set window [list $x0 $y0 [expr {$x0 + $cell_x}] [expr {$y0 + $cell_y}]]
        lassign [make_island "r${row}c$column" $spare_island_cells $window \
            [expr {$x0 + $cell_x / 2}] [expr {$y0 + $cell_y / 2}]] count offset
        incr spare_count $count
        incr islands
        set worst_offset [expr {max($worst_offset, $offset)}]
    }
}
puts "Placement: $islands spare islands on a grid of $columns by $rows,\
    [format %.1f [expr {$cell_x / double($dbu)}]] by [format %.1f [expr {$cell_y / double($dbu)}]] um"

# Lay the flop islands beside the units that they serve
# Each anchor is the mean place of the unit's cells after the first global placement.
foreach {name patterns} $spare_flop_islands {
    set sum_x 0
    set sum_y 0
    set found 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                incr sum_x [$box xCenter]
                incr sum_y [$box yCenter]
                incr found
                break
            }
        }
    }
    if {$found == 0} {
        error "no cell matches [join $patterns], the units of spare island $name"
    }
    set anchor_x [expr {$sum_x / $found}]
    set anchor_y [expr {$sum_y / $found}]
    set window [list [expr {$anchor_x - $cell_x / 2}] [expr {$anchor_y - $cell_y / 2}] \
        [expr {$anchor_x + $cell_x / 2}] [expr {$anchor_y + $cell_y / 2}]]
    lassign [make_island $name $spare_flop_island_cells $window $anchor_x $anchor_y] count offset
    incr spare_count $count
    incr islands
    puts "Placement: spare island $name beside $found cells of [join $patterns], at\
        ([format %.1f [expr {$anchor_x / double($dbu)}]], [format %.1f [expr {$anchor_y / double($dbu)}]]) um"
}

# Report the spares
set area 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
}
puts "Placement: $spare_count spare cells in $islands islands, [format %.1f [expr {$area / $dbu / $dbu}]] um2"
