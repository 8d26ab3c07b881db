# Top power grid

# Supply nets
# Both supplies of the memories, periphery and array, go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails in the band, TopMetal1 straps across the band and the macro
# row, and TopMetal2 straps over the whole die as the block's supply pins.
# The lanes block TopMetal1, so the TopMetal1 straps stop at their edge.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memory grid
# Metal5 straps cross the memories' Metal4 supply pins and join the TopMetal1
# straps, the only way from the memories up to TopMetal2.
define_pdn_grid -name sram -macro -cells $::env(TOP_SRAM) -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lane grid
# The TopMetal2 straps drop onto the lanes' TopMetal1 supply pins.
define_pdn_grid -name lanes -macro -cells mir_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
