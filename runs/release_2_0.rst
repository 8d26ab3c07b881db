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
