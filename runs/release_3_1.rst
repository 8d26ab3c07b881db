Release 3.1: the start's copy decision in one flop
===================================================

Release 3.1 mends a reset-domain crossing in the sequencer and lays the top
out again on release 3.0's floorplan. Function, cycle counts, latencies,
outline and pins are 3.0's; the lane's layout is 3.0's, DEF for DEF.

The case
--------

The AXI reset clears the start's transfer end in the core (the toggle's
synchronizer, ``seen_q`` and ``armed_q``) asynchronously, through
``transfer_rst_n``. On the copy edge, ``ready_q``, ``state_q`` and
``timer_q``, which only the core reset clears, each took ``start_seen``
through logic of its own. With ``aresetn`` falling inside that edge's
capture window they could resolve apart; with ``ready_q`` at 0 and the
sequencer still idle, both toggles stood at 0 after the reset, no start
came again, ``STATUS.READY`` stayed low and every START got ``SLVERR``
until a core reset. Zero-delay simulation cannot show it, since every
register sees one value at the edge.

The mend takes the copy decision into ``copy_q``, a flop of the core reset
alone, and only ``copy_q`` reaches the phase machine. The pending
registers, ``seen_q`` and ``armed_q`` still load on the copy edge, and
``WINDOW`` is one cycle shorter, so the commit stays three cycles after the
copy and every cycle at the ports is 3.0's.

The check
---------

``make reset-crossings`` (``scripts/reset_crossings.py``) traces the
synthesized top with the lanes' netlist linked in and lists every register
that takes data, through logic, from a register that a reset clears while
it does not. Each crossing needs an entry and reason in
``checks/reset_crossings.toml``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - ``rdc_1``
     - synthesized top of ``98873f8`` (release 3.0's RTL), with the review
       of the mended design
     - FAIL: 31 crossings, 6 without a reason, all of them ``ready_q``,
       ``state_q`` and ``timer_q`` taking ``seen_q`` or the toggle
       synchronizer's second stage (``aresetn``); the ``copy_q`` entry
       matched nothing
   * - ``rdc_2``
     - synthesized top of ``28c3b01``
     - PASS: 9,936 registers, 27 crossings, each with its reason
       (``copy_q``, ``commit_q``, the pending configuration,
       ``abort_toggle_q``, ``bresp_q`` and ``rdata_q``)
   * - ``rdc_fault_1``
     - the same, with the review's ``copy_q`` entry left out
       (``make reset-crossings-fault``)
     - the check fails with the copy flop's two crossings unreviewed, as it
       must

The bench of both levels (``make bench``: lock, design, bench, coverage and
mutants) passed on the mended RTL with the abort and reset cases unchanged
(``bench_3_1_1``), among them the abort written three ``aclk`` cycles after
its start, which the core still takes.

Layout runs
-----------

Both levels were built again from an empty build folder on this machine.
The lane's final DEF equals 3.0's (``4549aae2``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``layout_3_1_1``
     - ``28c3b01``
     - top: global route with 2 gcell edges over the derated capacity, both
       with free tracks; detailed route with no violation; flow setup
       +0.090 ns at slow, hold +0.104 ns at fast
   * - ``signoff_3_1_1``
     - ``28c3b01``
     - lane ``SIGNOFF PASS``; top every check but ``record`` (wire length
       2.28 m against 3.0's 2.23 m, 7,138 excepted endpoints against
       7,136), then ``SIGNOFF PASS`` with ``--record`` (+0.111 / +0.105 ns,
       68.24 mW)
   * - ``checks_3_1_1``
     - ``28c3b01``
     - flat timing +0.141 / +0.096 ns; the views' lane budget table failed:
       the hold requirement outside the readout pins of ``u_lane0`` and
       ``u_lane3`` lay 5 ps after the lane's mean at fast (``output_min``
       -0.005 ns). The top clocked those station registers up to 0.06 ns
       after the lanes' mean, and its hold repair meets the lane view's own
       checks, which cannot see the budget. ``equiv-lane`` had no input,
       since this build had not run ``place-lane``.
   * - ``layout_3_1_2``
     - ``3ac7bb6``
     - the top's ECO rounds now also put a delay cell ahead of the station
       registers of each readout output whose hold requirement lies less
       than 0.05 ns before the lane's mean: 24 cells (22 in the second
       round, 2 in the third); flow setup +0.072 ns, hold +0.103 ns;
       flat timing on the flow's parasitics put the least readout figure at
       0.061 ns
   * - ``signoff_3_1_2``
     - ``3ac7bb6``
     - top ``SIGNOFF PASS`` with ``--record``: +0.098 / +0.104 ns,
       68.24 mW
   * - ``checks_3_1_2``
     - ``3ac7bb6``
     - all 14 project checks pass: flat +0.131 / +0.095 ns, skew 0.340 /
       0.173 ns, ports 0.92 ns or more, lanes' budgets least 0.066 ns,
       hand-off within 0.3 ps, strict antennas with no marker

The port branches came out of routing late on this layout. The balance after
the tree led them by 0.15 ns, as in 3.0; after routing the first ECO round
measured them 0.147 ns (east) and 0.104 ns (west) after the block's mean,
and a balance stage only adds delay, so they end 0.152 and 0.108 ns after it
(3.0: 0.009 and 0.001 ns). Every port group with a hold check still
tolerates 0.92 ns or more of neighbour skew at fast (``port_timing_10``).
Why routing moved them further than on 3.0 was not analysed; it stays open.

The noise estimate on the top's reset root (RSZ-9971) reads 0.72 of the
supply on this layout, against 0.73 on 3.0's. The design repair put one
buffer on the top's leg from the reset's driver to the tree's root (four on
3.0's top); the lane's leg keeps its six.

Clean run and release
---------------------

One clean ``make signoff`` of ``3ac7bb6`` from a fresh clone beside the lock
(``signoff_clean_14``, ``runs/signoff_clean.rst``) rebuilt both levels to
the same final DEFs as the development build, gave ``SIGNOFF PASS`` for
``mir_lane`` and ``mir_engine`` with the lock compared and the die goal
met, passed all 14 project checks, and exited with status 0 after 34
minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (``signoff_clean_13``)
     - 3.1 (``signoff_clean_14``)
   * - sign-off setup / hold, top
     - +0.116 / +0.098 ns
     - +0.098 / +0.104 ns
   * - sign-off setup / hold, lane
     - +1.418 / +0.085 ns
     - +1.418 / +0.085 ns
   * - flat setup (slow) / hold (fast)
     - +0.087 / +0.044 ns
     - +0.131 / +0.095 ns
   * - insertion at most, slow / fast
     - 2.87 / 1.24 ns
     - 2.91 / 1.27 ns
   * - skew, slow / fast
     - 0.223 / 0.180 ns
     - 0.340 / 0.173 ns
   * - least port group neighbour skew, fast
     - 0.87 ns
     - 0.92 ns
   * - static IR drop, lane / top
     - 0.113% / 0.118%
     - 0.113% / 0.099%
   * - power
     - 68.44 mW
     - 68.24 mW
   * - mutants, top (general, control)
     - 27 / 16 of 30 / 20 (``release_8``)
     - 26 / 16 of 30 / 20

The top's general draw differs from 3.0's because the RTL changed; its
survivors are mutants 7, 15, 23 and 30 (one more, 28, set aside), each
with its reason in ``doc/verification.rst``.

On the same build ``make release`` passed for both levels (``release_9``,
exit 0 in 19 minutes; the lane's control draw 15 of 20 with the design
bench alone), and ``make views`` collected both levels in ``build/views``
(``views_9``): the lanes' budgets in place use at most 1.54 of 3.5 ns, and
the least delay outside is 0.07 ns. The kit's extra DRC rules ran on the
final top in 20 minutes with no marker in any extra deck (``drc_extra_9``,
``runs/drc_extra.rst``). Every planted fault of the project checks fails
its check, the new ``reset-crossings-fault`` among them (``faults_3_1_1``).
CI passed on a fresh clone of ``3ac7bb6`` with an empty ``HOME`` in 383 s
(``ci_3_1_1``), with the reset-crossings check of the synthesized top.

Not checked here: the noise estimate on the top's reset root has no
sign-off counterpart (design review, E12), and the reasons in the crossing
review are argued from the RTL, not proven by a tool.
