# Standalone hand-off constraints of a level for one mode and corner, from its final layout
# Settings come from the environment: HANDOFF_DESIGN, HANDOFF_MODE,
# HANDOFF_CORNER, HANDOFF_LIBS, HANDOFF_DB, HANDOFF_SPEF, HANDOFF_SDC,
# HANDOFF_GENERATOR and HANDOFF_OUT.

# One corner a session
# The mean clock arrival differs between corners by more than any one pin
# follows it, so each corner gets a file of its own with its own reference.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# The level's own constraints, as sign-off reads them after the tree
# With one corner loaded, the helper picks the register clock pin that is
# nearest the mean arrival at that corner.
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source

# Reference pin of each clock
# A pin's arrival is midway between its early and late arrival, as the helper
# counts the mean.
proc rising_arrival {pin clock corner} {
    with_output_to_variable report {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $report -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# Clock buffer and inverter outputs, by the clock nets they drive
proc clock_cell_outputs {} {
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend outputs [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $outputs
}

set references {}
set notes {}
foreach clock [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]] {
    regexp {at_mean_arrival (\w+)} $clock -> clock
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "the helper gives $clock no reference pin: is the clock tree built?"
    }
    set pin [lindex $words [expr {$at + 1}]]
    set mean [mean_clock_arrival $clock $corner]

    # A spare flop may be rewired by a metal fix, so the nearest working
    # register stands in for one.
    if {[string match spare_* [get_full_name $pin]]} {
        set best {}
        foreach candidate [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock == true"] {
            if {[string match spare_* [get_full_name $candidate]]
                || [catch {expr {abs([rising_arrival $candidate $clock $corner] - $mean)}} candidate_gap]} {
                continue
            }
            if {$best eq "" || $candidate_gap < $best_gap} {
                set best $candidate
                set best_gap $candidate_gap
            }
        }
        if {$best eq ""} {
            error "no working register on $clock"
        }
        set pin $best
    }
    # Where no register lies within 2 ps of the mean, the output of a clock
    # buffer or inverter of the same tree that lies nearer serves instead:
    # the reference is a time on the clock tree, not a register.
    set gap [expr {abs([rising_arrival $pin $clock $corner] - $mean)}]
    if {$gap > 0.002} {
        foreach candidate [clock_cell_outputs] {
            if {[catch {expr {abs([rising_arrival $candidate $clock $corner] - $mean)}} candidate_gap]} continue
            if {$candidate_gap < $gap} {
                set gap $candidate_gap
                set pin $candidate
            }
        }
    }
    set name [get_full_name $pin]
    set arrival [rising_arrival $pin $clock $corner]
    puts [format "reference %s %s %s mean %.4f pin %.4f" $clock $name $corner $mean $arrival]
    dict set references $clock $name
    lappend notes [format "#   %s: %s, within %.1f ps of the mean (%.3f ns)" $clock $name [expr {$gap * 1e3}] $mean]
}
if {![dict size $references]} {
    error "$::env(HANDOFF_SDC) takes no budget from at_mean_arrival"
}

# Standalone text
# The level's flow constraints with the mode fixed, the helper's source line
# replaced by the reference pins and every at_mean_arrival by its words.
set lines [split [string trimright $text] \n]
if {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
}
set body [join $lines \n]
regsub {if \{!\[info exists sdc_mode\]\} \{\s*set sdc_mode flow\s*\}\n+} $body {} body

set mode_names {func "functional mode" shift "scan shift mode"}
set constraints [string map [list $::env(PROJECT_ROOT)/ ""] $::env(HANDOFF_SDC)]
set output [list \
    "# Generated by '$::env(HANDOFF_GENERATOR)' (flow/handoff_sdc.tcl) from $constraints and the final layout of $design. Do not edit." \
    "# $design, [dict get $mode_names $mode], for chip integration at the $corner corner" \
    "" \
    "set sdc_mode $mode"]
foreach line [split $body \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend output \
            "# Budget reference: the register clock pin nearest that mean at this" \
            "# corner of the final layout." \
            {*}$notes
        continue
    }
    while {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
        if {![dict exists $references $clock]} {
            error "no reference pin for $clock"
        }
        set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
        regsub {\[at_mean_arrival \w+\]} $line [string map {\\ \\\\ & \\&} $words] line
    }
    lappend output $line
}

# Nothing may name a file, the helper or its procs.
set code [join [lmap line $output {regsub {^\s*#.*} $line {}}] \n]
foreach word {source sdc.tcl /opt/ at_mean_arrival mean_clock_arrival clock_arrival info\ script file\ join read_sdc} {
    if {[string first $word $code] >= 0} {
        error "the standalone constraints still hold '$word'"
    }
}

set file [open $::env(HANDOFF_OUT) w]
puts $file [join $output \n]
close $file
puts "wrote $::env(HANDOFF_OUT)"
