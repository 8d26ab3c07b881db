Spare cells and decap in both levels
====================================

Release 2.0 is a new base of all layers, and neither level had spare cells
or decap, so no later fix could be made in metal alone. Both levels now get
spare clusters on a grid (``flow/spares.tcl``), fixed before global
placement, and decap in the free rows before detailed routing
(``flow/decap.tcl``), with plain fill after it. The specification gives the
plan (sections Spare cells, Decap and Metal-only fixes). The baseline is the
release 2.0 start (``abc9c2d``), built unchanged in a copy under
``build/base_src``.

The first placed lane failed its own check on 34 unclocked spare clock pins:
the script tied every SIGNAL input and connected CLK only among those, but
the flop's clock pin has the CLOCK use, so it was left open::

   check failed: There are 34 unclocked register/latch pins. spare_000_sdfrbpq_1_0/CLK ...

The first routed lane with spares reached 54.8%. With the spare flops among
the clock's sinks the tree builder built from one buffer family, whether the
flops were fixed or let go just before the tree, in three of four builds::

   [INFO CTS-0901]  Latency 1901.5 - 2315.6 ps, skew 414.1 ps, ...
   [INFO CTS-0934] ... the tree keeps to the families of sg13g2_buf_1.

Taking the flops off the clock in a scratch session of the same placement
gave the usual tree (0.92 to 1.08 ns). The spare flops now leave the clock
net before the tree is built. Even with the usual tree, two flops a cluster
left the routed lane at 54.53%, so the lane's clusters hold one flop, which
brings the spares from 4,287 to 3,084.5 um2.

Joined straight to the nearest ungated leaf with room before detailed
routing, the spare flops lay up to 517 um from that leaf's nearest pin, and
sign-off's clocks check failed (mir_lane.spares_timing_1)::

   fail slew/func/typ_1p20V_25C: 229.6 ps (at most 150), spare_001_sdfrbpq_1_0/CLK; 8 of 1610 pins over

The tree's own repair of long clock nets, tried in a scratch session, left
the slew as it was. Each cluster now gets a clock buffer beside its flops,
driven from the nearest ungated net of the clock's phase with room, and the
clocks check passes (mir_lane.spares_timing_2).

The first placed top had 188 clusters against 230 and a reach of 107.6 um: the
grid row at the foot of the band fell on the row that the lanes' halo cuts, so
a whole row of points counted as not free. A point now counts as free when a
free row lies within one row of it, which gives 230 clusters and 69.2 um
(place_top_spares_2).

.. list-table:: Lane, before and after
   :header-rows: 1

   * - Figure
     - Release 2.0 start
     - With spares and decap
   * - placed: cells, cell area, utilization
     - 9,937, 177,442.9 um2, 53.1% (place_lane_base_1)
     - 10,191, 180,511.0 um2, 53.4% (place_lane_spares_4)
   * - routed: cells, cell area, utilization
     - 10,831, 186,903.2 um2, 54.0% (final_lane_base_1)
     - 11,143, 190,504.7 um2, 54.36% (final_lane_spares_7)
   * - spare clusters, cells, area, reach
     - none
     - 17, 238, 3,084.5 um2, 133.3 um
   * - decap cells and area, routed
     - none
     - 34,005, 421,662.9 um2
   * - setup, slow / hold, fast (flow)
     - +1.435 / +0.113 ns
     - +1.103 / +0.097 ns
   * - setup / hold in sign-off (slack, clocks, electrical pass)
     - +1.429 / +0.118 ns (release 1.0, signoff_clean_2)
     - +1.116 / +0.124 ns (mir_lane.spares_timing_2)
   * - clock arrival, slow
     - 1.005 to 1.361 ns
     - 0.274 to 1.347 ns, the early end at the spare flops

At the top (place_top_spares_3, on the lane of final_lane_spares_7) the
floorplan check passes with 230 clusters, 3,910 spare cells, 61,762.2 um2 and
a reach of 70.2 um. The decap part of ``flow/decap.tcl``, run by hand on the
placed top without its spare clock part, since the placed top has no tree
(decap_top_placed_2), placed 120,289 decap cells, 1,504,910.5 um2.

Sign-off of the routed lane (``--only structure,equiv,electrical,constrained,lvs,drc``)
passed every item, on the layout of final_lane_spares_5 (``mir_lane.spares_1``)
and again on final_lane_spares_7 (``mir_lane.spares_2``), with the spares in the netlist and
no entry for them: structure 7 of 7, equiv 6 of 6, electrical 19 of 19,
constrained 19 of 19, LVS 10 of 10 and DRC 3 of 3 with the kit's main rules,
so the decap placed before routing left M1.b clean. Nothing had to be named
in ``signoff/mir_lane.toml``.

The project's own equivalence of the placed lane with its RTL
(equiv_lane_spares_1) and early sign-off of both placed levels
(early_lane_spares_1, early_top_spares_1) pass with the spares in place.

The floorplan check of spares fails on the placed lane with cluster 8
removed (``make spares-lane-fault``)::

   FAIL  16 spare clusters, at least 17 planned
   FAIL  every register within 173.9 um of a spare cluster (farthest u_interp0/pick_sem_q[4]$_DFF_PN0_), at most 160 um planned

Open and unchecked:

* The top was taken through placement and its check only. Its tree, routing,
  ECO rounds, decap in the flow and sign-off were not run, and the top's
  spare flops have not joined a tree. The PRE_CTS hook that takes them off
  the clock is set in ``flow/top/config.mk`` too, and takes effect in the
  top's tree as it is being rewritten.
* The spare clock buffers' inputs lie up to 358 um from the tree, and the
  spare flops' clock arrives 0.6 ns before the other registers'. They have
  no timed path while held in reset; a fix that uses one must time it so.
  The spare clock step has not run at the top.
* The decap is where the free space is, not beside clock buffers, SRAM
  supply pins and stations as the plan wished: less there than on average.
  Its capacitance was not measured; the Liberty gives none.
* The sign-off's ``record`` check was not run. The lane's cell area is 1.5%
  over ``runs/signoff.csv`` and its instance count has tripled with the
  decap, so a whole run needs ``--record``.
* A whole sign-off of the lane, the top's sign-off and the own checks of
  ``make checks`` were not run on this layout.
