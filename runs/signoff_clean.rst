Clean sign-off of both levels
=============================

The design is signed off by one ``make signoff`` from a fresh checkout with
``build/`` empty. It synthesizes and lays out the lane and the top to GDS,
writes the lane's and the top's views, runs the whole sign-off of the lane and
then of the top, and then the project's own checks (``make checks``).

signoff_clean_1
---------------

Commit ``aff93db``, started 05:43 and ended 06:36. Both levels passed their
sign-off, and every project check passed but the lane's equivalence, which
stopped before it ran:

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults
   missing input /work/clean/build/flow/lane/placed/mir_lane.def (make place-lane)
   FAIL

The lane's equivalence check reads the netlist of the placed lane, which the
placed lane's check writes. ``make signoff`` built the lane through its final
step without that check, which only CI and ``make place-lane`` had run before
on a build that already held it. ``make signoff`` now runs ``place-lane``
first (commit ``46cee5c``).

signoff_clean_2
---------------

Commit ``46cee5c``, from a fresh clone with ``build/`` a link to an empty
folder, started 06:35. The routed DEFs of both levels are equal, byte for
byte, to those of the development build and of ``signoff_clean_1``, so the
flow repeats exactly.

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - mir_lane
     - mir_engine
   * - setup slack, slow corner
     - +1.429 ns
     - +0.251 ns
   * - hold slack, fast corner
     - +0.118 ns
     - +0.119 ns
   * - static IR drop
     - 0.102%
     - 0.113%
   * - power, workload run
     - 11.31 mW
     - 60.97 mW (the four lanes included)
   * - clock latency and skew at the level's own registers, slow corner
     - 1.17 ns, 0.20 ns
     - 2.99 ns, 0.33 ns
   * - placed cells, cell area
     - 10,831, 186,903 um2
     - 23,682, 400,848 um2
   * - utilization
     - 54.0%
     - 72.6% (lanes counted as macros)
   * - die
     - 1,000.8 x 1,005.48 um
     - 4,163.04 x 1,663.2 um
   * - DRC, LVS, antennas
     - clean, with the kit's extra rules
     - clean, main rules only (``runs/drc_extra.rst``)
   * - mutants, general and control
     - 87% and 80% (75% with the top bench alone)
     - 87% and 80%
   * - coverage, lines and branches
     - 100% and 100%
     - 99.7% and 99.5%

The project's checks on the same build:

.. code-block:: text

   FIGURE flat_setup_wns_ns_slow 0.326
   FIGURE flat_hold_wns_ns_fast 0.129
   FIGURE insertion_clk_max_ns_slow 3.153
   FIGURE clock_skew_ns_slow 0.613
   FIGURE clock_skew_ns_fast 0.223
   FIGURE broadcast_cycles_u_lane0 3
   FIGURE readout_cycles_u_lane0 4
   FIGURE lane_utilization_pct 54.0
   FIGURE channel_u_lane0_u_lane1_um 39.84
   FIGURE scan_top_chains 12
   FIGURE xprop_netlist_unknown_samples 0
   FIGURE equiv_lane_exit 0
   FIGURE equiv_top_exit 0
   FIGURE antenna_strict_markers 0

Every check ended with ``PASS``, and ``make signoff`` exited 0 after 56
minutes (11,290 s of processor time). The strict antenna deck took 979 s.

release_1
---------

``make release`` then ran ``signoff run --release`` at both levels on this
build, where an extra bench does not count, nothing may be open and the top's
DRC keeps to the kit's main rules. It took 18 minutes.

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults

The lane's mutants counted with the top's bench alone: 26 of 30 general
(86.7%) and 15 of 20 control (75%), with 100% of lines and branches. The top
stood at 87% and 80%, with 99.7% of lines and 99.5% of branches.
``make views`` collected the hand-off views of both levels from the same
build (``views_1``).

Not run here: the kit's extra DRC rules on the top (``runs/drc_extra.rst``)
and the typical-corner views against flat timing. The faulty inputs of the
project's checks (``make checks-faults``) ran on the development build of the
same commit, whose routed DEFs are the same (``checks_faults_1``): all eight
fault targets failed their check as they must.

signoff_clean_3
---------------

The same ``make signoff`` ran again from a fresh clone of the commit tagged
``v1.0`` (``c149781``), which differs from ``46cee5c`` only in documents and
run records. It started at 08:03 and exited 0 at 08:47, with the same
verdicts and figures, and routed DEFs equal to those of ``signoff_clean_2``:

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults
   FIGURE flat_setup_wns_ns_slow 0.326
   FIGURE flat_hold_wns_ns_fast 0.129
   FIGURE clock_skew_ns_slow 0.613
   FIGURE antenna_strict_markers 0

signoff_clean_4 (release 1.1)
-----------------------------

``make signoff`` from a fresh clone of ``884f918`` with ``build/`` empty,
started at 15:02 UTC. It rebuilt the lane and release 1.0's top to GDS,
applied the port ECO to that top, and ran the three sign-off configurations.
All three passed, the ECO's with its record compared against
``runs/signoff.csv`` (written by ``signoff_eco_6`` on the same layout):

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mir_engine_eco: 32 passed; not applicable: rebuilt, faults
   figures (mir_engine_eco): setup_slack_ns=0.13451 hold_slack_ns=0.037768
   power_mw=62.649 iteration_cycles_less_readout=4141

The routed DEFs of the lane, of release 1.0's top and of the ECO top are
equal, byte for byte, to those of the development build that
``signoff_eco_6``, ``port_timing_3`` and the flat timing of ``eco_15`` were
measured on. The project's checks on release 1.0's top repeated
``signoff_clean_3`` (flat timing +0.326 / +0.129 ns, skew 0.613 / 0.223 ns,
equivalence, scan through 12 chains, no unknowns).

The project's checks on the ECO top (``make eco-checks``) followed in the
same run, on the ECO top's sign-off layout and parasitics:

.. code-block:: text

   FIGURE equiv_top_exit 0                 (final netlist against the patched RTL)
   FIGURE scan_top_flops 9873              (12 chains, every chain shifts)
   FIGURE xprop_rtl_unknown_samples 0
   FIGURE xprop_netlist_unknown_samples 0
   FIGURE flat_setup_wns_ns_slow 0.055
   FIGURE flat_hold_wns_ns_fast 0.013
   FIGURE clock_skew_ns_slow 0.663
   FIGURE clock_skew_ns_fast 0.223
   pass  fast reference stream: tolerates 0.88 ns of neighbour skew, at least 0.8 ns
   pass  fast result stream: tolerates 0.88 ns of neighbour skew, at least 0.8 ns
   pass  fast scan chains: tolerates 0.91 ns of neighbour skew, at least 0.8 ns
   FIGURE antenna_strict_markers 0         (863 s)

Every check printed PASS. The flat timing reads the sign-off's own
extraction here, which leaves 0.013 ns of hold at ``u_ref_port/ready_q``
against 0.051 ns on the flow's extraction (``eco_15``). The run's exit status
was not captured: the shell that ran it was stopped after the checks had
ended, to start the release bars at once.

``make release`` on the same build then ran ``signoff run --release`` for the
lane and the ECO top, and passed in 19 minutes (``release_2``):

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine_eco: 32 passed; not applicable: rebuilt, faults

With the top's bench alone the lane's mutants stood at 26 of 30 and 15 of 20,
and the ECO top's at 27 of 30 and 16 of 20, with 99.7% of lines and 99.5% of
branches. ``make views`` (``views_3``) then collected the lane's views and
the ECO top's GDS, abstract LEF, Liberty and SPEF at slow, typ and fast,
netlist, constraints and integration notes in ``build/views``.


signoff_clean_5 (release 2.0, first clean run)
----------------------------------------------

``make signoff`` from a fresh clone of ``ae5aaba`` with ``build/`` empty,
started at 05:06 UTC, beside the kit's extra DRC rules on the same layout
and CI. Its routed DEFs equal those of the development build
(``route_top_lane_budgets_1``), and both levels signed off, the top's
record compared against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults
   figures (mir_engine): setup_slack_ns=0.13768 hold_slack_ns=0.10253

Every project check passed but one. The hand-off repeat check failed on the
lane's reference pin, the register that the sign-off helper finds nearest
the mean at both corners:

.. code-block:: text

   FAIL  lane func slow clk: reference u_hist1/write_addr_q[1]$_DFF_PN0_/CLK at 1.5392 ns
         against the mean of 1610 registers 1.5349 ns, within 3 ps (+4.3 ps)

No register of the 2.0 lane came within 4.1 ps of its mean at both
corners. The generator now takes the nearest output of a clock buffer or
inverter of the same tree when the helper's register lies over 2 ps off
(``d2a84c6``): ``clkbuf_leaf_7__00130_/X``, +2.8 ps at slow and -1.2 ps at
fast in the check's session, and the check's fault copy still fails. The
run ended with exit status 2 after 77 minutes, the strict antenna deck
having found no marker in 1,569 s. Its other figures are those of
``signoff_clean_6`` below, on the same layout.

signoff_clean_6 (release 2.0)
-----------------------------

``make signoff`` from a fresh clone of ``d2a84c6`` with ``build/`` empty,
started at 06:07 UTC beside the kit's extra DRC rules on the same layout.
Its routed DEFs equal those of ``signoff_clean_5`` and of the development
build. Both levels signed off, their records compared against
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults
   figures (mir_lane): setup_slack_ns=1.073 hold_slack_ns=0.092 power_mw=12.001
   figures (mir_engine): setup_slack_ns=0.13768 hold_slack_ns=0.10253
   power_mw=69.676 iteration_cycles_less_readout=4141

The project's checks followed in the same run:

.. code-block:: text

   FIGURE equiv_lane_exit 0, equiv_top_exit 0   (final netlists against the RTL)
   FIGURE scan_top_flops 9873                   (12 chains, every chain shifts)
   FIGURE flat_setup_wns_ns_slow 0.118
   FIGURE flat_hold_wns_ns_fast 0.073
   FIGURE clock_skew_ns_slow 0.391
   FIGURE clock_skew_ns_fast 0.207
   FIGURE lane_utilization_pct 54.4
   FIGURE port_skew_fast_scan_chains_ns 0.923   (the least group; AXI 1.02 to 1.13)
   pass  lane func slow clk: reference clkbuf_leaf_7__00130_/X at 1.5377 ns
         against the mean of 1610 registers 1.5349 ns, within 3 ps (+2.8 ps)
   FIGURE antenna_strict_markers 0              (1389 s)

Every check printed PASS, and ``make signoff`` exited with status 0 after
74 minutes (07:21 UTC). ``make views`` (``views_4``) then collected both
levels' GDS, abstract LEF, Liberty and SPEF at slow, typ and fast,
netlist, standalone constraints of each mode, the lane's budgets and the
integration notes in ``build/views``, and ``make port-timing
PORT_RUN=port_timing_5`` on the same build wrote the port tables of the
integration notes.

``make release`` on the same build (``release_3``), started beside the
checks at 06:59 UTC, passed for both levels and exited 0 after 41 minutes:

.. code-block:: text

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults

With each level's own bench alone the lane's mutants stood at 26 of 30 and
15 of 20 (100% of lines and branches), and the top's at 27 of 30 and 16 of
20 (99.7% of lines, 99.5% of branches).

Release 2.0 with concentrated decap (signoff_clean_7 and signoff_clean_8)
--------------------------------------------------------------------------

The decap layout of ``c7c643c`` was first run clean as ``signoff_clean_7``.
Every sign-off item passed except the record, since the layout moved the
power (lane 11.50 against 12.00 mW recorded, top 67.53 against 69.68 mW), and
the top's levels item, which follows the lane's verdict. One project check
failed::

   FAIL  lane func fast clk: reference bc_data_q[14]$_DFF_PN0_/CLK at 0.4981 ns against the mean of 1610 registers 0.5011 ns, within 3 ps (-3.0 ps)

No single pin of that lane lies within 3 ps of the mean at both corners, so
the hand-off constraints became one file per mode and corner (``fa66144``),
and the record was renewed by ``signoff run --record --only`` on the same
layout (``782983f``). A fresh clone of ``782983f`` with ``build/`` empty then
ran ``make signoff`` from 12:41 to 13:31 UTC (``signoff_clean_8``), exit
status 0::

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults
   FIGURE flat_setup_wns_ns_slow 0.142
   FIGURE flat_hold_wns_ns_fast 0.088
   pass  slow: skew 0.627 ns over both clocks (u_lane0/u_hist1/u_ram0/u_macro/A_CLK to u_lane3/u_hist0/u_ram0/u_macro/B_CLK) within 0.8 ns
   pass  fast: skew 0.309 ns over both clocks (u_result/data_q[51]$_DFFE_PP0P_/CLK to u_lane3/u_hist0/u_ram0/u_macro/B_CLK) within 0.8 ns
   FIGURE port_skew_fast_scan_chains_ns 0.839
   0 markers, 0 within the allowance of 220 on Ant.b, 0 over it or on another rule

Its routed DEFs equal those of the development build of ``c7c643c``
(lane ``df41e09f74a5``, top ``16ef808385a8``). The skew over both levels
at slow rose from 0.391 ns on the first 2.0 build to 0.627 ns, between
lane 0's and lane 3's SRAM clock pins, within the 0.8 ns limit. The extra DRC
rules ran on the same routed layout (``drc_extra_5``): every deck ended
with no marker in 147 minutes. ``make release`` on this build ran from
14:18 to 14:47 UTC and exited 0 (``release_4``)::

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults

with the lane's mutants at 26 of 30 and 15 of 20 and the top's at 27 of 30
and 16 of 20, and ``make views`` then collected both levels' views with
twelve standalone constraint files (``views_5``).

Release 2.0 with the lane's spare clock branch (signoff_clean_9)
-----------------------------------------------------------------

On ``782983f`` the lane's spare clusters hung their clock buffers on the
SRAMs' clock subtree, which clocked one SRAM of each lane 0.5 ns late
(``runs/spare_clock_branch.rst``). The fix gave the spare flops a clock
branch of their own and brought the top's port branches to the mean of its
registers last. The development build signed off both levels with
``--record`` in whole runs (``record_2_0_3``), so the top's power figure is
now the whole run's own, and every project check passed. ``make signoff``
now also runs the placed top's floorplan check. A fresh clone of
``a21a45f`` with ``build/`` empty then ran ``make signoff`` from 16:37
to 17:44 UTC (``signoff_clean_9``), exit status 0::

   pass  230 spare clusters, at least 230 planned
   pass  every register within 70.6 um of a spare cluster (farthest u_search/best_score_q[21]$_DFFE_PP0P_), at most 75 um planned
   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults
   FIGURE flat_setup_wns_ns_slow 0.121
   FIGURE flat_hold_wns_ns_fast 0.097
   pass  slow: skew 0.367 ns over both clocks (u_lane0/u_hist0/u_ram1/u_macro/B_CLK to u_neigh/window_word_q[1][48]$_DFF_PP0_/CLK) within 0.8 ns
   pass  fast: skew 0.166 ns over both clocks (u_result/data_q[31]$_DFFE_PP0P_/CLK to u_lane3/bc_data_q[48]$_DFF_PN0_/CLK) within 0.8 ns
   FIGURE port_skew_fast_scan_chains_ns 0.869
   0 markers, 0 within the allowance of 220 on Ant.b, 0 over it or on another rule

Its routed DEFs equal those of the development build (lane
``37b76b5822e1``, top ``a820538a77d7``). The run took 67 minutes, the
top's floorplan check included. The skew at slow now runs from a lane SRAM
to a top register, 0.367 ns, where on ``782983f`` it ran between two lanes'
SRAMs at 0.627 ns.

``make release`` on this build ran from 17:51 to 18:29 UTC and exited 0
(``release_5``)::

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults

with the lane's mutants at 26 of 30 and 15 of 20 and the top's at 27 of 30
and 16 of 20, and ``make views`` then collected both levels' views with
twelve standalone constraint files (``views_6``).

Release 2.1 (signoff_clean_10, signoff_clean_11)
------------------------------------------------

``make signoff`` now rebuilds release 2.0, compares it with the record of
the released 2.0, applies release 2.1's fix to the routed 2.0 top and signs
off all three configurations, then runs the project's checks of both tops.
A fresh clone of ``6de4c4d`` with ``build/`` empty ran it from 23:45 UTC on
2026-12-24 (``signoff_clean_10``). That clone lay outside the folder that
holds the lock, so sign-off's lock group found no lock and read ``n/a``;
every other group passed for all three configurations, and the run was
stopped in the project's checks once it had shown them running, to make
room for the run below. On its build ``make -k eco-checks eco-mask-check``
then passed every release 2.1 check (``eco_checks_1``).

A fresh clone of ``dbca404`` beside the lock, with ``build/`` empty, ran
``make signoff`` from 00:50 UTC on 2026-12-25 (``signoff_clean_11``),
beside the extra DRC run on the same 2.1 layout and CI::

   mir_engine DEF ... sha256 aa76096ab3040da2a58f2b0fd82cb0e46233e27d1722a367db70318fe5779093 same as release 2.0
   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mir_engine_eco: 32 passed; not applicable: rebuilt, faults
   figures (mir_engine_eco): setup_slack_ns=0.20356 hold_slack_ns=0.064335
   power_mw=68.029 iteration_cycles_less_readout=4141
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=75

The project's checks of both tops followed in the same run, 25 of them, with
no failure; those of the 2.1 top::

   equivalent
   5 of 5 working spares on a chain
   chain 9: 1129 flops, pass
   chain 10: 1129 flops, pass
   chain 11: 122 flops, pass
   FIGURE flat_setup_wns_ns_slow 0.121
   FIGURE flat_hold_wns_ns_fast 0.064
   pass  slow: skew 0.367 ns over both clocks (u_lane0/u_hist0/u_ram1/u_macro/B_CLK to u_neigh/window_word_q[1][48]$_DFF_PP0_/CLK) within 0.8 ns
   pass  fast: skew 0.166 ns over both clocks (u_result/data_q[31]$_DFFE_PP0P_/CLK to u_lane3/bc_data_q[48]$_DFF_PN0_/CLK) within 0.8 ns
   FIGURE port_skew_fast_scan_chains_ns 0.869
   0 markers, 0 within the allowance of 220 on Ant.b, 0 over it or on another rule
   differing layers: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0

The run ended at 02:33 UTC with exit status 0 after 103 minutes.
``make release`` ran on its build from 01:51 to 02:21 UTC, beside the
project checks, and exited 0 (``release_6``)::

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine_eco: 32 passed; not applicable: rebuilt, faults

with the lane's mutants at 26 of 30 and 15 of 20 and the 2.1 top's at 27
of 30 and 16 of 20. ``make views`` then handed off the lane and the 2.1 top
in ``build/eco/handoff`` in 23 s (``views_7``): the 2.1 top's abstract
equals release 2.0's byte for byte, and the lane budgets in place are
release 2.0's (at most 1.94 of 3.5 ns, least 0.05 ns).

A fresh clone of ``dea62d0``, whose later commits add CI's package
installs, ``make eco-port-timing``, the flow's export of ``FLOW_HOME`` and
``PDK_ROOT``, and records, ran ``make signoff`` from 02:43 to 04:15 UTC
beside the lock (``signoff_clean_12``). It gave the same three
``SIGNOFF PASS`` lines, repeated every final DEF (2.0 top ``aa76096a...``,
lane ``00765499...``, 2.1 top ``012437cc...``), passed all 25 project
checks and exited 0 after 92 minutes. ``make release`` on its build passed
for the lane and the 2.1 top in 25 minutes (``release_7``).

Its final DEFs equal those of ``signoff_clean_10`` and of the development
build: top 2.0 ``aa76096a...``, lane ``00765499...``, top 2.1
``012437cc...``.

Release 3.0 (signoff_clean_13)
------------------------------

A fresh clone of ``446215c`` beside the lock, with ``build/`` a new empty
folder, ran ``make signoff`` from 09:43 to 10:30 UTC, beside the extra DRC
run and CI::

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared (``PASS lock 3 of 3``) and the die goal met
(``PASS goals 5 of 5``, 5,893,908 um2). Sign-off's figures: top setup
+0.116 ns, hold +0.098 ns, 68.44 mW; lane +1.418 / +0.085 ns, 12.28 mW,
each within the recorded figures. All 13 project checks passed::

   equivalent
   equivalent
   chain 8: 1128 flops, pass
   chain 11: 122 flops, pass
   FIGURE flat_setup_wns_ns_slow 0.087
   FIGURE flat_hold_wns_ns_fast 0.044
   FIGURE clock_skew_ns_slow 0.223
   FIGURE clock_skew_ns_fast 0.180
   pass  lane routed utilization 54.48% rounds to 54%, plan 54%
   free_util_pct 48.8
   FIGURE port_skew_fast_scan_chains_ns 0.867
   0 markers, 0 within the allowance of 220 on Ant.b, 0 over it or on another rule

The run exited with status 0 after 46 minutes. Its final DEFs equal those
of the development build: top ``52bbc413...``, lane ``4549aae2...``, and
both levels' layout stamps (top ``6d92ba6c74e4``, lane ``4b7eac13ed9a``)
are those of the port timing run ``port_timing_9`` and the bus plan run
``bus_plan_4``. ``make views`` on its build collected both levels in
``build/views`` (``views_8``): the lane budgets in place use at most 1.68 of
3.5 ns, and the least delay outside is 0.09 ns.

Release 3.1 (signoff_clean_14)
------------------------------

A fresh clone of ``3ac7bb6`` beside the lock, with ``build/`` a new empty
folder, ran ``make signoff`` from 19:58 to 20:32 UTC::

   SIGNOFF PASS mir_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mir_engine: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared (``PASS lock 3 of 3``) and the die goal met
(``PASS goals 5 of 5``, 5,893,908 um2). Sign-off's figures: top setup
+0.098 ns, hold +0.104 ns, 68.24 mW; lane +1.418 / +0.085 ns, 12.28 mW,
each within the recorded figures. All 14 project checks passed::

   FIGURE reset_crossings_unreviewed 0
   equivalent
   equivalent
   chain 10: 1129 flops, pass
   chain 11: 122 flops, pass
   FIGURE flat_setup_wns_ns_slow 0.131
   FIGURE flat_hold_wns_ns_fast 0.095
   FIGURE clock_skew_ns_slow 0.340
   FIGURE clock_skew_ns_fast 0.173
   pass  lane routed utilization 54.48% rounds to 54%, plan 54%
   free_util_pct 49.1
   FIGURE port_skew_fast_scan_chains_ns 0.918
   0 markers, 0 within the allowance of 220 on Ant.b, 0 over it or on another rule

The run exited with status 0 after 34 minutes. Its final DEFs equal those
of the development build: top ``c05e28f2...``, lane ``4549aae2...`` (the
lane's as in release 3.0), so the port timing run ``port_timing_10`` and
the bus plan run ``bus_plan_5``, made on the development build, hold for
it. A first clean run of ``d16544f`` was stopped during the top's sign-off,
once the development build's checks had found the lanes' readout budget
broken on that layout (``runs/release_3_1.rst``).

Release 3.2 (signoff_clean_15 and signoff_clean_16)
---------------------------------------------------

A fresh clone of ``d1208ee``, which had put the histogram and neighborhood
assertions back into the RTL, ran ``make signoff`` from 21:36 UTC
(``signoff_clean_15``). The lane's sign-off failed its lock check, since
``rtl/mir_histogram.sv`` and ``rtl/mir_neighborhood.sv`` are locked, and the
run was stopped during that sign-off.

A fresh clone of ``a107573`` beside the lock, with ``build/`` a new empty
folder, ran ``make signoff`` from 22:07 to 22:50 UTC (``signoff_clean_16``),
while CI ran beside it::

   SIGNOFF PASS mir_lane: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mir_engine: 32 passed; not applicable: frozen, rebuilt

The faults check now has items: the lane's two planted faults and the top's
one each make ``make bound-checks`` fail with their check's name
(``PASS faults 2 of 2``, ``PASS faults 1 of 1``). Sign-off's figures equal
release 3.1's: top setup +0.098 ns, hold +0.104 ns, 68.24 mW, and the final
DEFs are 3.1's (top ``c05e28f2...``, lane ``4549aae2...``). All project
checks passed, the bound checks first::

   FIGURE bound_runs_mir_engine_tb 12
   FIGURE bound_runs_mir_lane_tb 8
   FIGURE reset_crossings_unreviewed 0
   FIGURE flat_setup_wns_ns_slow 0.131
   FIGURE flat_hold_wns_ns_fast 0.095
   FIGURE clock_skew_ns_slow 0.340
   FIGURE clock_skew_ns_fast 0.173
   FIGURE port_skew_fast_scan_chains_ns 0.918

The run exited with status 0 after 43 minutes.
