# Clock and reset network census of a routed or placed level
# Counts the cells of the clock network by master and the cells between each
# clock pin and every register, clock gate, memory and lane clock pin; then,
# for each net that reaches 256 or more register reset pins through buffers,
# the buffers by master and the buffers between that net and each reset pin.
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

# Reset networks: the nets above the register reset pins through buffers
proc census_is_buffer {inst} {
    regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}
proc census_reset_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq "" || ![census_is_buffer [$driver getInst]]} { return $net }
        set above [[[$driver getInst] findITerm A] getNet]
        if {$above eq "NULL"} { return $net }
        set net $above
    }
}
set roots [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} continue
    dict incr roots [[census_reset_root [$pin getNet]] getName]
}
dict for {name count} $roots {
    if {$count < 256} continue
    set buffers [dict create]
    set depths [dict create]
    set queue [list [list [$block findNet $name] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[census_is_buffer $inst]} {
                dict incr buffers [[$inst getMaster] getName]
                set below [[$inst findITerm X] getNet]
                if {$below ne "NULL"} { lappend queue [list $below [expr {$depth + 1}]] }
                continue
            }
            set kind [expr {[[$inst getMaster] isBlock] ? "block" : "register"}]
            dict lappend depths "$kind [[$iterm getMTerm] getName]" $depth
        }
    }
    set total 0
    foreach master [lsort [dict keys $buffers]] {
        puts $report "reset $name cells $master [dict get $buffers $master]"
        incr total [dict get $buffers $master]
    }
    puts $report "reset $name cells total $total"
    foreach key [lsort [dict keys $depths]] {
        set values [dict get $depths $key]
        puts $report "reset $name levels $key count [llength $values] min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values]"
    }
}
close $report
