A clock branch of its own for the lane's spare flops
====================================================

On the clean build of ``782983f`` the block's skew at the slow corner was
0.627 ns, up from 0.391 ns on the first 2.0 build, and the whole of it lay
inside the lanes: one SRAM of each lane was clocked 0.5 ns after the other
three (flat timing of ``signoff_clean_8`` on the sign-off's extraction)::

   clk u_lane0/u_hist1/u_ram0/u_macro/A_CLK  2.528
   clk u_lane0/u_hist1/u_ram1/u_macro/A_CLK  2.576
   clk u_lane0/u_hist0/u_ram1/u_macro/A_CLK  2.646
   clk u_lane0/u_hist0/u_ram0/u_macro/A_CLK  3.134

Traced back from that SRAM in the routed lane, its clock passes two
``sg13g2_buf_1`` of the tree builder's subtree for the SRAMs
(``clkbuf_8_3_0_clk``, ``clkbuf_9_3__f_clk``) and an ``sg13g2_inv_2``
(``clkbuf_6_1__f_clk``). The decap step had hung the spare clusters' clock
buffers on the nearest ungated tree net with room, and those nets were
mostly this subtree's: three cluster buffers with 775 um of wire on the
output of ``clkbuf_9_3__f_clk`` and four on that of ``clkbuf_6_1__f_clk``::

   spare clock: spare_001 from clknet_9_3__f_clk, 394.5 um from its nearest pin
   spare clock: spare_002 from clknet_9_3__f_clk, 194.82 um from its nearest pin
   spare clock: spare_006 from clknet_9_3__f_clk, 185.22 um from its nearest pin

Disconnecting the 17 cluster buffers in a scratch session of that lane
(``spare_probe_1``, placement estimates for both cases) moved that SRAM's
clock from 2.020 to 1.140 ns and brought the four SRAMs within 0.07 ns of
each other (1.073 to 1.140 ns). The same loading spread the spare flops'
own arrivals from 1.98 to 3.15 ns.

Fix
---

The spare flops now join a branch of their own from the lane's ``clk``
port, which loads no net of the built tree (``flow/decap.tcl``; the
specification, section Spare flops, gives its cells). A root
``sg13g2_buf_16`` stands beside the port, three ``sg13g2_buf_8`` at the
middle of three bands of clusters, and the clusters keep their own
``sg13g2_buf_2``. With the branch alone the spare flops arrived 0.58 ns
before the working registers at the slow corner (2.03 to 2.18 ns against
2.64 to 2.90 ns in flat timing, ``spare_branch_2``), so the step now puts
delay stages ahead of the root for that gap, picked as the top's clock
balance picks them: one ``sg13g2_dlygate4sd3_1``.

The new lane views re-rolled the top, and its first build with the branch
(``spare_branch_1``) missed flat timing at the reference stream's output::

   ref_ready (output)                      6.28    6.29   -0.01 (VIOLATED)

Its port registers arrived 0.04 to 0.09 ns after the block's mean at the
slow corner, against -0.02 to +0.02 ns before. The routed rebalance had
given the west port branch an ``sg13g2_dlygate4sd2_1`` of 0.30 ns in its
table, which came out at 0.36 ns, so that branch became the latest one, the
next round pulled every other branch after it, and the top's registers
ended 0.05 ns after the lanes'. The rebalance now leaves the two port
branches out of the latest branch and brings them last to the block's mean
over the lanes' working registers and the top's (``clock_registers`` in
the lane's figures gives the lanes' count), since the port budgets count
from that mean (``spare_branch_2``, then ``spare_branch_3`` with the delay
stage above).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``782983f`` (``signoff_clean_8``)
     - ``a21a45f`` (``signoff_clean_9``)
   * - lane SRAM clock pins, slow
     - 2.528 to 3.155 ns
     - 2.365 to 2.464 ns
   * - lane working registers, slow
     - 2.539 to 2.917 ns
     - 2.510 to 2.730 ns
   * - lane spare flops, slow / fast
     - 1.975 to 3.147 / 0.872 to 1.301 ns
     - 2.608 to 2.720 / 1.129 to 1.176 ns
   * - skew over both levels, slow / fast
     - 0.627 / 0.309 ns
     - 0.367 / 0.166 ns
   * - flat timing, setup slow / hold fast
     - +0.142 / +0.088 ns
     - +0.121 / +0.097 ns
   * - lane sign-off slack, setup slow / hold fast
     - +1.019 / +0.050 ns
     - +1.484 / +0.097 ns
   * - top sign-off slack, setup slow / hold fast
     - +0.267 / +0.095 ns
     - +0.204 / +0.097 ns
   * - least port group tolerance, fast
     - 0.84 ns (scan chains)
     - 0.87 ns (scan chains)

Both columns are flat timing on the sign-off's extraction and the
sign-off's own slack. The lane gained 0.47 ns of setup and ends with 32
fewer cells, the branch's five new ones included. The top lost 0.06 ns of setup to the new lane views, which re-rolled
its placement. The top's port branches can still end late, since a stage
only adds delay: the west one ends 0.04 ns after the top's registers at
slow (sixth design review, S1).
