# Port ECO, last stage: names of the new cells, and the database that the
# stock flow's final steps read
# Runs with ECO_IN, ECO_START_CELLS, ECO_LIBS, ECO_SDC, ECO_OUT and ECO_OUT_SDC
# set by eco/eco.mk. Every cell that the ECO added, registers aside, takes the
# prefix eco_, so that the frozen comparison with release 1.0 can name them,
# and release 1.0's cells are free again for the views and later ECOs.

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set start [dict create]
set names [open $::env(ECO_START_CELLS)]
foreach name [split [read $names] \n] {
    dict set start $name 1
}
close $names

set renamed 0
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[dict exists $start $name] || [string match eco_* $name] || [[$inst getMaster] isFiller]} {
        continue
    }
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    $inst rename "eco_$name"
    incr renamed
}
puts "ECO: $renamed new cells renamed"

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
write_sdc $::env(ECO_OUT_SDC)
write_db $::env(ECO_OUT)
