# Rows around the macros
# Rows are cut a halo away from every macro, so no cell crowds the macro pins.
source $::env(FLOW_BUILD)/floorplan/sizes.tcl
set halo $::floorplan($::env(FLOORPLAN_LEVEL),macro_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Decap bands
# The rows beside each SRAM's supply pins are held free of logic until the
# decap step fills them (decap_bands.tcl).
source $::env(PROJECT_ROOT)/flow/decap_bands.tcl
set block [ord::get_db_block]
foreach band [decap_bands $block [ord::microns_to_dbu $halo]] {
    lassign $band name edge box
    odb::dbBlockage_create $block {*}$box
    puts "decap band: $name, $edge edge, ([join [lmap value $box {ord::dbu_to_microns $value}] {, }]) um"
}
