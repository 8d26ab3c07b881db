# Release 2.1, stage 2: routing of the patch's nets alone
# Runs with ECO_LEFS, ECO_IN, ECO_NETS, ECO_THREADS and ECO_OUT set by
# eco/eco.mk. The router would move the wires of neighbours and clock trunks
# to make way, so every other net is turned into a special net with its
# shapes as special wires, which the router leaves alone. ECO_OUT holds the
# patch's nets with their wires and every other net without, and
# scripts/def_splice.py copies the patch's nets into release 2.0's DEF.

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_IN)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

set list [open $::env(ECO_NETS)]
set patch [dict create]
foreach name [split [string trim [read $list]] \n] {
    dict set patch $name 1
}
close $list

# Every other wired net becomes special
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "ECO: [llength $held] nets held as special nets, [dict size $patch] to route"

# Route
# No wire of the patch may lie on Metal1, so that Metal1 and the layers
# below it stay as released. Antennas are left to sign-off's check, because
# the router's cure could add diodes.
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -skip_antennas -verbose 1 \
    -output_drc $::env(ECO_DRC)

# Only the patch's nets are written with wires. The held nets' special
# wires go again, because a DEF can't hold some of their shapes as special
# wiring (ODB-0465) and the splice takes their wiring from release 2.0.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(ECO_OUT)
