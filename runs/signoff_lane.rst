Lane sign-off
=============

The routed lane went through four whole sign-off runs. The layout checks
(drc, lvs, routing, antenna, grid, placement, macros) passed on every layout
they read, and so did equivalence with the synthesized netlist and with the
RTL, timing in both modes at all three corners, and the clock checks.

The first run (``signoff_lane_1``, layout ``route_lane_3``) failed on the
function checks, because the testbench was being changed for the top's new
``TERMS`` while it ran::

   fail run/test=workload: BENCH FAIL axi_registers: read of 0x00 returned 0x4d490103
        response 0, expected 0x4d490104

Coverage, mutants, gatesim, power and ir all rest on that bench, so they
failed with it. The structure check also found the three broadcast inputs
that the lane never reads::

   fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
        bc_data[0], bc_data[1], bc_data[2]

The lane quantizes the SEM pixel to its top five bits (``sem5`` is the pixel
div 8), so the pixel's three low bits end at the port. That needs an
``[[allow]]`` entry in the sign-off configuration, not a change of the flow.

The second run stopped in drc because the lane was rebuilt under it (the core
was cut one row under the north edge for the top's pin access), and is not
counted. The third run (``signoff_lane_3``, layout ``route_lane_4``) found the
bench, coverage, gatesim, power and ir passing. It failed on the mutants,
which the testbench catches at 80% against 85%, and on a pending row for the
unread inputs, which the configuration by then allowed. With the row removed
and the mutants listed as open, the fourth run (``signoff_lane_4``, the same
layout) closed as ``SIGNOFF OPEN`` with 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff_lane_4``)
     - Value
   * - setup slack, slow corner
     - 1.486 ns
   * - hold slack, fast corner
     - 0.068 ns
   * - clock latency and skew, slow corner
     - 1.08 ns and 0.13 ns
   * - skew at the port registers
     - 0.075 ns
   * - utilization (cells and macros over the core)
     - 53.1%
   * - cell area
     - 185,608 um2
   * - power on the workload
     - 11.29 mW
   * - static drop
     - 0.085% (1.0 mV)
   * - drc and router violations
     - 0

What stays open is the testbench's: the surviving mutants sit in the
marginal's read flag reset, the SRAM wrapper's ``test_mode`` gating and the
clock gate's scan enable.
