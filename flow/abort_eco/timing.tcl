# Release 2.1: timing of the patched top at one corner, on its own extraction
# Runs with ECO_LEFS, ECO_LIBS, ECO_DEF, ECO_SDC, ECO_CORNER, ECO_THREADS and
# ECO_REPORT set by eco/eco.mk. One corner a session, so that the fast
# corner's delays are not mixed with the slow one's.

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_def $::env(ECO_DEF)
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(EXTRACTION_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)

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
        puts $report "net $name not found"
        continue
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
    foreach pin [get_pins -quiet $pattern] {
        puts $report [format "clock %-44s %s rise %.3f" [get_full_name $pin] \
            [get_property [lindex [get_property $pin clocks] 0] full_name] [get_property $pin arrival_max_rise]]
    }
}
close $report

report_checks -path_delay max -through [get_pins -quiet {spare_2*/* spare_1*/*}] -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -through [get_pins -quiet {spare_2*/* spare_1*/*}] -group_path_count 5 -format full_clock_expanded
