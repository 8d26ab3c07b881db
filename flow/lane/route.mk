# mir_lane: settings of routing and finishing

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/lane/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells are left out because they break the kit's Metal1 rule.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
