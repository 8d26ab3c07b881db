Release 2.1: the abort as a metal-only fix
==========================================

Release 2.1 gives the driver an abort (``CTRL`` bit 1, ``ID`` version 2;
interface description, section CTRL, and the specification's section
Release 2.1: abort). The reason for the functional change: the driver
cannot stop a registration without the core reset, which the AXI master
does not own, and a registration can run 255 iterations of 6,957 cycles,
about 15 ms. The fix is a patch of release 2.0's routed top that rewires
its spare cells in metal, and this record covers how it was built, checked
and signed off.

The start
---------

``make signoff`` rebuilds release 2.0 from the head and compares it with the
record of the released 2.0 (``eco/release_2_0.json``, written by ``make
eco-base-record`` from a build of release 2.0 whose final DEFs equal those
of ``signoff_clean_9``): the final DEF of
each level by SHA-256 and each GDS layer by its shapes, because the GDS
header carries its write time. The record holds the top's DEF
``aa76096a...`` and the lane's ``00765499...``, and the top GDS that the
record read is the one that release 2.0's extra DRC run read (MD5
``c68b32e75b5d``, ``drc_extra_6``). Three rebuilds passed the comparison
(``signoff_clean_10``, ``rebuild_2_0_1`` and ``signoff_clean_11``), and
``eco-layout-faults`` shows it failing on a DEF with one via moved and on
GDS with one Cont or one Via1 cut moved.

The patch
---------

``eco/rtl.patch`` is the function in RTL, applied by make to a copy of
``rtl/`` under ``build/eco/src``; ``rtl/`` stays release 2.0's. Synthesis of
the patched RTL gives the changed cones, and ``eco/abort.eco`` maps them
onto 31 spare cells of clusters 161 to 164, 205, 206, 215, 216, 225 and
226, one line per pin, and moves the clock pin of the second flop of
cluster 215 as well. ``flow/abort_eco/apply.tcl`` finds every object by
name and stops on one that is missing. The route
(``flow/abort_eco/route.tcl``) holds every other net's wiring as special
nets and routes only the patch's 75 nets, and ``scripts/def_splice.py``
puts their wires into release 2.0's DEF. The final stage writes the
database, netlist, parasitics and GDS through the flow's own final steps.

Two faults of the first patch (``eco_abort_1``) were found on the way:

* Six spare outputs that it named lay under other nets' Metal2, which has
  no access point once those nets are held (``DRT-0073``). Other spares of
  the same kind took their place.
* It drove ``ID`` bits 16 and 17 where the version sits in bits 15:8.
  Sign-off's equivalence and RTL groups failed on it (``mir_engine_eco.lt1``),
  and the patch now drives bits 8 and 9.

The development build then passed the logic, timing and layout groups
(``mir_engine_eco.lt2``) and a run of every group but the decks with
``--record`` (``eco_rec_1``), which wrote the fix's row of
``runs/signoff.csv``.

What the patch changes
----------------------

From the patch, route and final stages' logs, sign-off's frozen and goals
groups and the mask comparison, on the build of ``signoff_clean_10`` (the
same DEF, ``012437cc...``, as ``signoff_clean_11``):

.. code-block:: text

   ECO: 104 pins rewired, 75 nets changed, 44 of them had wires
   [INFO DRT-0199]   Number of violations = 0.
   eco_nets_check: 24643 nets of the start held, 75 nets of the fix, 0 problems
   PASS  frozen       4 of 4 items passed, 168 s
   PASS  goals        10 of 10 items passed, 0 s
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=75
   differing layers: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0

The frozen table lists no ``except``: with ``base_layers``, ``pins``,
``pin_order`` and ``outline`` kept, the check printed no change at all
(each item ``0 changes``), so there was nothing to except. The patch's nets
are held to their count by the ``nets_rerouted`` goal, and every other
net's wiring by the final stage's net comparison.

* 0 cells added, removed, resized or moved; 75 nets rerouted, as the patch
  has routed signal nets (31 new nets; two ``aclk`` leaf nets that gained
  a moved clock pin; two spare tie nets keep no load and so no wires).
* Every other net, 24,643 of them, keeps release 2.0's pins and wiring,
  and no wire of the patch lies on Metal1 (``scripts/eco_nets_check.py``).
* Masks that change (``eco-mask-check``): Via1, Metal2, Via2, Metal3,
  Via3, Metal4, Via4 and Metal5. No layer below Via1 differs.
* The moved flops' clock (``eco-timing``): the toggle's clock arrives on a
  rising ``aclk`` edge 2 ps after the start toggle's at fast and 26 ps
  after it at slow.

The clean run
-------------

A fresh clone of ``dbca404`` beside the lock, with ``build/`` empty, ran
``make signoff`` from 00:50 to 02:33 UTC on 2026-12-25 and exited 0 after
103 minutes (``signoff_clean_11``, ``runs/signoff_clean.rst``). It rebuilt
release 2.0 equal to the record, applied the fix, and gave ``SIGNOFF PASS``
for ``mir_lane`` (setup +1.484, hold +0.097 ns), ``mir_engine`` (2.0:
+0.204 / +0.097 ns) and ``mir_engine_eco`` (2.1: +0.204 / +0.064 ns,
68.03 mW), each with the lock compared, and every project check of both
tops passed. The 2.1 top's hold slack is that of the path from
``u_seq/pending_step_q[1]`` into the synchronizer's scan input at fast
(seventh design review, R2). ``make release`` passed on the same build
(``release_6``) and ``make views`` handed off the lane and the 2.1 top
(``views_7``). CI passed on ``9f51783`` in 688 s (``ci_2_1_2``).

Extra DRC rules
---------------

The kit's extra DRC rules ran on the final 2.1 top of ``signoff_clean_10``,
whose DEF equals that of ``signoff_clean_11``, from 23:48 UTC, once the
layout was final: every deck ended with no marker and the run passed in
161 minutes (``drc_extra_7``, ``runs/drc_extra.rst``).
