# Lane power grid

# Supply nets
# Both supplies of the histogram macros, periphery and array, go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the cells and TopMetal1 straps over the whole lane. The
# TopMetal1 straps are the lane's supply pins, which the top joins from its
# TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Histogram macro grid
# The macros' supply pins run upright on Metal4. Metal5 straps cross them over
# the macro and join the TopMetal1 straps above, leaving Metal5 free for
# signals everywhere else. The grid spans the supply pins rather than the
# outline, so that straps of the macros flush with the lane's edges stop short
# of the edge and make no supply pins there.
define_pdn_grid -name sram -macro -cells $::env(LANE_SRAM) -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
