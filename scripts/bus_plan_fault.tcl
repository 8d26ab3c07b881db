# Faulty copy of the routed top: one broadcast bit of a lane rerouted through the lane
# Settings come from the environment: FAULT_DB, FAULT_LANE, FAULT_PIN and FAULT_OUT.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set lane [$block findInst $::env(FAULT_LANE)]
set pin [$lane findITerm $::env(FAULT_PIN)]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "$::env(FAULT_LANE) has no connected pin $::env(FAULT_PIN)"
}
set net [$pin getNet]

# The new route runs from the pin 300 um south on Metal4, below the lane's
# obstruction, as a feedthrough would.
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set depth [expr {300 * [$block getDbUnitsPerMicron]}]
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal4] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - $depth}]
$encoder end
puts "rerouted [$net getName] from $x $y down by $depth"

write_db $::env(FAULT_OUT)
