# mir_lane: settings of the clock tree and the repair after it

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster
# may be larger.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160

# Skew is bounded so that the top can balance the lanes against its own
# registers within the whole block's skew limit.
export CLOCK_SKEW_LIMIT = 0.2

# Repair
# The port budgets follow the tree, so the constraints are read again once it
# is built and only then is timing repaired. SRAM address and data hold binds
# at the slow corner, hence the hold margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_FLOW)/cts_repair.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/mir_lane.sdc
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
