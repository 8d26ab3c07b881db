# mir_engine: settings of the clock tree and the repair after it

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster
# may be larger. The lanes' views give their own clock latency, and the tree
# reaches each lane's clock pin that much earlier than the top's registers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CLOCK_SKEW_LIMIT = 0.3
export CLOCK_BALANCE_TCL = $(LEVEL_FLOW)/top/clock_balance.tcl

# Repair
# The port budgets follow the tree, so the constraints are read again once it
# is built and only then is timing repaired. SRAM address and data hold binds
# at the slow corner, hence the hold margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_FLOW)/cts_repair.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/mir_engine.sdc
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
