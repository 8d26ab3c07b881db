Whiting-MIR engine: design review
=================================

The specification was reviewed before any design work. The review was
independent of the specification's writing and had only the requirements and
the specification to go on. It worked concrete cases through the design step
by step (area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed the budgets, and kept only the faults that it could show
with a failing case. Every fault in the table below was fixed before design
work began. The last column names the run or check that must show the case
fixed. A bench run is a run of the top-level testbench, and sign-off checks
are named as the sign-off command names them. The state of each covering run
is in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only readout clears the histogram macros. After power-up they hold
       unknown counts (X in simulation), so the scores, the search decision
       and the final flag of the first registration are unknown. A core reset
       at pixel 2,000 leaves 2,000 counts in every histogram for the next
       registration to add to. Scan shift writes random words into the
       macros.
     - serious
     - Every core reset is followed by the clear pass, which writes zero to
       all 512 words of every lane macro through port B. No start is accepted
       until it ends. In shift mode ``test_mode`` holds the memory enable of
       every SRAM low.
     - bench runs core_reset (a core reset in mid-accumulation, then a full
       registration checked against the model) and reset_sweep (a
       registration right after reset from a random start state), sign-off
       gatesim (netlists from random starts and from all ones), and the scan
       shift simulation
   * - R2
     - The start toggle from ``aclk`` to ``clk`` starts a registration after
       either reset alone. An AXI reset returns the toggle to 0 while the
       core's copy holds 1, and a core reset clears the copy while the toggle
       holds 1. An AXI reset asserted in the cycle of the copy can also give
       the core a mix of old and default configuration bits.
     - serious
     - Either reset resets both ends of each transfer, and each side learns of
       the other side's reset through a reset synchronizer of its own clock.
       The core commits a start only if no AXI reset is seen in the copy
       cycle or the three cycles after it. A start in flight during a reset is
       dropped.
     - bench runs core_reset, axi_reset and reset_sweep (each reset alone in
       every ``clk`` cycle of the start and status transfers, then a check
       that no registration starts and that the next start works), and
       sign-off crossings
   * - R3
     - Nothing holds the start configuration to what the search can use.
       Step 16 with shift x = +8 puts a trial 24/16 pixel from the
       neighborhood center, outside the 3x3. Shift x = +80 clamps the trials
       to +48 and reads window column 72, which is word 0 of row r + 3.
     - serious
     - At the copy the core applies the configuration rules. The steps are
       rounded down to a power of two from 1 to 16, the shift is clamped to
       ±48 and rounded toward zero to a multiple of the step, and any change
       sets ``STATUS.ADJUSTED`` and reason bit 4 of every result word.
     - bench run search (out-of-range and misaligned start values,
       checked against the model)
   * - R4
     - A trial at offset +16 has integer part +1 and fraction 0, so an
       interpolation based on the floor needs the pixel two columns east,
       which the broadcast word does not carry. Every iteration at step 16
       meets this case.
     - minor
     - The interpolation base is -1 for an offset of zero or less and 0
       otherwise. The fraction then runs from 0 to 16 (5 bits) and a weight
       product reaches 256 (9 bits).
     - bench runs workload and search (iterations at step 16 with
       trials at exactly ±16, checked against the model)
   * - R5
     - A 44-bit score does not fit into the 64-bit result word beside the
       shift, step, iteration number and final flag.
     - minor
     - The score is -N H(S|R) with 12 fraction bits. It lies above -84.3
       million and fits in 28 signed bits. The specification derives the widths
       and the word layout from this bound.
     - bench runs one_bin (every pixel in one bin) and workload (a uniform
       random tile), both checked against the model
   * - R6
     - Readout reads bin b on port A and writes zero to b on port B in the
       same cycle. The macro returns undefined data for a read and a write of
       one word on the same edge, so the clear can fail.
     - minor
     - The zero write follows its read by at least one cycle.
     - check ``no_readout_collision``, bound into the RTL in every run of the
       top and lane testbenches by ``make bound-checks``; its planted fault
       ``readout_collision`` makes it fire (sign-off's faults check,
       ``bound-checks-fault``)
   * - R7
     - ``clk`` and ``aclk`` were created at one origin with no bound on the
       offset between their pins. A short path on the common edge could then
       fail hold in the chip while the block signs off.
     - minor
     - The chip keeps the ``aclk`` pin edge within 0.3 ns of the ``clk`` pin
       edge, and the constraints add 0.3 ns to the setup and hold
       uncertainty of every path between the two clocks. A source latency
       range on ``aclk`` was tried first and dropped, because the timer also
       charged it to paths that start and end on ``aclk`` (run
       ``signoff_top_timing_1``). The integration notes state the bound.
     - sign-off timing in ``func`` at the slow and the fast corner
   * - R8
     - A 940 x 1,130 um lane leaves 219,700 um² for cells at 54%
       utilization, or 18.3 um² a cell. The marginals alone take 1,024 scan
       flops. With 1,700 to 2,000 flops and 15 to 20% growth for the clock
       tree and repair, the lane lands at 57 to 60%.
     - serious
     - The lane's first cut was 999.84 x 1,160 um and the die about
       4,160 x 1,664 um. The final lane is 1,000.8 x 1,005.48 um, sized from
       the routed cell area of the first routed lane at 54% of the core, and
       the die is 4,163.04 x 1,663.2 um (specification, "Floorplan").
     - cell area of the first synthesis with scan, the floorplan check on the
       placed and the final lane, and sign-off placement
   * - R9
     - About 150 lane pins in a 135 um gap need 298 Metal4 tracks against the
       280 available. At a lane pitch of 980 um three of the four lane
       origins sit 0.16 or 0.32 um off the top's 0.48 um tracks.
     - serious
     - The port gap grows to 194 um (about 400 tracks). The lane width and
       the channel are multiples of 0.48 um, the lane origins lie on the
       0.48 um grid in x and the 3.78 um row grid in y, and the pins lie on
       the top's tracks, so one abstract routes at all four placements.
     - the floorplan check (pin sides and grid at all four placements) and a
       global route of the top with no overflow
   * - R10
     - The top's SRAM row lies outside the band that carries the TopMetal1
       straps. The Metal5 straps over those macros, and the macros' supply
       pins, reach no TopMetal2 strap and float.
     - serious
     - TopMetal1 straps run across both the band and the macro row.
     - sign-off grid and ir at the top level
   * - R11
     - SRAM input hold binds at the slow corner, where the address hold is
       about 0.85 ns against 0.34 ns at the fast corner. Hold repaired at the
       fast corner alone leaves misses of about 0.5 ns at slow.
     - minor
     - Hold is repaired at both corners with a margin.
     - sign-off timing, hold at the slow and the fast corner at both levels

Second review
-------------

Later work that changes the architecture gets the same review. The
specification as fixed after the first review was reviewed again in the same
way, and the review showed four more failing cases. Each is now settled as
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - An AXI reset during a run can overwrite the configuration of the
       running registration. The start toggle clears at once while the
       core's copy of it clears later, so the core sees a start and copies a
       half-reset register file. A real second start written during a run
       does the same.
     - serious
     - Fixed in the specification (section Start and status between the
       clocks). An accepted start copies the registers into a snapshot that
       changes only at the next accepted start. The core copies the snapshot
       into pending registers only while the sequencer is idle, and commits
       three cycles later unless an AXI reset is seen in the copy cycle or in
       those three cycles. The live configuration changes only at the commit,
       and a start written while busy gets ``SLVERR``.
     - bench runs axi_reset and reset_sweep, against the sequencer's rule
       that the live configuration changes only at a commit while idle, and
       sign-off crossings
   * - S2
     - A start written during a core reset or the clear pass can be lost or
       cancelled, because the toggle flips while the sequencer accepts no
       start.
     - serious
     - Fixed in the specification (section Start and status between the
       clocks). The slave accepts a start only while ``STATUS.READY`` is 1
       (the synchronized core ready, out of reset and past the clear pass)
       and no start is outstanding. It answers any other start write with
       ``SLVERR``. A start dropped by a reset shows as READY returning with
       no result, and the driver writes it again.
     - bench runs axi and core_reset (a start in the first cycle after
       reset) and reset_sweep
   * - S3
     - The stream budgets had no clock reference. Counted from the clock pin,
       ``ref_ready`` keeps 0.135 ns for its path inside the block (8.695 ns
       less 0.26 ns of uncertainty, 4.8 ns outside and about 3.5 ns of clock
       insertion). Counted from a virtual clock at the block's own latency,
       the block signs off, but a neighbour that the chip clocks with 5.1 ns
       of insertion can fail hold.
     - serious
     - Fixed in the integration notes (section Streams and port timing).
       Port budgets count from the block's mean clock arrival at its port
       registers. That arrival, per corner, is the one insertion figure to
       which the chip balances the image pipe, the frame-memory controller
       and the stage controller, within 0.8 ns. Sign-off holds the port
       registers within 2% of the period (or 300 ps) of the mean. At the slow
       corner the arrival is 2.91 ns for ``clk`` and 2.97 ns for ``aclk``
       (run ``signoff_top_timing_2``).
     - sign-off timing (sdc, clocks, and slack in ``func`` at both corners)
       and the flat timing script
   * - S4
     - The specification contradicted itself on whether loading comes before
       or after the start. The streams were ready only in the load phase, yet
       loading could also run during the clear pass, before any start can be
       accepted.
     - minor
     - Fixed in the specification (section Loading). Each accepted start
       opens a load phase that takes one full tile and one full window, and
       no stream is ready outside it. Since no start is accepted before the
       clear pass ends, nothing loads during the clear pass.
     - bench runs back_to_back (beats offered before the start and beyond a
       full tile and window) and core_reset

Third review: port registers
----------------------------

Release 1.1 registers the SEM and reference streams at their ports and
registers the result handshake, so that every data port holds with 0.8 ns of
neighbour skew (plan, section Port registers). That changes the top at its
ports, so the change got the same review: the requirements, the
specification of release 1.0 and the RTL change, worked through cycle by
cycle in simulation and by reading. The review ran on the change as first
written, with the port registers on the loader's clock and a load enable on
their data. Both were changed afterwards for timing (plan, section Port
registers), and the bench runs below cover the change as built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - P1
     - Result words come 6,957 cycles apart at TERMS = 3, one more than the
       interface gave as exact. The registered ``taken`` reaches the
       sequencer one cycle after the word moves, so each iteration starts a
       cycle later, and 11 of the 12 bench runs failed on the spacing.
     - serious
     - Kept, and the documents give the new figure: 4,141 cycles plus
       readout, against the limit of 4,250 (interface, section Result
       timing). The bench checks the new figure.
     - every bench run, through its exact spacing check on the patched
       bench
   * - P2
     - Logic that no port sequence can observe: the loader's own ready flops
       and the terms that they add to its accepts, the clear of the port
       register's valid at a start, the load enable of its data, and the
       reset values of the data and of ``taken``. A mutant of each survives
       all 12 bench runs.
     - minor
     - The valid clear at a start and the data's load enable are gone. The
       loader is kept as it was, so that its layout stays, and its ready
       flops are kept with it. They and the reset values are listed as
       survivors where a mutant lands on them (verification plan).
     - sign-off mutants on the ECO's configuration
   * - P3
     - The design file of the sign-off lists the RTL by name and did not
       name the new module, so a sign-off run of the change would not find
       it.
     - minor
     - The ECO has its own design file (eco/design.json), which reads the
       patched copy and names ``mir_stream_port``.
     - sign-off design and bench on the ECO's configuration
   * - P4
     - A comment said that the load clock stops at the end of the load
       phase. It stops four cycles after ``load_done``.
     - minor
     - The port registers now run on the core clock, and the comment says
       so.
     - none needed
   * - P5
     - AXI inputs reach selects and wide enables before a register
       (``write_fire`` enables 34 configuration bits, and the read address
       selects the read data).
     - minor
     - Kept. The AXI ports have half the ``aclk`` period inside and hold
       with the full 0.8 ns of skew as built. The interface states the
       exception.
     - ``make eco-port-timing`` (tolerance of every port group at the fast
       corner)

These cases held: back-pressure on each stream (valid always high,
alternating, random at 5 to 100%, over 302 loads in a unit bench), a beat
offered in the cycle of a start, held from before it, and in the first cycle
after each reset, exactly 512 and 648 beats taken and never a 513th or
649th, one stream complete before the other, a core reset in mid-load and
while a result word waits, a start after a previous registration, result
words with ``res_ready`` held high and low, the iteration budget, the reset of
every new flop, and test mode. Timing, scan and the layout were outside this
review and are covered by the ECO's own sign-off and checks.

Cases that held
---------------

These cases were worked through in the first review and showed no fault:

* loading and addressing of the tile and the window
* the 3x3 neighborhood at the tile edges and across word boundaries, for
  centers from -3 to +3 pixels
* forwarding from up to three increments in flight
* one bin taking all 4,096 pixels, and zero counts
* TERMS from 2 to 6, as a round robin over the eight histograms
* the broadcast and readout latencies of 3 and 4 cycles
* the iteration budget against the specification's 4,250 cycles plus
  readout
* the SRAM read path at the slow corner
* clock insertion against the 5.1 ns limit
* the split of the IR drop between the lane and the top
* the pin counts at each edge
* backpressure on the result stream
* both resets asserted together

Fourth review: release 2.0
--------------------------

Release 2.0 is a new base of both levels. It carries the port registers in
the RTL with 0.8 ns of neighbour skew at every data port, adds spare clusters
and decap to both levels, builds the top's clock tree by plan and ships one
standalone constraints file per mode. The review read the specification, the
interface and integration notes, the project checks, the constraints, the
clock scripts, the hand-off generator and its repeat check, and the spare-cell
change as committed (``b3ee4eb``). It worked concrete cases through them by
arithmetic from the kit's Liberty and LEF, and read the figures and logs of
the development build while that build was being rebuilt, so a log could
change between two reads. Two small runs were made outside the flow, the
chain trace of the scan shift check on the development build's routed lane
and an equivalence proof of a one-register design with one spare cluster. No
flow and no sign-off run was made, and only the faults that a failing case
shows are listed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome or Fix
     - Covered by
   * - Q1
     - The stitcher leaves every ``spare_*`` flop off the chains, and so
       does the floorplan check, but the scan shift check still expects
       every ``sg13g2_sdf*`` cell on a chain. Its trace of the development
       build's routed lane (1,627 scan flops, 34 of them spares) reports
       ``34 scan flops lie on no chain, for example
       spare_000_sdfrbpq_1_0``, so ``scan-sim-lane`` fails although both
       chains are whole. The top adds about 460 spare flops of its own and
       136 from the lanes.
     - serious
     - Fixed. The scan shift check expects the ``spare_*`` flops on no
       chain and fails where one is on a chain. Its fault copy names the
       middle flop of chain 0 as a spare, and the check fails on it.
     - ``scan-sim`` and ``scan-sim-spare-fault`` in the clean sign-off of
       release 2.0 (``signoff_clean_5``)
   * - Q2
     - The routed lane with its spares reads 54.8%, which rounds to 55%.
       The development build's routed lane has 194,663.3 um² of cells, of
       them 272 spare cells of 4,287.4 um², beside 353,926.4 um² of
       macros, over a core of 1,001,539.7 um². Without the spares it reads
       54.35%. The 2.0 lane routes about 4,800 um² more than the 185,608 um²
       that the outline was sized from, so under 54.5% there is room for
       only 1,537 um² of spares, not about 4,000. Neither the floorplan
       check nor ``clock-report`` sees this, because both accept any lane
       between 51% and 57%.
     - serious
     - Fixed another way. The lane's clusters hold one flop (3,084.5 um² in
       all), and the spare flops stay off the clock net while the tree is
       built, which had pushed the tree to one buffer family and 2,800 to
       3,400 um² more cells. The routed lane reads 54.4%. The checks still
       accept 51 to 57%, so the rounding to 54% is read from the figure, not
       held by a bar.
     - the floorplan check on the routed lane and sign-off placement
       (``utilisation_pct``), to be run in the release's clean sign-off
   * - Q3
     - The ECO round after routing strips every decap cell. The kit's LEF
       gives ``sg13g2_decap_4`` and ``sg13g2_decap_8`` the class ``CORE
       SPACER``, the same as fill, so ``remove_fillers`` in ``flow/eco.tcl``
       removes them with the fill, and the round then fills with
       ``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone. A level that needed a
       round ends with no decap. Putting decap back after the round's
       routing would break the kit's M1.b rule, which decap only passes when
       it is placed before detailed routing. Left in place, decap would take
       the space that the round's hold buffers need. A spare-cell build of
       the lane filled 92% of its free row space with 33,790
       ``sg13g2_decap_8`` cells (419,003 um²).
     - serious
     - Fixed. The round notes every decap cell before it removes the
       fillers and puts back each one that no new or moved cell overlaps,
       in its place, before the fill (``flow/eco.tcl``).
     - sign-off drc (rule M1.b) and routing on each level after an ECO
       round, and the decap count of the floorplan check after the round,
       to be run in the release's clean sign-off
   * - Q4
     - The ``aclk`` stages are inserted in front of the first load of the
       ``aclk`` pin's net only. If that net has a second load, the registers
       behind it keep their early arrival, and the step only sees the mean
       rise, so it keeps adding stages. It stops without a message after 12
       stages or when no stage fits, and it reports means only. One run of
       the development build's tree step showed this pattern. Eleven
       ``aclk`` stages of 4.70 ns of table delay (six ``sd3``, two ``sd2``,
       three ``sg13g2_buf_2``) moved the ``aclk`` mean by only 2.40 ns, from
       0.310 to 2.713 ns at the slow corner. The three stages at
       ``clk_core`` moved the ``clk`` mean by 1.38 ns for 1.32 ns of table
       delay. An even split would leave half of the ``aclk`` registers near
       0.3 ns and half near 5 ns. A later run of the same step needed only
       four ``sd3`` for 2.49 ns, so the split depends on how the tree
       builder drives the pin.
     - serious
     - Fixed. The ``aclk`` stages go in right after the pin's driver, ahead
       of every load. The same reading found that both balance steps took a
       gated branch's arrival at its gate's clock pin, about 1 ns early,
       which sign-off showed as port registers 0.8 to 1.0 ns ahead of the
       mean. They now walk through the gates to the registers
       (``runs/release_2_0.rst``).
     - ``clock-report`` (insertion and skew over both levels at both
       corners) and sign-off clocks, to be run in the release's clean
       sign-off
   * - Q5
     - The spare-cell change cites the specification's section Spare
       cells, and the plan's review rows B1 and B5 are covered by the spare
       count and reach in it, but the specification has no such section and
       no section on decap. The decap step is not part of the change either,
       although the build above used one.
     - minor
     - Fixed. The specification has sections Spare cells, Decap and
       Metal-only fixes, and the decap step is in the flow.
     - the floorplan check's spare count and reach, which read the figures
       that the specification derives
   * - Q6
     - The specification says that delay cells and buffers track each other
       within a few tens of ps between the corners. In the development
       build's tree step the lanes, the ``clk`` registers and the ``aclk``
       registers lay within 11 ps of each other at the slow corner (2.812,
       2.801 and 2.802 ns) and 77 and 103 ps apart at the fast one (1.317,
       1.240 and 1.214 ns). That is far inside the skew limit, but it is
       not what the specification states.
     - minor
     - Fixed. The specification, section Clock tree, gives the drift as
       built and what it costs the port registers.
     - ``clock-report`` at the fast corner

These cases held:

* The equivalence of a netlist with spare clusters. The equivalence checker proved a
  one-register design equal to its RTL with a spare flop, a NAND, a
  multiplexer and a tie cell added, all outputs open (exit 0). The
  sign-off's notes on spares ask no entry for tied spares in the
  equivalence, structure or LVS checks, because the spares are in both the
  netlist and the layout. The project's ``flat-timing`` and
  ``handoff-sdc-check`` pass over tie nets by design.
* The spare flops take no part in the resets. Every input but the clock is
  tied low (``RESET_B`` too), so they hold 0 and are on no reset tree.
* The SRAM clock pins sit on the free branch behind ``clk_core`` and its
  delay, like the registers that drive and capture them. The balance step
  brings the branches within about 0.07 ns of each other at the slow corner,
  and hold is repaired at both corners with a 0.1 ns margin.
* Insertion and skew by estimate from the tree step at the slow corner: a
  lane pin at about 1.72 ns, the lanes' flops at about 2.6 to 3.0 ns and the
  top's registers within about 0.3 ns of their 2.80 ns mean, well inside
  5.1 ns and about 0.5 ns of spread against the 0.8 ns limit. The stream
  port registers on the free branch land within the sign-off's 0.5 ns of the
  mean.
* The reference stream's hold delay. The 0.95 ns that the fast corner needs
  becomes about 2.65 ns at the slow one and leaves about 0.6 ns of the
  3.3 ns for the path. A port register 0.5 ns late at slow (about 0.22 ns
  at fast) still leaves about 0.55 ns, and 0.1 ns of drift at fast costs
  about 0.28 ns of it.
* The balance step's tolerance. The smallest stage is 0.12 ns, so a gap of
  0.05 to 0.07 ns stays open (0.055 ns between lanes and registers in one
  run), which the skew limit absorbs.
* The constraints in both modes. Every data port takes -0.8 ns of minimum
  delay from the mean, the scan controls are held by case analysis and the
  resets have no hold check.
* The hand-off constraints. One reference pin per clock serves both
  corners, because the timer takes the pin's arrival at each corner in turn
  and the pin lies within 1 ps of both means (``handoff_sdc_1``). The files
  name none of the sign-off command's files, and the repeat runs at slow and
  fast.
* The reset fan-out. ``rst_n`` reaches only the synchronizers in
  functional mode, the synchronized reset fans out through repair's buffer
  tree and every lane has its own synchronizer above its port gap.

The plan's own review rows follow, each with the run or check that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome or Fix
     - Covered by
   * - B1
     - A spare grid of 100 um over the lane's 647,600 um² of cell area would
       need 25 to 64 clusters of about 223 um² and take the lane from 54.0%
       to 54.6 to 55.4%. The outline sits 16 um² under the locked area, and
       one more row costs 3,783 um².
     - serious
     - The lane's spares stay within about 4,000 um² (about 17 clusters,
       one in the port gap and the rest on about 170 x 185 um, with a reach
       of about 180 um). The top keeps a pitch of about 100 um. Case Q2
       shows that 4,000 um² is now too much for the routed 2.0 lane.
     - the utilization check on the routed lane (54% rounded) and the
       floorplan check's count of spares and their reach per level, with
       ``spares-lane-fault``. The routed check is to be run in the
       release's clean sign-off.
   * - B2
     - With the only balance delay near the root of the top's register
       tree, the SRAM branches 600 to 1,430 um from the root would clock the
       top's SRAMs at about 0.3 to 0.7 ns against flops at 2.5 to 3.2 ns,
       about 2.4 ns of skew.
     - serious
     - The SRAM clock pins hang on the register tree after the shared
       delay.
     - sign-off clocks and slack on the top, and ``clock-report`` over both
       levels, to be run in the release's clean sign-off
   * - B3
     - One mean-arrival figure per mode in the hand-off constraints is about
       1.6 ns off at one corner, so every output's -0.8 ns hold check fails
       by about 1.5 ns at fast, or every input's hold reads about 1.6 ns too
       good.
     - serious
     - The budgets name a register clock pin at the mean with
       ``-reference_pin`` (one file per mode and corner would also serve),
       and the repeat check runs at slow and fast.
     - ``handoff-sdc-check`` at both corners (``handoff_sdc_2``), seen to
       fail on a shifted reference with ``handoff-sdc-check-fault``
       (``handoff_sdc_3``). Its run on the 2.0 build is to be run in the
       release's clean sign-off.
   * - B4
     - The lock held release 1.0's RTL, so folding the port registers into
       the RTL would fail the lock check.
     - minor
     - The lock holds no RTL for 2.0. The released 2.0 RTL is locked after
       the release.
     - ``signoff run --only lock``, part of ``make bench`` in CI
   * - B5
     - The clusters had no delay cell, though the late fixes have been hold
       fixes at the ports (0.013 ns of margin in release 1.1). A buffer and
       two inverters give about 0.1 ns at fast.
     - minor
     - The top's clusters add a hold delay cell, and the lane's budget
       leaves none.
     - the spare count per level in the specification (see Q5) and the
       floorplan check's cluster contents

Changes after the fourth review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four changes to the flow came after this review and were not reviewed by
it: the reset trees built to a plan (specification, section Reset tree),
the top's clock tree asking for no skew on purpose, the ECO round's trim
target, trim-only last round and shared-cell guard (section Flow margins),
and the delay cells that hold the lanes' input budgets in place
(``flow/top/lane_budgets.tcl``). Each is covered by the clean sign-off of
release 2.0 (``signoff_clean_6``): sign-off's electrical, slack and clocks
checks, and the project's flat timing, clock and lane-budget checks. No
reviewer worked cases through them.

Fifth review: the flow changes after the fourth review
------------------------------------------------------

A reviewer with no part in them read the requirements, the specification,
the integration notes, the project checks and the scripts of the changes
listed above, with the decap concentration of ``c7c643c`` and the
``lane-utilization`` check, and worked cases through them with the timer on
the final parasitics of the development build of ``c7c643c`` and a count of
the reset trees in its DEFs. The flow, sign-off, DRC and the hand-off
generator were not run in the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome or Fix
     - Covered by
   * - R1
     - One reference pin for both corners: the lane's best register lay
       3.06 ps from the mean at fast, past the check's 3 ps, and the clock
       buffer fallback found nothing nearer. The fallback also searched
       buffers on data nets.
     - medium
     - Fixed in ``fa66144`` and ``782983f``: one file per mode and corner,
       the working register nearest that corner's mean, the fallback only
       over cells that drive a clock net.
     - ``handoff-sdc-check`` in ``signoff_clean_8`` (every pin within
       0.5 ps) and ``handoff-sdc-check-fault``
   * - R2
     - The decap padding skips fixed clock cells, so the trunk's ``buf_16``
       and ``buf_8`` and the clock gates get no room.
     - low
     - Open. Padding them (half the gap to a fixed neighbour) with padding
       at the tree's legalization took the top's flow setup to +0.003 ns
       (decap_2), so it was not taken.
     - the decap step's report
   * - R3
     - The "beside" figure measures the room kept: one ``decap_8`` a side
       gives 67% of the window, and the decap added near clock cells is
       about 0.8% of the total.
     - low
     - Stated in the specification's section Decap and the README; the
       report is written before the ECO rounds.
     - the decap step's report
   * - R4
     - The padding legalizes after the tree and repair and moved lane cells
       by up to 221 um.
     - low
     - The decap step now reports the moved cells (lane 1,251 up to
       221 um, top 4,015 up to 61 um). Padding earlier was tried in
       decap_2 and not taken. The ECO rounds and sign-off's clocks and
       slack checks cover the timing.
     - ``signoff_clean_8``
   * - R5
     - ``lane-utilization`` rounded a figure that was already rounded.
     - low
     - Fixed in ``fa66144``: the check computes the utilization from the
       areas (54.23%).
     - ``lane-utilization`` and its fault
   * - R6
     - The tools notes said the zero-skew bound reports CTS-0920; the 2.0
       top's log reports CTS-0957.
     - low
     - Tools notes corrected (``c0674af``).
     - the tree step's log, ``clock-report``
   * - R7
     - The specification gave five buffers on the lane's reset root net;
       the built lane has two.
     - low
     - Specification corrected.
     - the reset census in the run record

Cases that held: reset trees of four levels with at most 8 loads per net and
recovery and removal met at both corners (worst removal 0.34 ns at fast), the
port registers within the 0.5 ns window, every port group at 0.84 ns or more
of neighbour skew at fast, lane budget cells with +6.44 ns of setup at slow,
decap placed before detailed routing in both the flow and the ECO rounds,
SRAM pin access beside the bands, every spare cluster placed clear of them,
the clock root outside the bands, and the station fences taking their
padding without a legalizer error.

Sixth review: the lane's spare clock branch
-------------------------------------------

The lane's spare flops got a clock branch of their own and the top's
routed rebalance took its port branches out of the latest-branch alignment
(``6057bce``). A reviewer with no part in the change read the requirements,
the specification, the change and the build results of ``6057bce``, and
worked cases through it with the timer on the final lane netlist and its
parasitics at all three corners and with the kit's Liberty. The flow and
sign-off were not run in the review, and sign-off's verdict of that build
was not yet written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome or Fix
     - Covered by
   * - S1
     - A rebalance stage only adds delay, so a port branch that a round
       leaves late stays late. After the second round the west port branch
       sat 0.074 ns and the east one 0.056 ns after the block's mean at
       slow, and its registers 0.106 ns after the flat mean, against
       0.016 ns before it on ``782983f``. ``ref_ready`` fell from +0.142 to
       +0.100 ns of setup in flat timing.
     - medium
     - Open. The rounds now log each port branch's distance from the top's
       registers and from the block's mean. On ``a21a45f`` the west branch
       ends 0.037 ns after the top's registers, and ``ref_ready`` keeps
       +0.121 ns in flat timing on the sign-off's extraction.
     - ``flat-timing``, ``port-skew`` and sign-off's slack in
       ``signoff_clean_9``
   * - S2
     - The port branches were aimed at the block's mean (lanes and top),
       but sign-off and the hand-off constraints count the port budgets
       from the mean of the top's registers alone. With the lanes and the
       top 0.058 ns apart, inside the stage tolerance, the two means
       differ by 0.047 ns.
     - medium
     - Fixed in ``938a55e``: the port branches are brought to the mean of
       the top's registers. The two means still differ by up to 0.05 ns
       while the lanes and the top agree only to the smallest stage.
     - ``handoff-sdc-check`` and ``flat-timing`` in ``signoff_clean_9``
   * - S3
     - The port branches' stages were named after a loop index that an
       earlier loop had left behind, so they took the names of register
       branches' stages.
     - low
     - Fixed in ``938a55e``: ``clk_rebalance_ports_west_N`` and
       ``clk_rebalance_ports_east_N``.
     - the ECO round's log
   * - S4
     - The spare branch shares no clock path with the tree below the lane's
       clock port. A fix that captures a working register's output in a
       lane spare flop needs about 0.24 ns of hold at fast from its own
       wiring, and lane clusters hold no delay cell.
     - low
     - Stated in the specification, section Spare flops.
     - a metal fix's own sign-off

Cases that held: the lane's clock pin grew from 0.0237 to 0.0258 pF, which
the top's drop buffer does not notice; the spare branch's worst clock slew
is 144 ps at slow (94 ps at typical) at the root buffer's input, where
sign-off holds 150 ps at typical, and the spare flops' clock pins see at
most 77 ps; every net of the branch
keeps within the fanout limit of 8 (port 2, root 3, groups 5, 6 and 6);
the delay stage puts the spare flops within the working registers' spread
at slow and 4 ps past it at fast; the five new clock cells are padded for
decap and the lane stays at 54.2%; the lanes' register count in the
rebalance includes the eight clock gates, which moves the mean by about
3 ps; the walk from a branch head through earlier stages found both port
branches, and the rebalance stops with an error if it does not; and the
floorplan check and scan stitching run before the branch exists.

Seventh review: release 2.1
---------------------------

Release 2.1 gives the driver an abort as a metal-only fix of release 2.0's
top (specification, section Release 2.1: abort). The plan of the fix was
reviewed before any work on it, against release 2.0's specification, RTL,
constraints and routed top netlist, with nothing run. Its rows C1 to C5
follow, each with the run or check that covers it. ``signoff_clean_11`` is
the clean ``make signoff`` of release 2.1 (``runs/release_2_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome or Fix
     - Covered by
   * - C1
     - The top's spare flops hang on 58 leaf buffers of the spare branch
       (``sg13g2_buf_16``, seven or eight flops each). Moving the leaf
       nearest the AXI slave onto ``aclk`` would put seven flops of five
       clusters on ``aclk``, about 300 um and a ``buf_16`` late. The inner
       ``aclk`` nets with room are inverted, so a flop there captures on
       the falling edge.
     - serious
     - The clock pins of the two flops of cluster 215 move onto
       ``clknet_leaf_5_aclk``, of true polarity with six loads. No clock
       cell changes.
     - ``eco-timing`` in the final stage: the toggle's clock on a rising
       ``aclk`` edge, 2 ps after the start toggle's at fast and 26 ps at
       slow; sign-off's fanout and clocks items (``signoff_clean_11``)
   * - C2
     - Holding Metal1 under ``[frozen] layers`` holds every Via1, which the
       fix must add or remove at every pin that it joins. The incremental
       route also moves neighbours and clock trunks, and the east port
       branch lies within about 50 um of the changed cones.
     - serious
     - ``[frozen]`` keeps ``base_layers``, ``pins``, ``pin_order`` and
       ``outline``; only the patch's nets are routed, with every other
       net held as a special net; the specification's section Metal-only
       fixes is corrected.
     - the fix's goals (75 nets rerouted, no cell added, removed, resized
       or moved), ``eco_nets_check.py`` in the final stage (24,643 nets
       held), ``eco-mask-check`` (no layer below Via1 differs) and
       ``eco-port-skew``, all in ``signoff_clean_11``
   * - C3
     - The GDS header carries its write time, so a rebuilt 2.0 never
       matches a recorded GDS digest.
     - serious
     - ``eco-base-check`` compares the rebuilt DEF by content and the GDS
       layer by layer with ``eco/release_2_0.json``.
     - three rebuilds of 2.0 that pass it (``signoff_clean_10``,
       ``rebuild_2_0_1`` and ``signoff_clean_11``), and ``eco-layout-faults``: a DEF with one via
       moved, and GDS with a Cont or a Via1 cut moved, fail it
   * - C4
     - ``aresetn`` clears the write handshake asynchronously and feeds the
       toggle's input, while the toggle is not reset by ``aresetn``, so an
       AXI reset in the accept cycle may take or drop the abort.
     - minor
     - The interface description and the integration notes state that
       such an abort may be taken or dropped, and that the engine works on
       either way.
     - the bench's AXI reset case on the patched RTL and in gate
       simulation of the routed 2.1 netlist (``signoff_clean_11``)
   * - C5
     - The 2.0 write path into the start toggle carries five delay cells
       for hold at fast (ten from ``s_axi_wdata[0]``), and a cluster holds
       one.
     - minor
     - The abort decode is taken behind the existing hold delays, and
       four more delay cells and an inverter pair give the rest.
     - hold at fast with 0.8 ns of minimum input delay in sign-off's slack
       (``signoff_clean_11``) and ``eco-timing``'s endpoint report

The finished patch had its own review. A reviewer with no part in the fix
read the requirements, the specification, the interface description, the
patch of the RTL and of the layout, the scripts of the fix and its checks,
and the development build's results (``eco_abort_1``, ``eco_rec_1``), and
worked cases through the abort's races with a start, the commit, the final
decision and both resets, the moved clock pins, hold on every new path, the
scan stitching, equivalence, and the frozen and mask comparisons. The flow
and sign-off were not run in the review. It found no functional fault. The
severities below are the project's grading.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome or Fix
     - Covered by
   * - R1
     - The integration notes gave release 2.0's scan chain lengths and
       shift count, and called the patch's flops spares on no chain.
     - medium
     - Fixed: chains 9 and 10 have 1,129 flops and chain 11 has 122, a
       full load takes 1,129 shift cycles, and the five flops that the fix
       uses are on chains.
     - ``eco-scan-sim`` and ``eco-floorplan`` in ``signoff_clean_11``
   * - R2
     - Three new hold paths end with less than the flow's 0.1 ns of margin
       at fast: 0.064, 0.085 and 0.090 ns, the worst from
       ``u_seq/pending_step_q[1]`` into the synchronizer's scan input.
     - low
     - Open. They meet sign-off's hold with its uncertainty. Another
       inverter pair would change the layout after its extra DRC run had
       started, so the margins stay as they are.
     - sign-off's hold slack, +0.064 ns (``signoff_clean_11``)
   * - R3
     - The specification said that the toggle's clock arrives within 5 ps
       of the start toggle's at both corners; it is 26 ps at slow.
     - low
     - Fixed: 2 ps at fast and 26 ps at slow, from ``eco-timing``.
     - ``eco-timing``
   * - R4
     - The report of the patch's endpoints skipped a net that the design
       lacked instead of stopping.
     - low
     - Fixed in ``9aa73be``: a missing net stops the report.
     - ``eco-timing-fault``
   * - R5
     - The specification gave three delay cells on the decode path; the
       patch has four.
     - low
     - Fixed: four delay cells and an inverter pair.
     - ``eco/abort.eco``
   * - R6
     - The record of release 2.0 was written from the development build in
       place, not from the release's own build.
     - low
     - The record's top and lane DEF SHA-256 equal those of the clean
       build of release 2.0, and the top GDS is the one that the extra DRC
       run of 2.0 read (MD5 ``c68b32e75b5d``, ``drc_extra_6``).
     - ``eco-base-check`` in ``signoff_clean_11``
   * - R7
     - Nothing checked that the nets outside the patch keep 2.0's wiring;
       the frozen check compares cells and pins.
     - medium
     - Fixed in ``9aa73be``: ``eco_nets_check.py`` compares every other
       net's pins and wiring with 2.0's and fails on a wire of the patch on
       Metal1.
     - the final stage, and ``eco-nets-check-fault`` (one via moved)
   * - R8
     - The patch script would join a pin twice where two lines of the
       patch name it.
     - low
     - Fixed: the script joins each pin once.
     - the patch stage's log

In the cases worked, no race of the abort with a start, the commit, the
final decision or either reset gives an outcome that the interface
description does not allow.

Eighth review: release 3.0
--------------------------

Release 3.0 puts the block on a smaller die (specification, section
Floorplan). Its plan was reviewed before any work on it, against the
requirements, the plan, the locked limits and release 2.1's repository, and
the SRAM and technology abstracts, with nothing run. Its rows D1 to D3
follow, each with the run or check that covers it. ``signoff_clean_13`` is
the clean ``make signoff`` of release 3.0 (``runs/release_3_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome or Fix
     - Covered by
   * - D1
     - Each lane's station fence was as wide as the lane's port gap less
       the 5 um halo. At a lane of 920.16 um the gap is 113.98 um and such
       a fence 103.98 x 90.72 um, about 115 padded places for its 138
       registers, the spare cluster that the grid puts there and the clock
       drop buffer.
     - serious
     - Fixed: ``scripts/floorplan.py`` sizes the fence from its contents
       (the padded registers, as many spare clusters as the grid can put
       in it, the drop buffer and the lane-input diodes, at 65% of 24
       rows), 208.32 um wide and centred on the lane's pins.
     - the placed top's floorplan check and legal placement with every
       station cell in its fence, and the latencies of every lane
       (``signoff_clean_13``: broadcast 3 and readout 4 cycles)
   * - D2
     - The locked bench reads its abort cases from ``eco/abort_cases``
       unless told otherwise, and 3.0 takes ``eco/`` off the head.
     - minor
     - Fixed: the abort cases are in ``tests/cases``, and every abort run
       passes ``+abort_cases=tests/cases``.
     - the bench's abort runs on the RTL and in gate simulation of the
       routed top, and ``make cases-check`` in CI
   * - D3
     - The lock's ``tb/pending`` row ``*`` matches every key, so a project
       row under the lock, design or bench check would let a changed RTL
       or bench land open.
     - minor
     - The project keeps no ``tb/pending``, ``signoff/pending`` is empty,
       and the release bars allow nothing open.
     - ``signoff run --release`` of both levels (``release_8``)

The finished layout was then worked through by a reviewer with no part in
the floorplan, on a snapshot of the first routed 3.0 layout (the build of
``e275e72`` with the lane and top as routed then), reading the final DEF,
databases, logs and sign-off report and timing copies of them in the
router's timer, with no flow or sign-off run. Its cases E1 to E18 follow;
the severities are the project's grading. The fixes went into ``9a7f5f6``
and ``3feb9dd``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - Case
     - Failing case
     - Severity
     - Outcome or Fix
     - Covered by
   * - E1
     - Is any station cell outside its fence?
     - none
     - 0 of 138 in every lane, with the repair buffers that joined them
     - the placed top's check
   * - E2
     - Fence fill against the 65% that the fence is sized for
     - none
     - 57 to 58% logic, 39% decap
     -
   * - E3
     - The fence was sized for one spare cluster, the grid put about two
       in each, and one ran 0.24 to 0.72 um past the fence's edge.
     - minor
     - Fixed: the fence counts the clusters that the grid can put in it
       (three), 208.32 um.
     - the placed top's check
   * - E4
     - The routed legs from station to lane pin differed by up to 262 um
       between lanes, most of it the stubs to diodes placed far away.
     - minor
     - Fixed with E5.
     - the bus plan of ``signoff_clean_13``
   * - E5
     - Only 23 of 452 lane-input diodes were in the rows between lane and
       fence. Those rows lie in the lanes' halo, and the other diodes were
       legalized above the fence, 100 to 148 um from their pins.
     - minor
     - Fixed: the diodes are members of their lane's fence, over their
       pins in its three lowest rows, and the fence starts at the first
       row above the halo: 422 of 452 now lie within 20 um of their pins,
       the farthest 74 um. The top's global route then had no overflow.
     - the top's global route log and the strict antenna check of
       ``signoff_clean_13``
   * - E6
     - Are all 149 pins of each placed lane on the top's tracks?
     - none
     - all 596 pin centres on the 0.48 um grid, order, offsets and layers
       equal in every lane
     - the placed lane's check
   * - E7
     - Does a top wire reach a lane pin on the wrong layer?
     - none
     - every Metal4 pin reached on Metal4, every Metal2 pin on Metal2, no
       via on a pin, sign-off's routing check with no open
     - sign-off's routing check
   * - E8
     - Six readout outputs a lane (bits 13 to 15) are unconnected, and
       ``bc_data[2:0]`` has no gate inside the lane but gets station
       flops, wire, diodes and budget cells at the top.
     - minor
     - The readout bits are unused by the top's RTL, as intended. The
       broadcast bits are in the locked RTL, which 3.0 keeps; open.
     -
   * - E9
     - Where is the band tightest, and is any overflow left?
     - minor
     - One edge over by one track on the reviewed layout; the layout of
       ``3feb9dd`` routes globally with no overflow.
     - the top's global route log
   * - E10
     - An intermediate detailed-route DRC file reads like a final
       report, and the congestion reports after the incremental reroutes
       are stale.
     - minor
     - Open: the final DRC report is empty and sign-off's DRC is clean;
       the names stay as the stock flow writes them.
     -
   * - E11
     - Flat insertion and skew across both levels
     - none
     - at most 3.15 ns, skew 0.29 / 0.23 ns at slow / fast on the
       reviewed layout; 2.87 ns, 0.223 / 0.180 ns in ``signoff_clean_13``
     - ``clock-report`` of ``signoff_clean_13``
   * - E12
     - The router's noise estimate (RSZ-9971) had switching neighbours
       move the top's reset root net by up to 0.76 of the supply; the net
       spanned 3.6 mm, 3.2 mm on Metal5, and a glitch there reaches every
       reset pin. Sign-off has no noise check. The same warning stands in
       release 2.0's logs.
     - serious
     - Open. Twice the spacing on the tree's long nets left the estimate
       as it was (0.75), and splitting clusters wider than 2 mm (``3feb9dd``,
       five levels) left it at 0.71 to 0.73 on the new root. The root is
       the kit's strongest buffer.
     - the repair logs of the top
   * - E13
     - The port registers sit 0.07 ns ahead of the top's mean at slow and
       0.13 ns at fast.
     - minor
     - Open: the port branches are balanced at the slow corner, and every
       port group tolerates at least 0.88 ns of neighbour skew at fast.
     - ``port-skew`` of ``signoff_clean_13``
   * - E14
     - The spare branch became the latest branch in the second rebalance
       round, and six others followed it.
     - minor
     - As planned: sign-off's mean counts the spare flops, so the spare
       branch is balanced like the others (specification, section Clock
       tree).
     -
   * - E15
     - The aclk spare flops ended 0.41 ns early, because their branch
       leaves the pin ahead of the stages that the routed rebalance adds.
     - minor
     - Fixed in ``9a7f5f6``: the rebalance brings the spare branch to
       ``aclk``'s registers and names the working head explicitly.
     - ``handoff-sdc-check`` (it had failed by 17 ps on that layout)
   * - E16
     - Does every port group tolerate 0.8 ns of neighbour skew at fast?
     - none
     - AXI 1.01 to 1.17, SEM 0.90, reference 0.90, result 0.96, scan
       chains 0.84 ns on the reviewed layout; 0.87 ns or more in
       ``signoff_clean_13``
     - ``port-skew``
   * - E17
     - The top's sign-off report read FAIL.
     - serious
     - The snapshot's report was written before the figures of 3.0 were
       recorded: the lane's record and the top's record failed on the 2.x
       figures. Both were recorded from whole runs, and both levels pass.
     - ``signoff_clean_13``
   * - E18
     - The specification's Floorplan section still gave the 2.x figures.
     - minor
     - Fixed: the Floorplan and Spare cells sections give 3.0's.
     -

