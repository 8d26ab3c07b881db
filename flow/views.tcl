# Abstract and timing view of a level for one corner
# Settings come from the environment: VIEW_CORNER, VIEW_LIBS, VIEW_DB,
# VIEW_SPEF, VIEW_SDC and VIEW_DIR. Each corner runs in a session of its own,
# because with several corners loaded every view gets the slow clock-to-output.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# The parent's own cells drive the ports, and a driving cell here would be
# counted into every arc of the view, so set_driving_cell is passed over
# while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# Extracted parasitics
# Every loaded net must be annotated, or the view would rest on wire
# estimates. Outputs left open (the macros' port B data) drive no load.
read_spef $::env(VIEW_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set at [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$at - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$at + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$iterm eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || ![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "the parasitics leave [llength $unannotated] nets unannotated: [lrange $unannotated 0 9]"
}

set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
