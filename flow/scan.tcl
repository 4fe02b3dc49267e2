# Scan flop swap

source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)

read_db $out/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each functional flop for its scan twin
# A scan twin has more pins than the flop, so the database cannot swap the master in place: a new
# instance takes over the connections and the name. This runs before the power grid, as the stock
# scan commands fail on this kit once the grid is built. The synchronizer flops stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_cells $name]} continue
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {$excluded} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster [dict get $scan_cells $name]]
    set flop_name [$inst getName]
    set flop [odb::dbInst_create $block $twin "${flop_name}.swap"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$flop findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $flop rename $flop_name
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped, kept [join $kept {, }]"
if {[llength $kept] != [llength $scan_excluded]} {
    error "expected [llength $scan_excluded] flops outside the chains, found [llength $kept]"
}

# Save the swapped netlist
write_db $out/2_scan.odb
write_def $out/2_scan.def
