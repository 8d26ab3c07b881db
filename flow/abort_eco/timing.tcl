# Release 2.1: timing of the patch's endpoints and moved clock pins at one
# corner
# Runs with ECO_LIBS, ECO_DB, ECO_SPEF, ECO_SDC, ECO_CORNER, ECO_NETS,
# ECO_CLOCK_PINS and ECO_REPORT set by eco/eco.mk, on the final database and
# its parasitics. One corner a session, so that the fast corner's delays are
# not mixed with the slow one's.

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set report [open $::env(ECO_REPORT) w]
puts $report "corner $::env(ECO_CORNER)"

# Whole design
puts $report "worst setup [format %.3f [sta::worst_slack -max]] ns"
puts $report "worst hold [format %.3f [sta::worst_slack -min]] ns"

# Register inputs on the patch's nets
set list [open $::env(ECO_NETS)]
set names [split [string trim [read $list]] \n]
close $list
foreach name $names {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        error "ECO: net $name of the patch is not in the design"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $report [format "end %-50s setup %7.3f hold %7.3f" [get_full_name $pin] $setup $hold]
    }
}

# Clock arrival of the moved flops against the AXI registers
foreach pattern $::env(ECO_CLOCK_PINS) {
    set pins [get_pins -quiet $pattern]
    if {$pins eq ""} {
        error "ECO: no clock pin matches $pattern"
    }
    foreach pin $pins {
        puts $report [format "clock %-50s %s rise %.3f" [get_full_name $pin] \
            [get_property [lindex [get_property $pin clocks] 0] full_name] [get_property $pin arrival_max_rise]]
    }
}
close $report

report_checks -path_delay min -to [get_pins -of_objects [get_cells spare_*] -filter "direction == input"] \
    -group_path_count 10 -format end
