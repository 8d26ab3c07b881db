# aclk against clk
# The tree builder balances each clock alone. The AXI registers lie near the
# aclk pin, so their tree arrives about 2.9 ns ahead of clk's, which waits for
# the lanes' own latency, and every path between the two clocks is timed as
# synchronous. Buffers ahead of the aclk tree delay it to clk's mean arrival
# at the slow corner.
source /opt/signoff/sdc.tcl
set box [[[ord::get_db_block] findBTerm aclk] getBBox]
set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 10.0}]]
set target [mean_clock_arrival clk slow]
set added 0
while {[mean_clock_arrival aclk slow] < $target - 0.05} {
    if {$added == 64} {
        error "aclk still arrives [format %.3f [expr {$target - [mean_clock_arrival aclk slow]}]] ns ahead of clk after $added buffers"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports aclk]] -location $location \
        -buffer_name aclk_delay -net_name aclk_delay
    estimate_parasitics -placement
    incr added
}
puts "clock balance: $added buffers ahead of the aclk tree, mean arrival [format %.3f [mean_clock_arrival aclk slow]] ns against [format %.3f $target] ns of clk"
