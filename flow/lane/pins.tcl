# Lane pins
# Every port sits on the north edge on a Metal4 track, in the gap between the
# trial 1 macros, in the order below from west to east. Pins are fixed so that
# one abstract serves all four lanes.
source $::env(FLOW_BUILD)/floorplan/sizes.tcl

set order {
    scan_in* scan_en test_mode rst_n bc_valid bc_data*
    clk
    cfg_trial0* cfg_trial1* rq_valid* ro_valid* ro_data0* ro_data1* scan_out*
}
set names {}
foreach pattern $order {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
        lappend names $port
    }
}
set all [llength [get_ports *]]
if {[llength $names] != $all} {
    error "the pin order names [llength $names] of $all ports"
}

set pitch $::floorplan(lane,pin_pitch)
set span [expr {($all - 1) * $pitch}]
set center [expr {($::floorplan(lane,gap_west) + $::floorplan(lane,gap_east)) / 2}]
set x [expr {round(($center - $span / 2) / 0.48) * 0.48}]
set west_limit [expr {$::floorplan(lane,gap_west) + $::floorplan(lane,macro_halo)}]
set east_limit [expr {$::floorplan(lane,gap_east) - $::floorplan(lane,macro_halo)}]
if {$x < $west_limit || $x + $span > $east_limit} {
    error "the pins need [format %.2f $span] um and leave the port gap"
}

set top_edge $::floorplan(lane,height)
foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list [format %.2f $x] $top_edge] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
