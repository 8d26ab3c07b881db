# Figures of a routed level at one corner, for the run table
# Settings come from the environment: FIGURES_CORNER, FIGURES_LIBS_CORNER,
# FIGURES_DB, FIGURES_SPEF, FIGURES_SDC and FIGURES_REPORT.

foreach lib $::env(FIGURES_LIBS_$::env(FIGURES_CORNER)) {
    read_liberty $lib
}
read_db $::env(FIGURES_DB)
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIGURES_SPEF)
set block [ord::get_db_block]

# Area and utilization
# Utilization counts logic, clock, spare and repair cells and macros over
# the core, never fill, decap or taps.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set decap_area 0.0
set cells 0
set spares 0
set decaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match *decap* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
        incr decaps
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Clock arrival at the register clock pins
set arrivals {}
set working {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    if {![string match spare_* [get_full_name $pin]]} {
        lappend working [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
}
set arrivals [lsort -real $arrivals]

set report [open $::env(FIGURES_REPORT) w]
puts $report "corner $::env(FIGURES_CORNER)"
puts $report "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [worst_slack -min]]"
puts $report "clock_arrival_ns [format %.3f [lindex $arrivals 0]] [format %.3f [lindex $arrivals end]]"
# The mean over the registers that work, which the top balances its own
# registers against
puts $report "clock_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$working] / double([llength $working])}]]"
puts $report "clock_registers [llength $working]"
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "spare_cells $spares"
puts $report "spare_area_um2 [format %.1f $spare_area]"
puts $report "decap_cells $decaps"
puts $report "decap_area_um2 [format %.1f $decap_area]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "util_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
