Release 2.0: a new base of both levels
======================================

Release 2.0 rebuilds both levels from RTL with the port registers of release
1.1 in ``rtl/`` (section Release 2.0: the port registers of the RTL freeze
record), spare clusters and decap in both levels (``runs/spares_decap.rst``),
standalone hand-off constraints (``runs/handoff_sdc.rst``) and the top's
clock tree built to the plan in the specification, section Clock tree. This
record covers the clock tree and the closure of the top.

The clock tree
--------------

The first tree to the plan (``route_top_20_6``) reached the lanes through
seven cells and the top's flops through 10 to 21, but its register tree
arrived 1.3 ns ahead of the lanes at the slow corner, and the tree builder,
grown from the head alone, left the nets behind the clock gates unbuffered
(max level 170). Listing the gates' nets fixed that, and the gates were fixed
beside the head so that their branches start at the band's centre. Four
problems then took most of the work:

* The builder does not balance the nets it is given against one another. A
  branch per gate and a free branch, each balanced at its head by shared
  stages, replaced the single head (``flow/top/clock_balance.tcl``).
* The stream port registers sat at the early end of the free branch, 0.32 ns
  early at the slow corner and 0.11 ns late at the fast one against the
  mean, which cost the reference stream its setup. They got branches of
  their own, a chain of buffers to each edge.
* The balance at the tree step works on placement estimates, and the routed
  branches differed from them by up to 1.3 ns. The first two of the top's
  four ECO rounds now balance the branches again on the routed parasitics
  (``flow/top/clock_rebalance.tcl``), and the ECO rounds extract as the
  sign-off does (the kit's OpenRCX rules and its cut resistances). Before
  that, the flow saw the top at +0.010 ns of setup where sign-off saw
  -0.133 ns (``mir_engine.t20``).
* Both balance steps took a gated branch's arrival at the gate's clock pin
  instead of at its registers, about 1 ns early, so sign-off found the port
  registers 0.78 to 0.97 ns ahead of the mean (``mir_engine.t24`` to
  ``t26``). Walking through the gates fixed it: ``mir_engine.t27`` passed
  sign-off's slack and clocks on the development build, with setup +0.077
  and hold +0.114 ns.

Two names tripped sign-off on the way. The trunk's cells and nets first
shared their names, and the sign-off's parasitics then lost those nets (a
buffer chain timed with no wire), so every cell now takes ``_buf`` after
its net's name. The spare flops, first on the free branch, took all its
leaves' room under the fanout limit; they now have a branch of their own
from the root, balanced like the others because sign-off's mean counts
them.

Closure on the sign-off's extraction (2026-12-24)
-------------------------------------------------

The machine was replaced between sessions, and every result below was
rebuilt from the committed files. The development build of ``dfcd7df``
(``dev_2_0_1``) repeated the last miss of the session before, and showed a
second:

* The top's sign-off setup was -0.009 ns at ``ref_data[41]`` to
  ``u_ref_port/data_q[41]``, where the flow's own final timing saw
  +0.097 ns on the same layout and parasitics. The port budgets count from
  the register nearest the mean clock arrival. The flow times both corners
  in one session and takes the register nearest both means; sign-off times
  one corner at a time and takes the one nearest that corner's mean. The
  two picks' late arrivals at the slow corner lay 0.09 ns apart (3.077 ns
  at ``u_search/half_score_q[1][19]`` against 2.987 ns at
  ``bc_trunk_data_q[12]``).
* The routed lane read 54.6%. Its ECO round had found 28 endpoints under
  the hold margin and added 245 buffers, 184 of them after every endpoint
  met it: the router's hold repair pads endpoints that meet the margin
  unless told not to.

The next build (``route_top_trim_1``, ``5cdcb66``) made the ECO round's
hold repair mend only the endpoints that miss the margin (a setting of the
router in ``tools/layout.mk``), raised the trim's target to 0.25 ns for the
0.09 ns above, and added a fifth ECO round at the top that repairs nothing
and only trims, on the parasitics of the fourth round's routes. The lane
read 54.4% and sign-off's slack and clocks passed on the top at +0.253 ns
of setup and +0.077 ns of hold (``mir_engine.t30``).

The reset fan-out was then built to its plan (specification, section Reset
tree), in four trial builds:

* ``reset_tree_1``: the planned tree was rebuilt by the repairs that follow
  placement: they resized its leaves to drive 1 and hung 100 fanout
  buffers on its nets, 4 to 22 levels in all.
* ``reset_tree_2``: with the tree's cells and nets marked do-not-touch, it
  kept its four levels. On the new placement the tree builder chose skew
  on purpose for the register tree (about 0.2 ns on each gated branch, its
  message that the tree "has skew on purpose"), which took 350 more clock
  cells, 147 of them ``buf_1`` leaves. The plan's arrivals hold only for
  balanced branches, so the top's tree now asks for none (``-max_skew 0``
  through ``CLOCK_SKEW_LIMIT``): 897 clock cells.
* ``reset_tree_3``: the trim then took ``u_ref_port/valid_q`` to 0.027 ns
  of hold. It shortened a delay cell on the path to ``ready_q``, which also
  feeds ``valid_q``, and checked the hold of ``ready_q`` alone. The trim
  now keeps every endpoint of the design at the margin or above its worst
  hold before the swap.
* ``reset_tree_4`` (``d2a1953``): sign-off's slack, clocks and electrical
  checks passed at +0.066 / +0.099 ns (``mir_engine.t33``), the reset
  tree's slews and loads among them.

The full ``make signoff`` of ``d2a1953`` (``dev_2_0_4``) passed every
sign-off check of both levels but the record, and every project check but
one: the lane budgets in place, where ``u_lane3``'s ``bc_*`` inputs arrived
0.001 ns ahead of the lane's mean at the fast corner. The lane is closed
for inputs no earlier than its mean; the top's hold repair meets the lane
view's hold checks, which lie about the lane's own hold margin ahead of
that mean, and so left every lane's broadcast and configuration inputs
within 0.04 ns of the budget. The top's repair rounds now put a delay cell
ahead of each lane data input under 0.05 ns from its lane's mean at the
fast corner (``flow/top/lane_budgets.tcl``; 417 cells in the first round,
none later). On ``b36e5a8`` (``route_top_lane_budgets_1``) sign-off read
+0.138 / +0.103 ns and flat timing +0.073 ns of hold, with the least lane
input budget at +0.065 ns.

Before and after
----------------

Release 1.1 was rebuilt from ``884f918`` on this machine for the before
column (its lane and ECO top, with the clock census and the clock power
script of this commit run on them; ``clock_power_1_1``). The after column
is the clean build of release 2.0 (``signoff_clean_9``, ``a21a45f``); the
first 2.0 build (``signoff_clean_5``) is given beside it where it differs
much. The census counts cells from the ``clk`` pin (``make
clock-census-top``, ``make clock-census-lane``); insertion and skew come
from the flat timing of both levels on the sign-off's extraction; the clock
network's power is that of the cells in the sign-off power run's clock
group, in the workload run at the typical corner
(``scripts/clock_power.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``884f918``)
     - 2.0 (``a21a45f``)
   * - top clock cells by size
     - 1,221: ``buf_1`` 93, ``buf_2`` 13, ``buf_4`` 88, ``buf_8`` 46,
       ``buf_16`` 7, ``inv_1`` 31, ``inv_2`` 125, ``inv_4`` 561, ``inv_8``
       234, ``inv_16`` 14, delay cells 4, clock gates 5
     - 1,028: ``buf_1`` 5, ``buf_2`` 45, ``buf_4`` 10, ``buf_8`` 44,
       ``buf_16`` 104, ``inv_1`` 17, ``inv_2`` 167, ``inv_4`` 347, ``inv_8``
       212, ``inv_16`` 52, delay cells 20, clock gates 5 (899 in the first
       build)
   * - cells from ``clk`` to the top's registers
     - 30 to 38
     - 15 to 19, the 460 spare flops included
   * - to the top's SRAM clock pins
     - 29
     - 17
   * - to the lane clock pins
     - 20
     - 7
   * - from ``aclk`` to its registers
     - 25
     - 9
   * - lane clock cells
     - 361 (``inv_4`` 166, ``inv_8`` 102, 15 each of ``buf_1``, ``buf_4``,
       ``buf_8``, ``inv_2``), 11 to 14 cells to its registers
     - 376 (``inv_4`` 191, ``inv_8`` 82, ``buf_2`` 27, ``buf_8`` 27,
       ``buf_1`` 11, ``buf_4`` 11, ``inv_2`` 9, ``buf_16`` 5, ``inv_1`` 3,
       ``inv_16`` 1, one delay cell, clock gates 8), 4 to 15 cells to its
       1,610 registers, the 17 spare flops at 4 on their own branch
   * - insertion over both levels, slow
     - 2.537 to 3.200 ns (``signoff_clean_4``)
     - 2.365 to 2.732 ns for ``clk``, 2.584 to 2.603 ns for ``aclk``
   * - insertion over both levels, fast
     - 1.128 to 1.351 ns
     - 1.005 to 1.171 ns for ``clk``, 1.096 to 1.109 ns for ``aclk``
   * - skew over both levels, slow / fast
     - 0.663 / 0.223 ns
     - 0.367 / 0.166 ns (0.391 / 0.207 ns in the first build, 0.627 /
       0.309 ns on ``782983f``)
   * - clock network power, top / lane
     - 5.542 / 2.176 mW
     - 7.649 / 2.347 mW
   * - top core reset
     - 647 buffers (``buf_1`` 475, ``buf_2`` 162, ``buf_4`` 10), 4 to 19
       buffers to a reset pin
     - 484 buffers (``buf_2`` 413, ``buf_4`` 60, ``buf_8`` 9, ``buf_16``
       1, ``buf_1`` 1), 5 to every reset pin
   * - lane reset
     - 287 buffers (``buf_1`` 148, ``buf_2`` 132), 3 to 14
     - 232 buffers (``buf_2`` 196, ``buf_4`` 31, ``buf_8`` 5), 6 to every
       reset pin

The top's tree has 193 fewer cells and half the depth, and its balance is
about 40 shared stages (20 delay cells and 20 ``buf_2``) at the heads of
the branches, of the register tree, of the trunk and after the ``aclk``
pin, with no per-leaf chain. Its power is higher, not lower: the branch of
the 460 clocked spare flops took about 2.5 mW in the first build (109
cells), and the trunk and branch heads are ``buf_16`` (104 of them,
against 7). Without the spare branch the top's clock network would draw
about 5 mW. The leaves came out with more ``inv_2`` than in the first
build (167 against 22); the decap bands, new since that build, change the
placement that the tree builder starts from. The lane's tree came out of
the same tree builder with the same settings as in 1.1, and the spare
flops' branch adds five cells (a delay cell, a root buffer and three group
buffers) ahead of the 17 clusters' own ``buf_2``.
