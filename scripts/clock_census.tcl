# Clock network census of a routed or placed top
# Counts the cells of the clock network by master and the cells between each
# clock pin and every register, clock gate, memory and lane clock pin.
# Settings come from the environment: CENSUS_LIBS, CENSUS_DB, CENSUS_REPORT.

foreach lib $::env(CENSUS_LIBS) {
    read_liberty $lib
}
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc sink_class {inst pin} {
    set master [[$inst getMaster] getName]
    if {$master eq "mir_lane"} { return lane }
    if {[[$inst getMaster] isBlock]} { return memory }
    if {[string match *lgcp* $master]} { return gate }
    return register
}

# Walk from each clock port through buffers, inverters, delay cells and
# clock gates, counting the cells passed
set cells [dict create]
set levels [dict create]
foreach port {clk aclk} {
    if {[$block findBTerm $port] eq "NULL"} continue
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
                dict incr cells $master
                foreach term [$inst getITerms] {
                    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
                        lappend queue [list [$term getNet] [expr {$depth + 1}]]
                    }
                }
                continue
            }
            set class [sink_class $inst $pin]
            if {$class eq "gate" && $pin eq "CLK"} {
                dict incr cells $master
                dict lappend levels "$port gate" $depth
                lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
                continue
            }
            if {$class eq "register" && ![regexp {^(CLK|CLK_N)$} $pin]} continue
            if {$class eq "memory" && $pin ne "A_CLK"} continue
            dict lappend levels "$port $class" $depth
        }
    }
}

set report [open $::env(CENSUS_REPORT) w]
set total 0
foreach master [lsort [dict keys $cells]] {
    puts $report "cells $master [dict get $cells $master]"
    incr total [dict get $cells $master]
}
puts $report "cells total $total"
foreach key [lsort [dict keys $levels]] {
    set values [dict get $levels $key]
    puts $report "levels $key count [llength $values] min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values]"
}
close $report
