Top sign-off
============

The routed top (``route_top_4``) went through two whole sign-off runs. Both
read the lane through its abstract, its three timing views and its GDS from
``route_lane_4``.

The first run (``signoff_top_1``) passed every check but two. The structure
check found 22 AXI inputs that nothing reads::

   fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input":
        s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[16] and 17 more

The registers are 32-bit words with no field above bit 15, so the two low
address bits of each channel, the upper half of the write data and its two
strobes are not stored. That needs ``[[allow]]`` entries in the sign-off
configuration, not a change of the layout. The drc check ran the kit's main
rules and four of its six extra decks without a marker, but two extra decks
had not ended after 105 minutes on one core each, and the run was stopped
when the configuration left the extra rules out, as a release does above
10,000 cells.

The second run (``signoff_top_2``), on the same layout with the inputs
allowed and the main rules only, closed as ``SIGNOFF PASS`` with 30 checks
passed. The levels check read the lane's own passing run on the same GDS.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff_top_2``)
     - Value
   * - setup slack, slow corner
     - 0.529 ns
   * - hold slack, fast corner
     - 0.046 ns
   * - clock latency and skew of the top's registers, slow corner
     - 2.97 ns and 0.22 ns
   * - skew at the port registers
     - 0.097 ns
   * - cell area of the top's own cells
     - 380,409 um2
   * - power on the workload, lanes included
     - 60.43 mW
   * - static drop
     - 0.095%
   * - drc and router violations
     - 0
   * - iteration less readout
     - 4,140 cycles

The extra IHP rules were not run on the top's GDS, and the stricter antenna
deck for the lanes' boundary was not run on it either.
