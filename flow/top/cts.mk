# mir_engine: settings of the clock tree and the repair after it

# Clock tree
# The root, the trunk to the lane clock pins and the head of the register
# tree stand from before placement, and the tree builder grows the register
# tree and aclk's tree only. The kit's fanout limit of 8 holds on clock nets too, so
# no leaf cluster may be larger. After the tree, delay stages at the head of
# the early half balance the top's registers against the lanes' (whose own
# latency comes from the lane's final timing) and aclk against clk. The
# plan's arrivals (port registers at the mean, branches balanced at their
# heads) hold only for balanced branches, so the tree takes no skew on
# purpose (CLOCK_SKEW_LIMIT 0): with 0.3 ns allowed, a placement that moved
# a few hundred registers' slack got branches skewed by about 0.2 ns on
# purpose and 350 more clock cells.
export PRE_CTS_TCL = $(LEVEL_FLOW)/top/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export CLOCK_SKEW_LIMIT = 0
export CLOCK_BALANCE_TCL = $(LEVEL_FLOW)/top/clock_balance.tcl

# After routing, the branches are balanced again on extracted parasitics,
# because the estimates at the tree misjudge long clock wires by up to 1 ns.
export CLOCK_REBALANCE_TCL = $(LEVEL_FLOW)/top/clock_rebalance.tcl

# The repair rounds also hold the lanes' input budgets in place (a minimum
# delay of 0 from each lane's mean arrival), which the lane views' hold
# checks leave within a few ps at the fast corner.
export LANE_BUDGETS_TCL = $(LEVEL_FLOW)/top/lane_budgets.tcl

# Repair
# The port budgets follow the tree, so the constraints are read again once it
# is built and only then is timing repaired. SRAM address and data hold binds
# at the slow corner, hence the hold margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_FLOW)/cts_repair.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/mir_engine.sdc
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
