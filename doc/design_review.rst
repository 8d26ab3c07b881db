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
     - bench run back_to_back (two registrations in a row, the second checked
       against the model)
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
