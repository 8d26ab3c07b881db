Top antennas under the stricter deck
====================================

The lane's abstract carries no antenna areas, so neither the router's antenna
repair nor the sign-off's antenna check sees the gates of a net that crosses
the lane boundary. The flow puts a diode beside each lane input and beside
each gate that a lane output drives. The kit's own antenna deck would pass
such nets in any case, because it takes any diffusion on a net as the gate's
diode, even a driver that only a higher metal joins.

``make antenna-strict`` writes a stricter copy of the kit's deck at run time,
with the edits that the sign-off command's notes on closing give for
ihp-sg13g2. A layer's area is then counted against a gate only while no
diffusion is joined up to that layer, and every ratio is held to the limit
without diode. The check runs the copy on the top's GDS, two threads, and
passes only if every marker is on the cumulative metal rule (Ant.b, limit 200)
with a ratio of 220 or less, the margin that those notes allow. A marker on
any other rule fails, and so does a missing GDS, a deck that stops, and a
report that can't be read or lacks any of the deck's rules.

Results
-------

Every run read a copy of ``build/flow/top/final/mir_engine.gds`` taken when
the run started, because the flow rewrote that file several times in the
same hours. The commit is the repository's at the start of each run, before
the check's own files were committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - GDS (md5, first 12)
     - Commit
     - Time
     - Markers
     - Result
   * - ``antenna_strict_1``
     - ``route_top_5``
     - ``427531ebbb30``
     - ``69b0734``
     - 16.7 min
     - 0
     - PASS
   * - ``antenna_strict_2``
     - ``route_top_6``
     - ``7b08aa9aeb41``
     - ``649828d``
     - 15.8 min
     - 0
     - PASS
   * - ``antenna_strict_3``
     - ``route_top_11``
     - ``a1273fcfe7c6``
     - ``0bea930``
     - 13.2 min
     - 0
     - PASS
   * - ``signoff_clean_2``
     - the clean build
     - ``08090df16807``
     - ``46cee5c``
     - 16.3 min
     - 0
     - PASS

The last lines of ``antenna_strict_3``::

   FIGURE antenna_strict_seconds 789
   FIGURE antenna_strict_markers 0
   FIGURE antenna_strict_failing 0
   0 markers, 0 within the allowance of 220 on Ant.b, 0 over it or on another rule
   PASS

Margin
------

A clean report says nothing about how close the nets come to the limit, so
the stricter deck was run once more on ``route_top_5`` with the Ant.b limit
lowered to 100 (``antenna_probe_1``, 15 minutes, on a scratch copy of the
deck that is not part of the check). It marked 579 gate shapes over 100,
each transistor's gate counted on its own. The worst ratio was 199.7, on a
net of the top's own logic. The worst on a net that crosses the lane
boundary was 199.6, in the station register ``bc_station_data_q[1][2]``.
Of that register's inputs only its scan input (SCD) is on a boundary net,
``bc_station_data_q[1][4]``, which drives lane input ``u_lane1/bc_data[4]``
and carries that input's boundary diode.
Every marked gate on a boundary net is a station register's input on a net
that drives ``bc_data``, ``bc_valid`` or ``scan_en`` of a lane. No gate that
a lane output drives reached 100, and neither did any gate behind a lane
input inside the lane.

.. list-table::
   :header-rows: 1

   * - Strict ratio (``antenna_probe_1``)
     - Lane-boundary nets
     - Other nets of the top
     - Nets inside the lane
     - Nets inside the SRAMs
   * - 100 to 140
     - 46
     - 233
     - 30
     - 6
   * - 140 to 180
     - 38
     - 125
     - 34
     - 0
   * - 180 to 200
     - 8
     - 51
     - 8
     - 0
   * - over 200
     - 0
     - 0
     - 0
     - 0

We take the bunching just under 200 to come from the router's antenna
repair, which works to the same limit and counts layer by layer as the
stricter deck does. That was not compared with the router's own report. The
boundary nets get no such repair, since the abstract hides the lane's side
of them, so their margin rests on the boundary diodes and on the short run
from the station registers to the lane pins. At 199.6 it is as thin as that
of the repaired nets.

Fault
-----

``make antenna-strict-fault`` builds a layout of two kit inverters at run
time, the load inside a block cell of its own as a lane's gates are. The
load's input carries 1 mm of Metal2 that starts in the block and runs on in
the top, and reaches the driver's output only through a Metal3 bridge. The
check fails on it in 2 seconds, with 12 markers (two gates of the load on
six layers) at a ratio of 832.9, all in the top cell.
The kit's own deck, run alone on the same layout, gives no marker. The
lines of the fault run::

   Ant.b_Metal2           Metal2             antenna_fault (10.71, 0.96)      832.9      200  FAIL
   FIGURE antenna_strict_markers 12
   FIGURE antenna_strict_failing 12
   the check fails on the faulty copy, as it must
   PASS

Not checked
-----------

The allowance applies to Ant.b alone, so a marker of the via rule (Ant.d,
limit 20) would fail at any ratio. None was seen. The rules Ant.a, Ant.c and
Ant.g to Ant.i run as in the kit's deck.

The margin figures are of ``route_top_5`` only. The later layouts moved the
station registers (``route_top_9`` fenced them above the lanes' port gaps),
and their margin was not measured. The markers give a gate's place and not
its net, so the nets above were found by matching places against the DEF of
the same run with a scratch script that is not part of the check.

The lane-input diodes are placed one row above the lane's top edge, at the
pin's x. That suits the lane's pins, which all lie on the north edge, but
the flow would put them far from any pin moved to another edge.

Release 2.0 margin (``antenna_probe_2``)
----------------------------------------

The same probe, the stricter deck with the Ant.b limit lowered to 100 on a
scratch copy, ran on the final 2.0 top (the layout of ``b36e5a8``, whose
routed DEF equals that of ``signoff_clean_5``; GDS md5 ``51f2b2ebdd6f``)
with two threads, in 1,549 s. It marked 2,953 gate shapes over 100 and none
over 200. This time the markers were sorted by place, not traced by net:
the lanes' data pins and the station registers that drive them sit in the
band just north of the lanes, so the markers of the top's own cell within
40 um above a lane's north edge stand for the boundary nets, and the
markers in the lane's cell within 40 um of its north edge for the lane's
side of them.

.. list-table::
   :header-rows: 1

   * - Strict ratio
     - Top, within 40 um above a lane
     - Top, elsewhere
     - Lane cell
     - SRAM cells
   * - 100 to 140
     - 347
     - 1,091
     - 226
     - 36
   * - 140 to 180
     - 109
     - 596
     - 144
     - 0
   * - 180 to 200
     - 5
     - 297
     - 102
     - 0
   * - over 200
     - 0
     - 0
     - 0
     - 0

The worst ratio near the lane boundary was 185.4 in the top's cell and
190.3 in the lane's cell within 40 um of its north edge, against 199.6 on
release 1.0's layout. The worst anywhere was 199.3, on the top's own logic
away from the lanes, where the router's antenna repair works to the same
limit. A place is not a net, so a boundary net that runs further than
40 um from the lane's edge is counted with the rest of the top; the worst
of those is 199.3 at most.

Release 2.0 margin again (``antenna_probe_3``)
----------------------------------------------

The same probe ran on the final 2.0 top, the layout of ``a21a45f`` (GDS of
the development build, md5 ``c68b32e75b5d``, whose routed DEF equals
``signoff_clean_9``'s), with two threads, in 1,529 s. It marked 2,954 gate
shapes over 100 and none over 200, sorted by place as before.

.. list-table::
   :header-rows: 1

   * - Strict ratio
     - Top, within 40 um above a lane
     - Top, elsewhere
     - Lane cell
     - SRAM cells
   * - 100 to 140
     - 201
     - 1,047
     - 328
     - 36
   * - 140 to 180
     - 128
     - 610
     - 210
     - 0
   * - 180 to 200
     - 41
     - 237
     - 116
     - 0
   * - over 200
     - 0
     - 0
     - 0
     - 0

The worst ratio near the lane boundary was 195.9 in the top's cell and
199.7 in the lane's cell within 40 um of its north edge, against 185.4 and
190.3 on the layout of ``b36e5a8``. That worst gate is the input of an
output port buffer (``output706`` to ``output708`` stand there, 24 um below
the edge in the port gap), on a net that stays inside the lane, which the
lane's own antenna repair works to the limit of 200. The worst on the
top's own logic was 197.9.
