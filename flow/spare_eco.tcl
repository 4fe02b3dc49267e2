# ECO connections on spare cells

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views.tcl
set out $::env(FLOW_DIR)

source [file dirname [info script]]/libraries.tcl
read_db $::env(ECO_START)
source $::env(ECO_EDITS)
set block [ord::get_db_block]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Give each used spare flop's output net its RTL name
# The net keeps the spare's scan connection, so the chain is unchanged.
set renamed 0
foreach cell $edit_cells {
    lassign $cell name output_pin output_net rename_from connections
    if {$rename_from eq ""} continue
    set net [$block findNet $rename_from]
    if {$net eq "NULL"} { error "spare $name has no output net $rename_from" }
    if {[$block findNet $output_net] ne "NULL"} { error "net $output_net already exists" }
    $net rename $output_net
    incr renamed
}

# Cut the used spares' inputs from their tie nets and connect them
set touched 0
foreach cell $edit_cells {
    lassign $cell name output_pin output_net rename_from connections
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no spare $name" }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net_name} $connections {
        reconnect $inst $pin [find_net $net_name]
        incr touched
    }
    if {$rename_from eq ""} {
        reconnect $inst $output_pin [find_net $output_net]
    }
    $inst setDoNotTouch $keep
}

# Rewire the base pins that the change reaches
foreach change $edit_rewire {
    lassign $change inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name" }
    reconnect $inst $pin [find_net $net_name]
    incr touched
}
puts "ECO: [llength $edit_cells] spares connected, $renamed output nets renamed, $touched input pins rewired"

# Check that every changed net exists and has one driver
foreach net_name $edit_changed_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "changed net $net_name is not in the layout" }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers != 1} { error "changed net $net_name has $drivers drivers" }
}

write_db $out/eco_patched.odb
write_def $out/eco_patched.def
write_verilog -remove_cells $fill_cells $out/eco_patched.v
set handle [open $out/eco_nets.txt w]
puts $handle [join $edit_changed_nets "\n"]
close $handle
