# Port ECO, stage 2: routing of the nets that the import left without wires
# Runs in the stock flow's environment with ECO_IN and ECO_OUT set by
# eco/eco.mk. The router's incremental mode routes only nets that change
# while it is open, so each net without wires is reconnected there, its cell
# freed for that moment if the import held it.

read_db $::env(ECO_IN)
set block [ord::get_db_block]

global_route -start_incremental
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    incr open
}
puts "ECO: $open nets to route"
global_route -end_incremental -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
check_antennas
write_db $::env(ECO_OUT)
