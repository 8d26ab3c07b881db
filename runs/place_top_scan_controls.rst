Top placement: scan controls and resets in the flow
===================================================

The first placement of ``mir_engine`` (``place_top_1``) missed setup by
2.19 ns, with 536.5 ns of total negative slack, all on three kinds of path
that exist only because the flow leaves ``scan_en`` and ``test_mode`` free::

   u_loader/win_wdata_q[23]$_DFFE_PP0P_/RESET_B   8.17   9.51   -1.34 (VIOLATED)
   u_lane1/rst_n (mir_lane)                        5.41   7.60   -2.19 (VIOLATED)
   u_lane2/scan_en (mir_lane)                      4.98   5.96   -0.97 (VIOLATED)

``test_mode`` selects the bypass of the reset synchronizers, so with it free
every reset pin of the top became a recovery endpoint of a path from the
``test_mode`` port, and ``rst_n`` reached every register and every lane within
one core period. ``scan_en`` at half the core period could not cross the 4 mm
row of lanes in time for the lanes' own 3.5 ns budget at their pins. In
functional mode both controls are held at 0, and in shift mode at 1, so none
of these paths is timed at sign-off in this form.

The flow still leaves both controls free, so that the scan paths get hold
repair, but bounds every path from them by 20 ns, half the shift period. The
reset bound stays at one core period in functional mode, where the reset ends
at the synchronizers, and is 20 ns in shift mode, where the tester holds the
reset through the shift. A first try with a false path from ``test_mode``
(``place_top_2``) left the lanes' ``test_mode`` pins unconstrained, which the
flow check caught::

   check failed: There are 4 unconstrained endpoints. u_lane0/test_mode ...

.. list-table::
   :header-rows: 1

   * - Run
     - Constraint on the scan controls in the flow
     - Setup WNS (ns)
     - Setup TNS (ns)
   * - ``place_top_1``
     - input delay only
     - -2.193
     - -536.5
   * - ``place_top_2``
     - false path from ``test_mode``
     - -0.900
     - -2.4
   * - ``place_top_3``
     - 20 ns bound from ``test_mode``
     - -1.026
     - -3.3
   * - ``place_top_4``
     - 20 ns bound from both
     - 0.573
     - 0.0

Two things stay open. The synchronized core reset reaches the lanes' ``rst_n``
pins with 1.24 ns to spare in ``place_top_4`` but missed them by 0.45 ns in
``place_top_3``, because one net feeds all four lanes and every register of
the top, and its margin depends on how repair buffers it. A reset station
above each lane's port gap would take it off the critical list. The stock
floorplan step also removes 24 bits of the readout station registers that
nothing reads. The timing rests on the lanes' placed views and on placement
estimates, and nothing was routed.
