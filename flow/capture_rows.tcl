# Capture registers of the bank read data

# Put each bank read bit's capture register in the rows just outside the halo on the pin edge
# The read data arrive late in the cycle, so the capture register must sit under its pin. They are
# placed in pin order, each on the first row that has room at its pin, fixed before global placement,
# and the bank mux and the memory test's compare are placed around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set capture_count 0

proc capture_registers {net levels} {
    set registers {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
            lappend registers $cell
        } elseif {$levels > 1 && [string match {sg13g2_[ib][nu][vf]_*} [$master getName]]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend registers {*}[capture_registers [$output getNet] [expr {$levels - 1}]]
                }
            }
        }
    }
    return $registers
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $coef_master} continue
    set bank [$inst getName]
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]

    # Find the full rows on the pin side, nearest first
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {$pins_up && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
        if {!$pins_up && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        }
    }
    set rows [lrange [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }] 0 [expr {$capture_row_count - 1}]]
    if {[llength $rows] < $capture_row_count} {
        error "only [llength $rows] full rows beside the read pins of $bank"
    }

    # Collect the register that each read bit feeds
    # Synthesis may drive the capture register and the compare through a pair of inverters, so the
    # search follows inverters and buffers for three levels.
    set bits {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set registers [capture_registers [$iterm getNet] 3]
        if {[llength $registers] != 1} {
            error "read pin $bank/[[$iterm getMTerm] getName] feeds [llength $registers] registers, not one"
        }
        lappend bits [list [[$iterm getBBox] xCenter] [lindex $registers 0]]
    }

    # Place the registers in pin order, each on the nearest row with room at its pin
    set next_x [lrepeat [llength $rows] [[[lindex $rows 0] getBBox] xMin]]
    foreach bit [lsort -integer -index 0 $bits] {
        lassign $bit pin_x register
        set width [[$register getMaster] getWidth]
        set placed 0
        for {set index 0} {$index < [llength $rows] && !$placed} {incr index} {
            set row [lindex $rows $index]
            set row_x [[$row getBBox] xMin]
            set site_width [[$row getSite] getWidth]
            set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
            if {$x < [lindex $next_x $index]} continue
            $register setOrient [$row getOrient]
            $register setLocation $x [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            lset next_x $index [expr {$x + $width}]
            set placed 1
        }

        # Else take the row whose free space starts nearest the pin
        if {!$placed} {
            set best 0
            for {set index 1} {$index < [llength $rows]} {incr index} {
                if {[lindex $next_x $index] < [lindex $next_x $best]} { set best $index }
            }
            set row [lindex $rows $best]
            $register setOrient [$row getOrient]
            $register setLocation [lindex $next_x $best] [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            lset next_x $best [expr {[lindex $next_x $best] + $width}]
        }
        incr capture_count
    }
}
if {$capture_count != 4 * 64} {
    error "placed $capture_count capture registers, not 256"
}
puts "Placement: $capture_count capture registers of the bank read data put in the rows beside the pins"
