# Lane global route

# Layer capacity
# Metal2 is kept light because detailed routing spends most of its time
# there; the cells' pins fill it already.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Diodes at the input ports
# The top's wires join these nets at the lane pins, and the lane's abstract
# states no gate area there, so neither level's antenna check would see the
# whole net. A diode beside the first cell behind each input covers it.
source [file join [file dirname [file dirname [file normalize [info script]]]] diodes.tcl]
set block [ord::get_db_block]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
        continue
    }
    add_diode $block $net [[lindex $loads 0] getInst] port_diode_[$bterm getName]
    incr diodes
}
detailed_placement
global_connect
puts "port diodes: $diodes"
