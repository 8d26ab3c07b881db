# Release 2.1, stage 1: the patch of eco/abort.eco on release 2.0's routed top
# Runs with ECO_LEFS, ECO_START_DEF, ECO_PATCH, ECO_NETS and ECO_OUT set by
# eco/eco.mk. Every object is found by name, and a missing one stops the
# stage. Each net that gains or loses a pin loses its wires here and is
# listed in ECO_NETS for the route.

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] \n]
close $patch

# New nets first, then one pin a line
set touched [dict create]
set pins 0
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] eq "net"} {
        set name [lindex $line 1]
        if {[$block findNet $name] ne "NULL"} {
            error "ECO: net $name is declared new but exists"
        }
        odb::dbNet_create $block $name
        continue
    }
    lassign $line inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "ECO: no net $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    incr pins
}

# Wires of the changed nets
set wired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
set list [open $::env(ECO_NETS) w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts "ECO: $pins pins rewired, [dict size $touched] nets changed, $wired of them had wires"
write_def $::env(ECO_OUT)
