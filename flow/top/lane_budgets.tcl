# Lane budgets in place
# Sourced by the top's ECO rounds after their repair. The lane is closed for
# inputs that arrive no earlier than its own mean clock arrival, and for
# outputs whose hold requirement outside lies no later than that mean (a
# minimum delay of 0 outside each way, specification section Timing
# budgets), so that one lane view serves every placement. The top's hold
# repair meets the view's hold checks, which lie about the lane's hold
# margin (0.1 ns) ahead of that mean for inputs and behind the lane's own
# clock-to-output for outputs, and so can leave the broadcast and
# configuration pins, and the readout pins whose station registers clock
# after the lane's mean, within a few ps of the budget at the fast corner,
# on either side. Each lane data input whose earliest arrival at the fast
# corner lies less than the margin below here after the lane's mean arrival
# gets one delay cell ahead of the pin. Each readout output whose hold
# requirement at the pin (earliest arrival less hold slack) lies less than
# the margin before that mean gets one delay cell ahead of the registers
# that it feeds; the pin's antenna diode stays on the pin's own net.
#
# The lane's mean arrival is its clock pin's late arrival at the fast corner
# plus the lane's own mean register arrival there (its final figures), taken
# late by the constraints' derate, as the flat timing check takes it.
set lane_budget_margin 0.05
set lane_budget_derate 1.05
# Delay cells and their delay at the fast corner, shortest first
set lane_budget_cells {
    sg13g2_buf_1 0.04
    sg13g2_dlygate4sd1_1 0.09
    sg13g2_dlygate4sd2_1 0.13
    sg13g2_dlygate4sd3_1 0.24
}

proc lane_budget_inner_mean {} {
    set report [open $::env(FLOW_BUILD)/lane/final/figures_fast.rpt]
    set text [read $report]
    close $report
    if {![regexp {clock_mean_ns ([0-9.]+)} $text -> value]} {
        error "lane budgets: no clock_mean_ns in the lane's fast figures"
    }
    return $value
}

proc lane_budget_clock_late {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "lane budgets: no arrival of clk at [get_full_name $pin]"
    }
    return $late
}

proc lane_budget_earliest {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
    set times {}
    foreach {- early} [regexp -all -inline {\(clk \^\) [rf] ([-0-9.]+):[-0-9.]+} $text] {
        lappend times $early
    }
    if {![llength $times]} {
        return ""
    }
    tcl::mathfunc::min {*}$times
}

set inner [expr {$lane_budget_derate * [lane_budget_inner_mean]}]
set lane_budget_added 0
set lane_budget_added_out 0
set lane_budget_count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] lane_budget*]]
foreach lane_inst [get_cells -filter "ref_name == mir_lane"] {
    set lane [get_full_name $lane_inst]
    set mean [expr {[lane_budget_clock_late [get_pins $lane/clk]] + $inner}]
    foreach pin [get_pins -quiet [list $lane/bc_* $lane/cfg_*]] {
        if {[get_property $pin direction] ne "input"} continue
        set early [lane_budget_earliest $pin]
        if {$early eq ""} continue
        set used [expr {$early - $mean}]
        if {$used >= $lane_budget_margin} continue
        set gap [expr {$lane_budget_margin - $used}]
        set picked ""
        foreach {cell delay} $lane_budget_cells {
            set picked $cell
            if {$delay >= $gap} break
        }
        set name lane_budget_[incr lane_budget_count]
        insert_buffer -buffer_cell $picked -load_pins $pin -buffer_name ${name}_buf -net_name $name
        incr lane_budget_added
        puts [format "lane budgets: %s at %.3f ns from its lane's mean, %s added" [get_full_name $pin] $used $picked]
    }
    foreach pin [get_pins -quiet $lane/ro_*] {
        if {[get_property $pin direction] ne "output"} continue
        set early [lane_budget_earliest $pin]
        # The pin's hold slack is the least over both corners, the fast one's.
        set slack [get_property $pin slack_min]
        if {$early eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} continue
        set used [expr {$mean - ($early - $slack)}]
        if {$used >= $lane_budget_margin} continue
        set loads {}
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
                lappend loads $load
            }
        }
        if {![llength $loads]} continue
        set gap [expr {$lane_budget_margin - $used}]
        set picked ""
        foreach {cell delay} $lane_budget_cells {
            set picked $cell
            if {$delay >= $gap} break
        }
        set name lane_budget_[incr lane_budget_count]
        insert_buffer -buffer_cell $picked -load_pins $loads -buffer_name ${name}_buf -net_name $name
        incr lane_budget_added_out
        puts [format "lane budgets: output %s at %.3f ns from its lane's mean, %s added" \
            [get_full_name $pin] $used $picked]
    }
}
puts "lane budgets: $lane_budget_added delay cells added ahead of lane inputs"
puts "lane budgets: $lane_budget_added_out delay cells added behind lane outputs"
