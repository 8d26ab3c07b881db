# Abstract and timing view of a level for one corner
# Settings come from the environment: VIEW_CORNER, VIEW_LIBS, VIEW_DB,
# VIEW_SDC, VIEW_RC and VIEW_DIR. Each corner runs in a session of its own,
# because with several corners loaded every view gets the slow clock-to-output.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# The parent's own cells drive the ports, and a driving cell here would be
# counted into every arc of the view, so set_driving_cell is passed over
# while the constraints are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $::env(VIEW_RC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
