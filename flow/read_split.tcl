# Memory test loads on the bank read data

# Give each bank read bit's compare load a buffer of its own beside the read pin
# The read data of a bank is the tightest functional path, and the memory test's compare gate hung
# on the same net pulled its wire away from the bank mux. The buffer stands just outside the halo
# under the pin, fixed and kept, so the functional net sees one short stub and the compare logic is
# placed behind the buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster $read_split_cell]
set split_width [$split_master getWidth]
set split_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $coef_master} continue
    set bank [$inst getName]
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set pins_up [expr {[$inst getOrient] eq "MX"}]

    # Find the row just outside the halo on the pin side
    set target [expr {$pins_up ? [$box yMax] + $halo : [$box yMin] - $halo}]
    set row_found ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        if {$pins_up && [$row_box yMin] >= $target} {
            if {$row_found eq "" || [$row_box yMin] < [[$row_found getBBox] yMin]} { set row_found $row }
        }
        if {!$pins_up && [$row_box yMax] <= $target} {
            if {$row_found eq "" || [$row_box yMin] > [[$row_found getBBox] yMin]} { set row_found $row }
        }
    }
    if {$row_found eq ""} {
        error "no full row beside the read pins of $bank"
    }
    set row_y [[$row_found getBBox] yMin]
    set site_width [[$row_found getSite] getWidth]
    set row_x [[$row_found getBBox] xMin]

    # Collect the compare loads of each read bit in pin order
    set bits {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[string match */u_test_port/* [[$load getInst] getName]]} {
                lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {[llength $loads] == 0} continue
        lappend bits [list [[$iterm getBBox] xCenter] [[$iterm getMTerm] getName] $loads]
    }

    # Insert the buffers left to right, each on the next free site at or after its pin
    set next_x $row_x
    foreach bit [lsort -integer -index 0 $bits] {
        lassign $bit pin_x pin_name loads
        set x [expr {$row_x + (($pin_x - $row_x) / $site_width) * $site_width}]
        if {$x < $next_x} { set x $next_x }
        set buffer [insert_buffer -buffer_cell $read_split_cell -load_pins [get_pins $loads] \
            -buffer_name read_split -net_name read_split]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        $buffer_inst setOrient [$row_found getOrient]
        $buffer_inst setLocation $x $row_y
        $buffer_inst setPlacementStatus FIRM
        $buffer_inst setDoNotTouch 1
        set next_x [expr {$x + $split_width}]
        incr split_count
    }
}
puts "Placement: $split_count compare loads of the bank read data put behind buffers beside the pins"
