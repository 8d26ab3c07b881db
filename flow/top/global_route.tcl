# Top global route

# Layer capacity
# Metal2 is kept light because detailed routing spends most of its time
# there; the cells' pins fill it already.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Diodes at the lane boundary
# An abstract need not state antenna areas, so the top's antenna check may
# see neither the gates behind a lane input nor the driver behind a lane
# output. Each lane input gets a diode beside its pin, and each gate that a
# lane output drives gets one beside it.
source [file join [file dirname [file dirname [file normalize [info script]]]] diodes.tcl]
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set diodes 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "mir_lane"} {
        continue
    }
    set lane_top [[$lane getBBox] yMax]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            set diode [add_diode $block $net $lane lane_diode_[$lane getName]_$pin]
            $diode setLocation [[$iterm getBBox] xMin] [expr {$lane_top + $row_height}]
            incr diodes
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                add_diode $block $net [$load getInst] load_diode_[[$load getInst] getName]_[[$load getMTerm] getName]
                incr diodes
            }
        }
    }
}
detailed_placement
global_connect
puts "lane boundary diodes: $diodes"
