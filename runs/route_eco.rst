route_top_5 and the ECO stage
=============================

The lane came down to 1,000.8 x 1,005.48 um (``route_lane_5``) and the top
was routed again on its views (``route_top_5``). The top's final report
showed one hold miss at the fast corner:

.. code-block:: text

   u_win_mem0/u_macro/A_DIN[49] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.51    1.49   -0.02 (VIOLATED)

   1.07    1.07   clock network delay (propagated)
   0.15    1.23 ^ u_loader/win_wdata_q[49]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.19    1.42 v rebuffer2066/Y (sg13g2_inv_1)
   0.07    1.48 ^ rebuffer2067/Y (sg13g2_inv_16)
   0.37    1.51   library hold time

The setup repair at global route had put an inverter pair ahead of the SRAM
data pin. The hold repair that followed it left the pin at 0.100 ns on the
global route's wire estimates, the margin it aims for, and the extracted
wires of the routed top then gave -0.021 ns. The SRAM's hold time grows with
a sharp data edge, which the ``inv_16`` gives.

We added an ECO stage (``flow/eco.tcl``, stage ``5_4_eco``) between detailed
routing and the final report, at both levels. It extracts the routed level
with the kit's rules, scales the capacitance to the slow and fast corners as
sign-off does, repairs setup and then hold to the flow's margins (0.05 ns and
0.1 ns), places only the new and resized cells, removes the wires of every
net on a changed or moved cell, and routes those nets again. Its first
version repaired hold alone. Setup repair came in with ``route_top_10``, when
a port path left detailed routing 0.18 ns short.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow
     - Hold, fast
     - ECO cells
     - Nets routed again
   * - route_lane_5 (no ECO)
     - +1.434 ns
     - +0.065 ns
     -
     -
   * - route_lane_6
     - +1.435 ns
     - +0.113 ns
     - 252
     - 101
   * - route_top_5 (no ECO)
     - +0.728 ns
     - -0.021 ns
     -
     -
   * - route_top_6
     - +0.329 ns
     - +0.125 ns
     - 1,121
     - 210

The top's setup fell from +0.728 to +0.329 ns in ``route_top_6`` because the
top was synthesized again on the lane's new views, not because of the ECO,
which moved setup by 7 ps. Detailed routing of the ECO nets ended with no
violation at either level, and the router's antenna check found none.

The stock flow's ``run`` target, which runs the script, hides its exit status
behind a pipe, so the stage removes its output database first and fails
unless the script wrote it again.
