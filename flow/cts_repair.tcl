# Repair after the clock tree
# The constraints are read again with the tree in place, so that every port
# budget counts from the mean clock arrival of this layout. The flow's own SDC
# variable is gone at this step, so the level passes its path as LEVEL_SDC.
set ::clock_tree_built 1

# Balance between clocks
# A level whose trees must meet names its script as CLOCK_BALANCE_TCL. It runs
# on the tree as built, before the constraints are read again.
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $::env(CLOCK_BALANCE_TCL)
    detailed_placement
}

read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
