# Rows around the macros
# Rows are cut a halo away from every macro, so no cell crowds the macro pins.
source $::env(FLOW_BUILD)/floorplan/sizes.tcl
set halo $::floorplan($::env(FLOORPLAN_LEVEL),macro_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo
