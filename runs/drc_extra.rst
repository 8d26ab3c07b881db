The kit's extra DRC rules on the top
====================================

The top's sign-off runs the kit's main DRC rules only
(``[decks] extra_rules = false``), which the sign-off allows over 10,000
cells and which a release always does. The extra rules run on the top once,
in a configuration of their own (``signoff/mir_engine_drc.toml``, equal to the
top's but with the extra rules and a patience of 6), as
``signoff run signoff/mir_engine_drc.toml --only drc -j 4`` on the GDS of
``signoff_clean_1``. That GDS has the same routed DEF, byte for byte, as the
signed-off ``signoff_clean_2``; the two GDS files differ in their time stamps.
The run is ``drc_extra_1``, started at 05:50 beside the other runs of the
session, with its processes set to be the first that the kernel stops if
memory runs out.

.. list-table::
   :header-rows: 1

   * - Deck
     - Ended
     - Markers
   * - main rules (front end, back end, wells)
     - yes
     - 0
   * - extra1, extra2, extra3
     - yes, after 47 to 66 minutes
     - 0
   * - extra5 (the maximum rule set)
     - yes, after 24 minutes
     - 0
   * - extra0, extra4
     - not yet: still running after 183 minutes on one core each at 08:53,
       when this record was last written
     - none reported yet

In the first session's run (``signoff_top_1``) the same two decks had not
ended after 105 minutes on one core each, and the other four had passed.
The two open decks are what keeps the top's DRC with the extra rules open.
They could not finish in this session, and their run ends with it.
The signed-off runs checked the main rules, which found no marker in
``signoff_clean_2`` and ``release_1``.

The ECO top of release 1.1 (drc_extra_2)
----------------------------------------

The extra rules ran on the ECO top's GDS in a configuration of their own
(``signoff/mir_engine_eco_drc.toml``, equal to ``mir_engine_eco.toml`` but
with the extra rules and a patience of 12, about six hours a deck), as
``signoff run signoff/mir_engine_eco_drc.toml --only drc -j 4``. The run is
``drc_extra_2``, started at 14:45 UTC on the GDS of commit ``41b1262``
(``eco_15``, whose routed layout the clean run of ``884f918`` rebuilds),
beside the other runs of the session, with its processes first in line if
memory runs out. Three earlier starts on older ECO layouts were stopped when
the layout changed.

.. list-table::
   :header-rows: 1

   * - Deck
     - Ended
     - Markers
   * - front end, wells
     - yes
     - 0
   * - back end
     - yes
     - 6 (M2.a and M2.b, on the lanes' north edge at y = 1,008.1 um), the
       same six that the main rules' run of ``signoff_eco_6`` wrote, made by
       sign-off's black-box copy of the lanes (below)
   * - extra1, extra2, extra3, extra5
     - yes, within 32 minutes
     - 0
   * - extra0, extra4
     - not yet: still running after 2 hours 16 minutes on one core each at
       17:01 UTC, when this record was last written
     - none reported yet

The six markers lie in ``u_lane0``, ``u_lane2`` and ``u_lane3`` at lane x =
529.815 to 529.82 um and y = 989.245 to 989.375 um, a Metal2 jut 5 nm wide and
0.13 um tall (M2.a) with a 45 nm notch above it (M2.b). ``u_lane1`` has none.
The jut is the router's patch on the Metal2 wire of the lane net
``cfg_trial1[7]`` (lane DEF, ``RECT ( -105 145 -100 275 )`` at ``( 529920
989100 )``), which fills the gap between the pads of the via cells
``VIA_Via2_YX`` below and ``VIA_Via1_YY`` above. With both pads in place the
wire's edge is continuous, so the lane and its own sign-off copy are clean
there. The top's sign-off copy in ``signoff_clean_4`` (``drc/checked.gds``)
keeps of each lane only the metal within 3 um of a top shape on the same
layer. It judges the lane's own wires and patches as merged polygons and each
via pad on its own, and against the lane's GDS this rule gives the copy
exactly on Metal2 to Metal5 of all four lanes. A top Metal2 wire just north of
the lane's edge (``cfg_station_q[0][12]``, ``bc_station_data_q[2][70]``,
``cfg_station_q[3][16]``) comes within 2.4, 1.5 and 2.0 um of the wire's north
end, so the copy keeps the wire with its patch 16 um further south but drops
the two via pads there. In ``u_lane1`` the nearest top Metal2 is 4.8 um away
and the wire is not kept. A width and space query on the lane's Metal2 without
its via cells gives exactly these two markers, and on the whole lane none. The
markers are therefore a tool item, made by the sign-off command's own
black-box copy, and the layout needs no change. Sign-off does not count them
(``drc_violations`` 0) and passes, so no pending row is written. Because a
marker inside a lane's outline goes uncounted, a real one there would show
only in the report, which must be read.

As on release 1.0's top, extra0 and extra4 are the decks that do not end
within a session's remainder. This run started late in the session, because
the ECO layout was final only then, and it ends with the session. It should
be started again at the beginning of a session and given the six hours.

Release 1.1's top again (``drc_extra_3``)
-----------------------------------------

The run was started again at the beginning of the next session, on the GDS
of the clean build of ``884f918`` (``signoff_clean_4``, GDS sha256
``a1b2985ff1ac``), with the same configuration and four threads. The decks
that had ended before ended again with the same results (front, wells and
extra1, 2, 3 and 5 with no marker, back with the six black-box markers above).
extra0 ended after 2 hours 46 minutes with no marker. extra4 was still
running when last read, after 3 hours 40 minutes of one core, and the
session's end stopped it without a result. Release 1.1's extra4 deck is
therefore still not run to its end.

Release 2.0's top (``drc_extra_4``)
-----------------------------------

``signoff run signoff/mir_engine_drc.toml --only drc -j 3`` on the final
2.0 layout (the routed top of ``b36e5a8``, whose DEF equals that of
``signoff_clean_5`` and ``signoff_clean_6``; GDS md5 ``51f2b2ebdd6f``,
from a worktree of ``d2a1953`` whose configuration is the same), started at
04:22 UTC before the clean runs, with patience 12. Two earlier starts on
layouts that the reset tree and the lane budgets then changed were stopped.

.. list-table::
   :header-rows: 1

   * - Decks
     - Ended
     - Markers
   * - extra4
     - yes, in 43 minutes (2,563 s)
     - 0
   * - extra1
     - yes, in 56 minutes
     - 0
   * - extra2, extra3
     - yes, in 77 and 80 minutes
     - 0
   * - extra0
     - yes, in 2 hours 1 minute (7,252 s)
     - 0
   * - extra5
     - yes, in 38 minutes
     - 0
   * - wells, front end
     - yes, in 8 and 37 minutes
     - 0
   * - back end
     - yes, in 34 minutes (2,045 s)
     - 0: the six black-box markers of 1.0 and 1.1 are not made on this
       layout

The run passed (``PASS drc, 862 KLayout rules``) and exited 0 after 197
minutes, at 07:40 UTC. For the first time every extra deck of the top ran
to its end, extra0 and
extra4 among them, on three threads beside the two clean runs. A deck's
time here is its wall time while the clean runs and CI shared the machine.

Release 2.0's final top (``drc_extra_6``)
-----------------------------------------

``signoff run signoff/mir_engine_drc.toml --only drc -j 3`` on the top of
``938a55e`` (GDS md5 ``c68b32e75b5d``; its routed DEF equals that of
``signoff_clean_9`` of ``a21a45f``), from a copy of that commit and its
final files, started at 16:16 UTC with patience 12, once the layout was
final and before the development sign-off's top run. Two earlier starts
were stopped: one at 15:29 on a layout that the spare branch's delay stage
then changed, and one at 15:33 on the layout of ``6057bce``, whose DEF
differs from the final one only in the names of two rebalance stages
(``drc_extra_5`` covered the layout of ``782983f``).

.. list-table::
   :header-rows: 1

   * - Decks
     - Ended
     - Markers
   * - extra4
     - yes, in 46 minutes
     - 0
   * - extra1
     - yes, in 56 minutes
     - 0
   * - extra2, extra3
     - yes, in 71 and 76 minutes
     - 0
   * - extra0
     - yes, in 2 hours 0 minutes
     - 0
   * - extra5
     - yes, in 39 minutes
     - 0
   * - wells, front end
     - yes, in 8 and 37 minutes
     - 0
   * - back end
     - yes, in 31 minutes
     - 0

The run passed (``PASS drc``, 862 KLayout rules, 0 shapes of the database
missing from the GDS) and exited 0 after 194 minutes (11,614 s), at 19:30
UTC. Every deck ended with no marker, extra0 and extra4 among them. A
deck's time here is its wall time beside the development
and clean sign-off runs, the release bars and CI.

Release 2.1 (drc_extra_7)
-------------------------

The extra rules ran on the final top of release 2.1 in a configuration of
its own (``signoff/mir_engine_eco_drc.toml``, equal to the fix's but with
the extra rules and a patience of 12), as ``signoff run
signoff/mir_engine_eco_drc.toml --only drc -j 3``, on a copy of the build of
``signoff_clean_10`` (final DEF ``012437cc...``, equal to
``signoff_clean_11``'s). A first start on the development build, at 22:47
UTC on 2026-12-24, ended with its session about an hour later before any
deck had reported, and the machine was replaced with its log
(``drc_extra_eco_0``). The second started at 23:48 UTC, beside both clean
runs, the release bars and CI, with its processes set to be the first that
the kernel stops if memory runs out. Times are the decks' result files'
times from the start:

.. list-table::
   :header-rows: 1

   * - Decks
     - Ended
     - Markers
   * - extra4, extra1
     - yes, in 42 and 47 minutes
     - 0
   * - extra0, extra2
     - yes, in 1 hour 40 minutes and 1 hour 42 minutes
     - 0
   * - wells, extra3
     - yes, in 1 hour 49 minutes
     - 0
   * - extra5
     - yes, in 2 hours 13 minutes
     - 0
   * - front end
     - yes, in 2 hours 22 minutes
     - 0
   * - back end
     - yes, before the run's end at 2 hours 41 minutes
     - 0

The run passed (``PASS drc``, 3 of 3 items, 9,659 s in the group) and
exited 0 after 161 minutes, at 02:29 UTC. extra0 peaked at about 16.8 GB of
memory.

Release 3.0 (drc_extra_8)
-------------------------

The extra rules ran on release 3.0's final top in their own configuration
(``signoff/mir_engine_drc.toml``, patience 12), as
``signoff run signoff/mir_engine_drc.toml --only drc -j 3`` on a clone of
``3feb9dd`` with a copy of its build (top DEF ``52bbc413...``, which the
clean run ``signoff_clean_13`` rebuilds byte for byte). It started at 08:59
UTC, once the layout was final, beside the clean run, CI and the release
bars, with its processes first in line if memory ran out. An earlier start
on the layout before the design review's fixes (``drc_extra_8a``, from
08:09) was stopped at 08:58 with extra1, extra2 and extra4 ended and no
marker.

.. list-table::
   :header-rows: 1

   * - Decks
     - Ended (from the start)
     - Markers
   * - extra4, extra1
     - 34 and 39 minutes
     - 0
   * - extra0, extra2
     - 1 hour 25 minutes and 1 hour 29 minutes
     - 0
   * - wells, extra3
     - 1 hour 34 and 1 hour 35 minutes
     - 0
   * - extra5
     - 1 hour 53 minutes
     - 0
   * - front end
     - 2 hours
     - 0
   * - back end
     - 2 hours 19 minutes
     - 0

The run passed (``PASS drc``, 3 of 3 items, 8,332 s in the group) and
exited 0 after 138 minutes, at 11:18 UTC. Sign-off notes that it did not
check density.

Release 3.1 (drc_extra_9)
-------------------------

``signoff run signoff/mir_engine_drc.toml --only drc -j 3`` ran on the
final 3.1 top of the development build (DEF ``c05e28f2``, equal to
``signoff_clean_14``'s) from 20:21 to 20:41 UTC, beside the clean run's
project checks and the release bars. Every deck ended, each extra deck with
no marker:

.. list-table::
   :header-rows: 1

   * - Decks
     - Ended (from the start)
     - Markers
   * - extra1, extra4
     - 5 and 6 minutes
     - 0
   * - extra2, extra3, wells
     - 10, 11 and 13 minutes
     - 0
   * - extra5, front end
     - 14 and 16 minutes
     - 0
   * - extra0
     - 18 minutes
     - 0
   * - back end
     - 20 minutes
     - 8, all inside the lanes' outlines

The run passed (``PASS drc``, 3 of 3 items) and exited 0 after 20 minutes.
The eight back-end markers (four ``M2.a``, four ``M2.b``) lie at the same
spot of each lane, lane coordinates (478.66, 1,083.3), on the lane's own
Metal2 wire from a Metal4 pin down to an antenna diode. Sign-off counts the
lane as a black box that its own run checks, and the lane's run has no
marker there. The checked GDS that sign-off writes for the top holds the
lane's shapes that reach near its edge: this wire, which runs from 0.7 um
to 9.3 um inside the lane, is copied whole, but the Via2 cell at its lower
end is not, so the enclosure that evens the wire's edge in the full GDS is
missing there and leaves a 5 nm step, which the deck marks. In the final
GDS the enclosure is in place.
The same markers are in the main rules' back-end deck of the top's
sign-off, which passes. Release 3.0's runs were not read for them. Sign-off
notes that it did not check density.
