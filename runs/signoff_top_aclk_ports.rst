Top sign-off timing: hold at the AXI outputs
============================================

The first timing checks of the routed top (``signoff_top_timing_1`` on
``route_top_3``) passed setup, but hold failed at the AXI read data outputs
in every mode and corner::

   fail output_hold/func/fast_1p32V_m40C: -0.43512 ns (at least 0),
        u_axi/rdata_q[29]$_DFFE_PP0P_/Q to s_axi_rdata[29]; 42 of 120 endpoints miss

The path starts and ends on ``aclk``. Its launch took the early source
latency of ``aclk`` (-0.3 ns) and its reference register the late one
(+0.3 ns), and the timer gave no reconvergence credit for the range, nor for
the 27 balance buffers and the tree that both ends share::

   -0.3000   -0.3000   clock source latency      (launch)
    0.3000    0.3000   clock source latency      (reference register)
    0.0000    1.8838   clock reconvergence pessimism

The router's own timer credits both (0.75 ns of reconvergence on the same
path), so the flow saw these outputs meet hold and left them alone.

The source latency range stood for the chip's skew between the ``clk`` and
``aclk`` pins, which is at most 0.3 ns either way. That skew lies between
the two clocks. A port or register path on ``aclk`` alone sees the same pin
edge at both ends, so charging the range there was a fault of the
constraints. ``constraints/mir_engine.sdc`` now adds the 0.3 ns to the
uncertainty of the paths from ``clk`` to ``aclk`` and back (0.56 ns for
setup, 0.35 ns for hold) and drops the range. Each path between the clocks
is charged exactly as before, once, and every other path as with any clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin skew between the clocks as
     - Worst setup (ns)
     - Worst hold (ns)
     - AXI outputs missing hold
     - Hold buffers in the flow
   * - ``route_top_3``, ``signoff_top_timing_1``
     - source latency range on ``aclk``
     - 0.708
     - -0.435
     - 42 of 120
     - 1,387
   * - ``route_top_4``, ``signoff_top_timing_2``
     - uncertainty between the clocks
     - 0.529
     - 0.046
     - 0
     - 774

The AXI inputs had also lost 0.6 ns of hold to the range, which the flow had
padded with buffers. Those went too, and so did the hold buffers behind them
(1,387 before, 774 after). The tree of ``route_top_4`` came out shorter than
that of ``route_top_3`` (mean arrival 2.91 ns against 3.71 ns at the slow
corner), so the setup slacks of the two runs are not comparable on this
account alone.
