# Synthesis of one level with gatesyn, run as: gatesyn tools/synth.tcl
# Settings come from the environment that tools/tools.mk sets.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design
# The flat netlist keeps hierarchical names with a slash, so that the layout
# scripts find u_hist0/u_ram0/u_macro as written in the RTL.
set_flatten_separator /
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
# A file list names one source a line, from the project's root.
set sources {}
foreach item $::env(SYNTH_FILES) {
    if {[file extension $item] ne ".f"} {
        lappend sources $item
        continue
    }
    set root [file dirname [file dirname [file normalize $item]]]
    set list [open $item]
    foreach line [split [read $list] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} {
            lappend sources [file join $root $line]
        }
    }
    close $list
}
read_rtl -top $top {*}$sources

# Registers
# Every register of the RTL keeps its name and its polarity, for the
# equivalence check and the scan swap. Constant and equal registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high

write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt

# Cell counts
# Logic cells are the standard cells other than buffers and tie cells. The scan
# area is what the swap to scan flops will add.
set total 0
set logic 0
set registers 0
set macros 0
set blocks 0
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    incr total
    if {$area eq ""} {
        incr blocks
        continue
    }
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer] || [string match *tie* $master]} {
        continue
    }
    incr logic
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master -> flop]} {
        incr registers
        set twin [lindex [get_lib_cells */sg13g2_s$flop] 0]
        set scan_area [expr {$scan_area + [get_property $twin area] - $area}]
    }
}
set counts [open $out/cell_counts.txt w]
puts $counts "all_cells $total"
puts $counts "logic_cells $logic"
puts $counts "registers $registers"
puts $counts "macros $macros"
puts $counts "black_boxes $blocks"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "scan_area_um2 [format %.1f $scan_area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
close $counts
