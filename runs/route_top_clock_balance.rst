Top clock tree: aclk against clk
================================

The top's tree has to reach each lane's clock pin early by the lane's own
latency, which the lane's timing view gives as its clock tree path (0.84 to
1.10 ns at the slow corner for ``route_lane_4``, 0.93 to 1.21 ns at its
registers with the late derate), and the band's registers late enough to
meet the lanes' registers. The first tree (run
``route_top_1``) did that for ``clk`` but built ``aclk`` on its own. The AXI
registers lie near the ``aclk`` pin, so their 121 sinks were reached almost
at once::

   [INFO CTS-0901]  Latency 1541.0 - 3263.5 ps, skew 1722.5 ps   (clk, lane pins included)
   [INFO CTS-0901]  Latency 306.4 - 313.2 ps, skew 6.8 ps        (aclk)

The mean arrival at the registers was 3.23 ns for ``clk`` and 0.31 ns for
``aclk``. Every path between the two clocks is timed as synchronous, so the
start toggle into the core's synchronizer missed hold by 2.76 ns at the fast
corner, and the repair after the tree began to pad the crossings::

   0 |  0 |  0 | 0 | +0.0% | -2.763 | -124.432 | u_seq\/u_toggle_sync\/sync_stage1_q$_DFF_PN0_/D

The tree builder balances each clock alone, so the top now delays ``aclk``
itself. ``flow/top/clock_balance.tcl`` runs on the finished tree, before the
constraints are read again, and puts sg13g2_buf_4 buffers ahead of the
``aclk`` tree one at a time until its mean arrival at the slow corner is
within 50 ps of that of ``clk``. It took 27 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Mean arrival, clk (ns)
     - Mean arrival, aclk (ns)
     - Worst hold before repair (ns)
     - Hold buffers after the tree
   * - ``route_top_1``
     - 3.23
     - 0.31
     - -2.763 (toggle synchronizer)
     - 725
   * - ``route_top_3``
     - 3.71
     - 3.75
     - -0.638 (``s_axi_rready``)
     - 733

The hold buffers did not fall, because two other kinds of path need them.
Every SRAM input holds 0.91 ns at the slow corner, so each address, data and
mask bit into the four memories takes about 0.5 ns of buffers. The AXI inputs
lose 0.6 ns of hold to the constraints themselves: the ``aclk`` source latency
of -0.3 ns early and +0.3 ns late, which models the chip's skew between the
two clock pins, also spreads the external launch against the internal capture
of the same clock at the ports. The internal ``aclk`` paths get that back as
clock reconvergence credit, and the ports do not.

On the extracted top of ``route_top_3`` the registers of ``clk`` see the clock
at 3.66 to 4.05 ns at the slow corner and those of ``aclk`` at 4.33 ns (late
source latency included). The lanes' clock pins see it at 2.55 to 2.82 ns,
which puts the lanes' registers at 3.48 to 4.03 ns. Across both levels the
registers therefore lie within about 0.6 ns at most 4.05 ns after the pin,
inside the specification's 0.8 ns and 5.1 ns. The aim of about 3.5 ns is
missed by about 0.4 ns: the lanes' pins lie up to 2 mm from the clock pin.
