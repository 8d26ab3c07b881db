Lane clock tree: bounding the skew
==================================

The first clock tree of ``mir_lane`` (run ``route_lane_1``) was built with the
stock settings for the kit, leaf clusters of at most 8 sinks and buffers at
most 160 um apart. The tree met setup easily but spread the clock over more
than a nanosecond::

   [INFO CTS-0901]  Latency 768.0 - 2107.0 ps, skew 1339.0 ps, largest slew at a register 97.3 ps
   [INFO CTS-0017]     Max level of the clock tree: 21.

The router's tree builder spends skew on setup slack unless its skew is
bounded, and the lane had 1.0 ns of setup slack to trade. A skew of 1.3 ns
inside one lane leaves nothing of the 0.8 ns that the whole block may have
across both levels, and the port registers would no longer sit near the
lane's mean arrival, which the port budgets count from. The run stopped at
global route on a script error (the diode script looked for a variable that
the flow does not export), so nothing more was judged.

The lane's tree is now bounded to 0.2 ns (``CLOCK_SKEW_LIMIT`` in
``flow/lane/cts.mk``, passed to the tree builder by ``tools/layout.mk``). We
tried 0.15, 0.2 and 0.25 ns on the placed lane before choosing: 0.15 ns gave
the same latency for no gain at the port registers, and 0.25 ns let the
registers spread to 358 ps by the timer.

.. list-table::
   :header-rows: 1

   * - Run
     - Skew bound (ns)
     - Latency (ns)
     - Tree skew (ns)
     - Spread by the timer, derates included (ns)
   * - ``route_lane_1``
     - none
     - 0.77 to 2.11
     - 1.34
     - not reported
   * - ``route_lane_2``
     - 0.2
     - 0.92 to 1.08
     - 0.16
     - 0.28
   * - ``route_lane_3``
     - 0.2
     - 1.55 to 1.72
     - 0.17
     - 0.34

The two bounded runs differ because their placements differ (see the record
of the port buffers). Sign-off's timing checks on ``route_lane_3`` read a mean
clock arrival of 1.66 ns at the slow corner, 0.16 ns of skew and 0.08 ns of
skew at the port registers, within the specification's aim of about 2.0 ns
inside the lane.
