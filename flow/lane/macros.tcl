# Histogram macros
# Each macro is found by its master. Its trial is the number of its histogram
# (u_hist0, u_hist1) and its side the number of its half (u_ram0 west,
# u_ram1 east).
source $::env(FLOW_BUILD)/floorplan/sizes.tcl
set slots $::floorplan(lane,macros)
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LANE_SRAM)} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_hist([01])\\?/u_ram([01])\\?/} $name -> trial half]} {
        error "macro $name lies in no histogram half"
    }
    set slot trial${trial}_[lindex {west east} $half]
    lassign [dict get $slots $slot] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 4} {
    error "found $placed histogram macros, not 4"
}
