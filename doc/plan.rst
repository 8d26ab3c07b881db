Whiting-MIR engine: specification
=================================

The Whiting-MIR engine aligns a defect-review SEM image tile to its optical or
design-layout reference by mutual information. One iteration scores eight trial
shifts around the current shift, one pixel per cycle for all eight at once, and
a gradient search turns the eight scores into the next shift and step. The
engine is one block in the image processor of the SEM's column electronics, on
IHP SG13G2 at 115 MHz.

The block has two sign-off levels. The top, ``mir_engine``, holds the tile and
window memories, the broadcast, the entropy unit, the search and the AXI4-Lite
registers. Four copies of one hardened lane, ``mir_lane`` (``u_lane0`` to
``u_lane3`` from west to east), each score two trial shifts in their own
histogram memories.

The bit-exact reference model follows this document and gives bins, scores,
search decisions and result words. Ports, registers and the outcome of
colliding requests are in the interface document (Whiting-MIR engine:
interface).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - everything but the AXI slave
   * - ``aclk``
     - ``aclk``
     - 17.39 ns (57.5 MHz)
     - 40 ns
     - AXI slave and register file

The chip divides the core clock by two to make ``aclk``, so every rising edge
of ``aclk`` coincides with every other rising edge of ``clk``. Both clocks are
created on their ports with a common origin and every path between them is
timed as a synchronous path. The chip keeps the ``aclk`` pin edge within 0.3 ns
of the ``clk`` pin edge, and the constraints add 0.3 ns to the setup and hold
uncertainty of every path between the two clocks to cover it. A source latency
range on ``aclk`` would also be charged to paths that start and end on
``aclk``, where launch and capture see the same pin edge.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clock pins run
at 25 MHz from the tester. ``test_mode`` bypasses the reset synchronizers,
forces every clock gate open and holds the memory enable of every SRAM low in
its wrapper, so shifting writes no memory.

Resets
------

``rst_n`` resets the core (``clk``) domain and ``aresetn`` the AXI (``aclk``)
domain. Both are active low, asserted asynchronously and released through a
two-flop synchronizer (``mir_reset_sync``) of their own clock. Each lane gets
the top's synchronized core reset on its ``rst_n`` port through one more
synchronizer of its own, placed above the lane's port gap, so the release
reaches every lane over a short net two cycles after the core's.

A core reset alone aborts any registration, empties every pipeline, drops
``sem_ready``, ``ref_ready`` and ``res_valid``, and cancels a start that has
not been committed. The AXI registers keep their values. When the core reset
ends, every lane writes zero to all 512 words of its four histogram macros
through port B (the clear pass, 512 cycles, all macros at once). The sequencer
reports ready and accepts a start only after the clear pass, 520 cycles after
the synchronized reset is released.

An AXI reset alone returns the register file to its defaults, idles the AXI
handshake and cancels a start that the core has not committed. A running
registration continues, because the core works on its own copy of the
configuration.

No port accepts a transfer while the logic behind it is in reset. The streams
and the result port are held idle by the core reset, and the AXI slave holds
``awready``, ``wready`` and ``arready`` low during its own reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets assert asynchronously, so every flop of a domain clears as soon as
its reset net falls. The length only has to cover the reset tree and give each
synchronizer that sees the reset (its own and the other domain's) at least two
edges while the reset is low, so that its output is released cleanly. We
require:

* ``rst_n`` low for at least 4 ``clk`` cycles (35 ns);
* ``aresetn`` low for at least 4 ``aclk`` cycles (70 ns), which is 8 ``clk``
  cycles, so the core's own synchronizer of the AXI reset sees it for at least
  10 ``clk`` cycles including its release, more than the 3-cycle commit window
  below.

Both may be asserted together or overlap in any way.

Start and status between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``CTRL.START`` is accepted only while the core reports ready
(``STATUS.READY``, synchronized into ``aclk``) and no earlier start is
outstanding. An accepted start copies the configuration registers into a
snapshot in the ``aclk`` domain and flips the start toggle. Any other start
write gets ``SLVERR`` and changes nothing.

The core passes the toggle through a two-flop synchronizer. When the
synchronized toggle differs from the core's last-seen copy and the sequencer is
idle, the core copies the snapshot into pending registers and sets a single
copy flop, which drops ready in the next cycle. It commits the start three
cycles after the copy, unless an AXI reset has been seen in the copy cycle or
in any of those three cycles; a dropped start leaves the pending registers
unused. On commit the pending values move into the live
configuration and the registration begins. One cycle after the commit the core
returns the toggle's value as its acknowledge toggle, which the AXI side
synchronizes; the start is outstanding while the two toggles differ.

The snapshot changes only at an accepted start, so it is stable whenever the
core samples it. The live configuration changes only at a commit while the
sequencer is idle, so no reset and no start write can change the configuration
of a running registration. Both ends of each transfer are reset by either
reset: each side learns of the other side's reset through a reset synchronizer
of its own clock. A start is therefore never taken twice, never taken from a
half-reset snapshot, and never taken after a reset alone. A driver that sees a
start dropped (``STATUS.READY`` again with no result) writes it again.

Reset crossings
~~~~~~~~~~~~~~~

Either reset asserts asynchronously at any moment, so a register that one
reset clears can change inside the capture window of a register that the same
reset does not clear. Where two such registers take one decision they can
resolve apart. The block therefore takes each decision that one reset's clear
can change into one flop that alone fans out, or leaves it where every outcome
is safe:

* The start's transfer end in the core (the toggle's synchronizer, the
  last-seen copy and the armed flag) is cleared by either reset, the phase
  machine by the core reset alone. The copy decision reaches the phase
  machine only through the copy flop, and the commit decision only through
  the commit flop, so an AXI reset on either edge leaves the start taken or
  dropped, never half taken: a copy that meets it ends in a commit pass
  without a commit, and READY returns with no result.
* The pending configuration is read only by a commit, which an AXI reset at
  the copy edge prevents, since it clears the armed flag until after the
  commit edge.
* The abort toggle takes or drops an abort write that meets an AXI reset, as
  the interface gives.
* The AXI write response and read data take the start's status from
  registers that the core reset clears. Each is one flop a bit: a start
  written as the core reset arrives may get either response and is dropped
  either way, and a status read then may show any bit from before or after
  the reset.

``make reset-crossings`` traces the synthesized top with its lanes and fails
on every such crossing that has no entry and reason in
``checks/reset_crossings.toml``. Registers without a reset are left out for
their own clock's reset, which abandons their data with the rest of the
domain.

Configuration rules at start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shifts and steps are in 1/16 pixel. When the core copies the configuration it
applies these rules, in this order, and sets ``STATUS.ADJUSTED`` and bit 4 of
every result reason field of the registration if any value changed:

#. The step and the minimum step are rounded down to a power of two from 1 to
   16 (0 becomes 1, 17 to 31 become 16).
#. If the minimum step exceeds the step, the minimum step becomes the step.
#. Each shift component is clamped to -48 to +48 (three pixels).
#. Each shift component is rounded toward zero to a multiple of the step.
#. An iteration limit of 0 becomes 1.

For example, a start with shift (+80, -13), step 12, minimum step 0 and limit
20 runs with shift (+48, -8), step 8, minimum step 1 and limit 20, and is
flagged as adjusted.

Data flow
---------

Loading
~~~~~~~

Each accepted start opens a load phase, in which the engine takes one full tile
(512 beats) on the SEM stream and one full window (648 beats) on the reference
stream. The two streams load side by side and each ``ready`` is high only while
its memory still needs beats. The iterations begin when both are complete. No
stream is ready outside the load phase, so nothing is loaded during the clear
pass or before a start, and every registration loads its own tile and window.

Port registers
~~~~~~~~~~~~~~

Both input streams are registered at their ports (``mir_stream_port``,
one per stream). A beat taken at the port goes into a 64-bit data register and
a valid flop, and the loader takes it from there in the next cycle, as it took
it from the port in release 1.0. The port's ``ready`` is a flop of the port
register. Because the loader counts beats one cycle behind the port, that
flop looks one beat ahead: three registered comparisons of the count with
512 (or 648) less 0, 1 and 2, advanced by the beat in the register, tell it
whether the port has taken the last beat or all of them, so that its next
state reads only flops and the port's valid. The data register loads in every
cycle, so the port reaches its flops through no gate, and the loader reads it
only with its valid. A core reset clears all of it at once, and a beat in the
register is dropped with the registration.

The result handshake is registered too: ``taken`` pulses in the cycle after a
word moves, so ``res_ready`` reaches only the result's valid flop and that
register. Together these keep every port signal of the streams away from any
select or wide enable before a register, and every stream ``ready`` comes
from a flop. The AXI slave keeps its release 1.0 logic, whose address and
valid inputs reach its write enables and read select, because its ports have
half the ``aclk`` period inside and hold with the full neighbour skew as they
are.

The port registers came in with release 1.1. Compared with release 1.0, a
load ends one cycle later (the last write comes two cycles after the last
beat at the port, not one) and each iteration is one cycle longer (Iteration
budget). The port registers run on the core clock rather than the loader's
gated clock, with their ``ready`` low outside the load phase, because a gated
branch's leaves can drift from the core clock's mean between corners, which
leaves no room for the hold delay at the reference port (Timing budgets).

A tile is 64 x 64 pixels of 8 bits, sent in raster order, eight pixels a beat
with the leftmost pixel in bits 7:0. Tile pixel (x, y) is in word 8y + x div 8
of the tile memory. A window is 72 x 72 pixels sent the same way, nine beats a
row. Window row r is stored in window memory r mod 3, word 9 (r div 3) + c div
8, so any three consecutive rows lie in three different memories and a 3x3
neighborhood can be read every cycle.

Geometry
~~~~~~~~

At shift (0, 0) tile pixel (x, y) faces window pixel (x + 4, y + 4). A shift
(sx, sy) moves the reference sample to (x + 4 + sx/16, y + 4 + sy/16). East is
+x (increasing column) and south is +y (increasing row).

Neighborhood and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each tile pixel in raster order the neighborhood unit sends one 80-bit
broadcast word to all four lanes. The neighborhood is centered on the current
shift rounded to a whole pixel,

   cx = floor((sx + 8) / 16),   cy = floor((sy + 8) / 16),

so the center lies within -3 to +3 pixels. With W(r, c) the window pixel at row
r and column c, neighbor k = 3 (dy + 1) + (dx + 1) for dx, dy in {-1, 0, +1} is
W(y + 4 + cy + dy, x + 4 + cx + dx), and always lies inside the window.

.. list-table::
   :header-rows: 1

   * - ``bc_data`` bits
     - Content
   * - 7:0
     - SEM pixel (x, y)
   * - 8k + 15 : 8k + 8
     - neighbor k, k = 0 (north-west) to 8 (south-east)

Broadcast words may have gaps (``bc_valid`` low). An iteration broadcasts
exactly 4,096 words.

Trials
~~~~~~

Lane l evaluates trials 2l and 2l + 1. Trial t lies one step s from the current
shift in the direction below, each component clamped to -48 to +48.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane
     - Direction
     - Offset
   * - 0
     - 0
     - east
     - (+s, 0)
   * - 1
     - 0
     - west
     - (-s, 0)
   * - 2
     - 1
     - north
     - (0, -s)
   * - 3
     - 1
     - south
     - (0, +s)
   * - 4
     - 2
     - north-east
     - (+s, -s)
   * - 5
     - 2
     - south-west
     - (-s, +s)
   * - 6
     - 3
     - south-east
     - (+s, +s)
   * - 7
     - 3
     - north-west
     - (-s, -s)

The top sends each lane the offset of each of its trials from the neighborhood
center, d = t - 16 c per axis. Because the shift is a multiple of the step, the
step is at most 16 and the shift is at most 8 from 16 c whenever the step is
below 16, every d lies in -16 to +16.

Interpolation and quantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an offset d per axis the interpolation base is b = -1 for d of zero or less
and b = 0 otherwise, and the fraction is f = d - 16 b (0 to 16). The 2x2
support is neighbors (b, b + 1) in each axis, which always lies inside the 3x3.
With p(i, j) the neighbor at column offset bx + i and row offset by + j,

   sum = (16 - fy) [(16 - fx) p(0,0) + fx p(1,0)] + fy [(16 - fx) p(0,1) + fx p(1,1)]

which is at most 256 x 255 = 65,280 (16 bits). The reference value is
quantized as ref5 = sum div 2,048 (0 to 31) and the SEM pixel as
sem5 = sem div 8. The bin is b = 32 sem5 + ref5.

For example, d = +16 gives b = 0 and f = 16, so the sample is the neighbor one
column east with weight 16. d = 0 gives b = -1 and f = 16, the center column.

Histograms and marginals
~~~~~~~~~~~~~~~~~~~~~~~~

Each trial has a 32 x 32 joint histogram of 16-bit counts in two two-port
512 x 16 macros (bin b in macro b div 512, word b mod 512) and a 32-bin
reference marginal of 13-bit counters. Every broadcast word adds one to bin b
and to marginal bin ref5 of each trial, including back-to-back words that hit
one bin. A count never exceeds 4,096, because every iteration adds exactly
4,096 and readout clears.

The histogram pipeline reads the bin on port A, adds one and writes it back on
port B three cycles after the read. A read can therefore miss up to three
increments still in flight, one of them written on the same edge as the read
(where the macro returns undefined data), so the incremented value is
forwarded from the newest in-flight write of the same bin. The forward compare,
the select and the 16-bit increment close in one cycle beside the macros.

Readout
~~~~~~~

Each trial has 1,056 items read in a fixed order: items 0 to 1,023 are joint
bins 0 to 1,023, and items 1,024 to 1,055 are marginal bins 0 to 31. Reading an
item clears it: the lane writes zero to the bin through port B at least one
cycle after its read, because a read and a write of one word on the same edge
return undefined data, and clears the marginal counter as it is read.

The readout scheduler issues TERMS requests a cycle. Request q (0 to 8,447)
goes to trial q mod 8 and reads that trial's next item, so readout takes
ceil(8,448 / TERMS) cycles and every trial sees its items in order. TERMS is a
parameter of ``mir_engine`` (2 to 6) and is readable in the ``ID`` register.
The plan was 4. The first synthesis gave the top 16,584 logic cells at 4,
15,000 at 3 and 13,257 at 2, so the default is 3, which brings the top nearest
its estimate of 15,000 cells.

Entropy and score
~~~~~~~~~~~~~~~~~

For each count n (0 to 4,096) the entropy unit forms

* e, the position of the leading one of n (0 to 12);
* m = floor(64 n / 2^e) - 64, the six bits below the leading one (0 to 63);
* L(n) = 4,096 e + T(m), with T(m) = round(4,096 log2(1 + m/64)), a 64-entry
  table of 12-bit values from 0 to 4,050;
* the term n L(n), and 0 for n = 0.

L(n) has 12 fraction bits and is at most 53,202 (16 bits), and a term is at
most 201,326,592 (28 bits unsigned). The product is formed by a radix-4 Booth
multiplier with a pipelined partial-product adder ("HDL Design and Simulation
of a 28x22-bit Pipelined Multiplier", section II.3 for the modified Booth
table and section III for the pipelined adder).

Each trial's score is the sum of its joint terms minus the sum of its marginal
terms, in a 30-bit signed accumulator. With N = 4,096 pixels this is
-N H(S|R) in log2 units with 12 fraction bits, which is the mutual information
up to a constant, because the SEM marginal is common to all trials. The largest
score is the best trial.

Widths: L is monotonic, so each joint term n L(n) is at most n L(m) for the
marginal count m of its column, and the score is never above 0. H(S|R) is at
most 5 bits, and L(n) lies within 93 of 4,096 log2 n, so the score is above
-4,096 x (20,480 + 93) = -84.3 million, inside the 28-bit signed range
(-134.2 million). Partial sums stay below 201.4 million (joint terms first),
inside the 30-bit accumulator. The score is the accumulator's bits 27:0.

Search
~~~~~~

The search holds the current shift (sx, sy), the step s and the current score.
After each readout it takes the best trial, the one with the largest score and
on a tie the lowest trial number, and decides:

#. In the first iteration, or if the best score is larger than the current
   score, the shift moves to the best trial, the current score becomes its
   score and the step stays (reason bit 0).
#. Otherwise the shift stays. If s / 2 is below the minimum step the run ends
   (reason bit 2); if not, the step halves (reason bit 1).
#. If the run has not ended and this was iteration number ``ITER.LIMIT``, the
   run ends (reason bit 3).

Every iteration sends one result word and waits until it is taken before the
next iteration begins. The word of the last iteration has its final flag set,
and the sequencer then returns to idle. Reason bit 5 is set when the clamp to
±48 changed the position of at least one trial of the iteration (a trial that
lands exactly on ±48 without clamping does not set it).

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - score of the best trial, signed, 12 fraction bits
   * - 34:28
     - shift x after the decision, signed 1/16 pixel
   * - 41:35
     - shift y after the decision, signed 1/16 pixel
   * - 46:42
     - step after the decision (1 to 16)
   * - 54:47
     - iteration number (1 to 255)
   * - 55
     - final (the decision ended the run, or an abort made it the last)
   * - 63:56
     - reason: bit 0 moved, 1 step halved, 2 ended at the minimum step,
       3 ended at the iteration limit, 4 configuration adjusted at start,
       5 a trial was clamped, 6 ended by abort (release 2.1; zero in
       release 2.0), 7 zero

Iteration budget
----------------

An iteration takes, from the start of its broadcast to the result word: the
lane configuration and neighborhood prefetch (about 8 cycles), 4,096 broadcast
cycles plus at most one bubble per tile row (64), the lane drain before
readout (12), the readout (2,816 at TERMS = 3), the request path and entropy
drain (about 15), and the search and result (about 25, one more than in
release 1.0 for the registered handshake). That is at most about 4,220
cycles plus readout, against the specification's limit of 4,250 cycles plus
readout. The neighborhood as built has no bubbles, and an iteration takes
exactly 4,141 cycles plus readout. The testbench measures it as the cycles
between successive result words with ``res_ready`` high.

Fixed latencies
---------------

Latencies are the same for every lane.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Cycles
     - Limit
   * - broadcast
     - top launch, trunk station, lane station, lane input register
     - 3
     - 4
   * - readout
     - lane read issue, read data capture, lane output register, top station,
       entropy input register
     - 4
     - 5

Inside the lane a request at ``rq_valid`` in cycle t returns its item at
``ro_valid`` in cycle t + 5, for joint and marginal items alike. The lane needs
at least 10 cycles between the last ``bc_valid`` and the first ``rq_valid`` at
its ports, so that every increment is written before its bin is read; the
sequencer leaves 12.

Timing budgets
--------------

The SRAM reads set the clock. Clock to read data of the 512-word macros is 6.4
to 6.6 ns at the slow corner, about 6.9 ns with the 5% derate, which leaves
about 1.5 ns of the 8.435 ns that remain after the 0.26 ns setup uncertainty
for the wire and the capturing flop. Every SRAM output is therefore captured
in flops at its pins with no logic in between, and arithmetic is pipelined to
at most about 6 ns of logic a stage at the slow corner.

SRAM address and data hold is about 0.85 ns at the slow corner and 0.34 ns at
the fast one, so hold is repaired at both corners with a margin.

Port budgets count from the block's mean clock arrival at its port registers
(the ``at_mean_arrival`` convention of the sign-off constraints), not from the
clock pin. The chip balances the image pipe, the frame-memory controller and
the stage controller to that arrival within the skew figure below, and the
integration notes give the arrival for each corner. Every data port of the
top (the streams, AXI4-Lite and the scan chains' ends) also takes a
neighbour's clock skew against that arrival, 0.8 ns, as a negative minimum
delay outside, in both modes. The resets and the case-analysed ``scan_en``
and ``test_mode`` have no hold check. Release 1.0 took 0.8 ns only at the AXI
ports, 0.4 ns at the SEM and result streams, 0.3 ns at the reference stream
and none at the scan ports, because its stream valids reached wide logic
before any register.

The reference stream binds. Its 4.8 ns outside leaves 3.3 ns at the slow
corner for the path from the pin to its port register (8.695 ns less 0.26 ns
of uncertainty and about 0.3 ns of setup), and 0.8 ns of skew asks for about
0.95 ns of delay at the fast corner (with 0.05 ns of uncertainty and 0.1 ns
of hold), which delay cells stretch to about 2.65 ns at the slow one. That
leaves about 0.6 ns, if the port registers are clocked at the mean at both
corners. The port registers therefore run on the ungated core clock, on
port branches of their own that the balance steps hold to the mean (section
Clock tree). Lane ports have 3.5 ns
outside the lane each way, minimum 0, against the lane's own mean arrival, and
one set of budgets holds at all four placements. The top's ECO rounds keep
0.05 ns of the minimum at the fast corner with a delay cell where needed:
ahead of a broadcast or configuration input that arrives earlier than that
after the lane's mean, and ahead of the station registers of a readout
output whose hold requirement outside lies later than that before it.

Flow margins
~~~~~~~~~~~~

Both levels repair setup to a margin of 0.05 ns and hold to 0.1 ns at both
corners. The hold margin is the larger because SRAM address hold binds at the
slow corner, and because release 1.1 lost 0.04 ns of hold at the reference
port between the flow's extraction and the sign-off's. The top's ECO rounds
now extract as the sign-off does (the kit's OpenRCX rules with its cut
resistances), so the routed top's figures in the flow and at sign-off agree
to a few ps, and the margins are kept, not spent, against that difference.
On paths short of 0.25 ns of setup, the ECO round's trim shortens hold delay
cells while their own endpoint keeps the 0.1 ns margin at both corners and
no other endpoint that the cell feeds falls below it, which gives the
reference stream the setup that the repair's estimates took. The target is
0.25 ns, not the 0.05 ns margin, because the port budgets count from the
register nearest the mean arrival: the flow times both corners in one
session and picks a register near both means, while sign-off times one
corner at a time and picks the one nearest that corner's mean. On one
routed top the two picks' late arrivals lay 0.09 ns apart, and a reference
path that the flow saw at +0.097 ns sign-off saw at -0.009 ns. The ECO
round's hold repair mends only the endpoints that miss the margin; padding
the others as well cost the lane 245 buffers for 28 endpoints and its 54%.
The top's last ECO round repairs nothing and only trims, on the parasitics
of the routes that the round before it made. A rebuild of a clock branch
near the ports moves both its setup and its hold, so the reference stream's
window (its hold at the fast corner, stretched about 2.3 times, plus its
setup at the slow one) is what the record of each release gives, not one
of the two alone.

Clock tree
----------

Clock insertion from either clock pin to every flop and SRAM clock pin,
through both levels, is at most 5.1 ns, with at most 0.8 ns of skew across all
of them. ``aclk`` is balanced against ``clk`` because every path between them
is timed as a synchronous path. The lane's own tree is built by the tree
builder from its clock pin (about 360 cells for 1,600 flops, 10 to 14 levels,
0.92 to 1.26 ns at the slow corner by its timing view). The top's tree is
built to the plan below. Its first part stands before placement and the
tree builder grows only the leaves, so the trunk and the balance delay are
where we put them.

.. list-table:: Top clock tree (``clk``)
   :header-rows: 1

   * - Part
     - Cells
     - Place
   * - root
     - one ``sg13g2_buf_16`` (``clk_root``)
     - 12 um below the memory row, under the ``clk`` pin
   * - trunk to the lanes
     - ``sg13g2_buf_16`` in an H: ``clk_trunk``, then per side a middle and
       an end buffer, then a drop buffer per lane (``clk_lane0`` to
       ``clk_lane3``)
     - along the band 40 um above the lanes, the ends midway between the two
       lane clock pins of their side, each drop 12 um above its lane pin
   * - head of the register tree
     - one ``sg13g2_buf_8`` (``clk_core``) beside the root
     - under the root
   * - branches
     - the five clock gates, one ``sg13g2_buf_8`` (``clk_free``) for the
       registers and memory clock pins that no gate covers, and two port
       branches (``clk_ports_west`` for the stream ports, ``clk_ports_east``
       for the result ports), each a chain of ``sg13g2_buf_2`` every 250 um
       from the head to its edge
     - beside the head, the chains along the band
   * - spare branch
     - one ``sg13g2_buf_8`` (``clk_spare``) from the root for the ``clk``
       spare flops, balanced like a branch
     - beside the head
   * - ``aclk`` spare branch
     - the flops of the four spare clusters nearest the ``aclk`` pin,
       off the clock while the tree is built and joined before detailed
       routing to a branch of their own from the ``aclk`` pin
       (``clkbuf_spare_root``, ``sg13g2_buf_16``, a group buffer and a
       ``sg13g2_buf_2`` per cluster), behind delay stages that bring them
       to ``aclk``'s registers at the slow corner (``flow/decap.tcl``, as in
       the lane)
     - beside the ``aclk`` pin and the AXI slave
   * - leaves
     - grown by the tree builder on each branch net and on ``aclk``, leaf
       clusters of at most 8 pins, balanced with no skew on purpose
     - over the band and the memory row
   * - balance delay
     - a few delay cells or buffers at the head of an early branch, of the
       register tree or of the trunk, and at the ``aclk`` pin
     - beside the head they delay

Every lane clock pin is five cells from the ``clk`` pin (root, trunk,
middle, end, drop), and the H gives each the same cells and nearly the same
wire (1,029 um to the west end and 1,053 um to the east one, then 520 um to
each pin). That puts the lane pins at about 0.85 ns at the slow corner and
0.42 ns at the fast one, and the lanes' flops at about 1.9 ns and 0.9 ns.

The top's registers sit behind the root, the head, their branch, and the
builder's leaves. A gate's registers span the band, so its branch starts at
the band's centre: the gates stand beside the head, fixed before placement.
The memories' clock pins are leaves of the free branch, behind the same head
and balance delay as the registers that drive their address and capture
their data, so a memory is never clocked ahead of its flops. The port
registers have branches of their own, because their arrival against the
mean at both corners sets the window of the reference stream (Timing
budgets), and a chain of weak buffers tracks the gated branches from corner
to corner more closely than the builder's long strong wires did.

The balance works from the leaves up, at the slow corner, in two places:

#. After the tree (``flow/top/clock_balance.tcl``), on placement estimates.
   Each branch whose registers' mean arrival is more than 0.05 ns ahead of
   the latest branch gets delay stages at its head, the largest first
   (``sg13g2_dlygate4sd3_1`` of about 0.6 ns, ``sd2`` 0.37 ns, ``sd1``
   0.29 ns, ``sg13g2_buf_2`` 0.12 ns), each taken only where it overshoots
   by under 0.05 ns. The top's registers and the lanes' (lane pin arrival
   plus the mean arrival over the lane's working registers in its own final
   timing)
   are then brought together by stages at ``clk_core`` or at ``clk_trunk``,
   and ``aclk``'s registers to ``clk``'s by stages right after the ``aclk``
   pin's driver.
#. After routing (``flow/top/clock_rebalance.tcl``), in the first two of
   the top's five ECO rounds, on extracted parasitics. The estimates
   misjudge the routed branches by up to 1.3 ns (the gated branches came
   out that much earlier than planned), so the branches, the lanes against
   the registers and ``aclk`` against ``clk`` are measured and balanced
   again in the same way, with stages picked by their delay in place; the
   second round corrects the first one's stages as routed. The two port
   branches are left out of that alignment and come last, brought to the
   block's mean arrival (the lanes' registers and the top's together),
   from which sign-off and the hand-off constraints count the port
   budgets. Counted with the others, a port
   branch whose stage came out 0.06 ns longer than its table delay became
   the latest branch, every other branch followed it, and the top's
   registers ended 0.05 ns after the lanes', which took the reference
   stream's output below zero in flat timing (run record of the spare clock
   branch). A stage only adds delay, so a port branch that a round leaves
   late stays late, and release 2.0's west branch ended 0.04 ns late that
   way, leaving ``ref_ready`` +0.12 ns in flat timing. Release 3.0 therefore
   brings the port branches at the first step to 0.15 ns ahead of the
   other branches' target (the target of those being the latest of them, or
   the latest port branch plus 0.15 ns where that is later), so that routing
   leaves them early and the rounds add what is missing; the log gives each
   port branch's distance from the top's mean and from the block's, before
   and after its stages. On release 3.1's top, routing took more than that
   lead, and the port branches end 0.152 ns (east) and 0.108 ns (west)
   after the block's mean at the slow corner (``signoff_clean_14``). The two rounds after them repair setup
   and hold on the routes of those stages, and the last only trims (Flow
   margins).

Every stage is shared by all the registers behind it, and the tree keeps no
chain of small buffers at a leaf for balance. Balanced at the slow corner,
the halves still part at the fast one, because a branch's delay is not all
cells: the routed lanes, ``clk`` registers and ``aclk`` registers agree
within about 0.05 ns at the slow corner and lie up to about 0.1 ns apart at
the fast one, well inside the 0.8 ns of skew. The port branches are what the
reference stream feels: a port branch that arrives early at the slow corner
and late at the fast one costs that stream its window twice, once in setup
and once, stretched by the hold delay's 2.3 times, in hold. The figures of
the built tree, beside release 1.1's, are in the run record of release 2.0.

Reset tree
~~~~~~~~~~

The resets are built to a plan too (``flow/reset_tree.tcl``, before the
placed level's design repair). ``rst_n`` and ``aresetn`` reach their
synchronizers near their pins; each synchronized reset that reaches 256 or
more register reset pins, through buffers only, gets a tree of its own in
place of the buffers that synthesis and placement gave it. That is the
top's core reset (the output of the ``test_mode`` bypass after
``u_core_rst_sync``, 3,371 reset pins) and the lane's ``rst_n`` port
(1,593). Each lane's ``rst_n`` comes from a synchronizer of its own above
its port gap (``u_lane_rst_sync0`` to ``3``), whose reset pins are leaves
of the core tree, so the reset to a lane is a short local net. The AXI
reset (121 registers) and the few small reset nets are left to the design
repair.

.. list-table:: Reset tree, as planned
   :header-rows: 1

   * - Level
     - What it drives
     - Cell
   * - 1 (leaves)
     - up to 8 register reset pins (or lane ``rst_n`` pins), cut into
       clusters by halving the sinks' box along its longer side, so that
       every cluster but one is full
     - by the span (half-perimeter) of what it drives: ``sg13g2_buf_2`` up
       to 150 um, ``sg13g2_buf_4`` up to 500 um, ``sg13g2_buf_8`` up to
       1,500 um, ``sg13g2_buf_16`` beyond
   * - 2, 3, ...
     - up to 8 buffers of the level below, clustered the same way; a
       cluster whose span exceeds 2 mm is halved again
     - by span, as above
   * - root
     - the last level's buffers, from the centre of the level below
     - by span, as above

Each buffer stands at the centre of what it drives, or at the nearest sink
where that centre falls inside a memory or lane, and is then legalized with
the other cells. Eight is the kit's fanout limit, so the tree has
ceil(log8 n) levels: four for the lane. On release 3.0's top the seven
buffers of the third level span 3.2 mm of the band, so they split in two
and the core tree has five levels; the repair's noise estimate had
switching neighbours move the single root net, 3.6 mm long, by up to 0.76
of the supply (RSZ-9971), but it gives the new root 0.71 to 0.73, and twice
the wire spacing on the long nets did not change it either (design review,
E12). The tree's cells and nets are
marked do-not-touch, because the repairs that follow otherwise resized the
leaves to drive 1 and hung chains of fanout buffers on them (22 levels on
the first top built this way); sign-off's electrical check holds their
slews and loads. Only the net from the reset's driver to the tree's root
stays free for repair, which buffers it for slew: one buffer after the
top's reset bypass, and a few along the 500 um or so from the lane's
``rst_n`` pin to its centre (two on the routed lane of ``c7c643c``, six on
release 3.0's taller lane). The counts of the built trees are in the run
record of release 2.0.

Floorplan
---------

Release 3.0 puts the block on a die of at most 5,900,000 um2, 14.8% below
release 2.x's 6,923,968 um2, with the same function and every other target.
The die's width is four lanes, three channels and two edges, its height is
the width over 2.5, and the band above the lanes is what is left, so the
lane's width sets the die. Release 3.0 keeps the lane's area and makes it
narrower and taller. ``scripts/floorplan.py`` derives every figure of this
table from the rules in its third column; the goal stands in
``signoff/mir_engine.toml`` beside the locked bound of 6,924,000 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - lane outline
     - 920.16 x 1,092.42 um (core 919.2 x 1,088.64 um), 1,005,201 um2
     - width: the widest on the 0.48 um site grid whose die stays 0.1%
       under the goal (920.64 um would leave 0.05%), at least two macros
       (2 x 402.61 um), the pin row between their halos and a 0.48 um core
       inset each side; height from the four macros (353,926 um2) and the
       routed cells (185,608 um2, measured on the first routed lane) at 54%
       of the core, 288 rows, plus one row above the core for the pins
   * - lane macros
     - trial 0 pair at the south edge, mirrored (MX, pins north); trial 1
       pair 10 um below the north edge (R0, pins south)
     - each pair flush with the core's west and east edges, so the port gap
       between the trial 1 macros is 919.2 - 2 x 402.61 = 113.98 um
   * - lane pins
     - 149 on the north edge over the port gap, one a track (0.48 um),
       Metal4 and Metal2 in turn (75 and 74), from 424.80 to 495.84 um
     - the gap has 237 tracks of each vertical layer; one layer on every
       second track would need 142.6 um, more than the 104 um between the
       halos, while two layers in turn need 71 um and leave each layer's
       pins two tracks apart, so that the top reaches each on a track of
       its own
   * - lane port registers
     - fenced over the gap between the halos, from 30.24 um under the pins
       down to 56.7 um (15 rows) below the gap's mouth
     - with the fence ending at the mouth, the input registers' fan-out
       crossed the mouth and global routing overflowed there (8 edges);
       below it, an input register sits near its loads and only its input
       wire passes the mouth
   * - channels
     - 39.84 um
     - at most 40 um, and the lane pitch of 960.0 um is a multiple of
       0.48 um
   * - die
     - 3,840.48 x 1,534.68 um (2.503:1), 5,893,908 um2
     - four lanes, three channels and 20.16 um margins west and east give
       the width; the height is the width over 2.5, down to whole rows
   * - top macros
     - four 784.48 x 191.34 um in a row along the north edge, R0 (pins
       south), 30 um apart, centered: tile, window 0, window 1, window 2
     - the row spans 3,227.92 um; the gap between windows 0 and 1 is at
       the die center, where the clock pin lands; the gaps take no logic
       (soft blockages), since cells there reach the band only through the
       gap's mouth
   * - top band
     - between the lanes' north edges and the macro row, 219.24 um
     - carries the buses and the top's logic; with the rows beside the
       macro row it is the top's free area, 924,720 um2
   * - top side pins
     - streams on the west edge, result and scan on the east edge, Metal3,
       six tracks apart, centred between the lanes' north edge and the
       die's
     - the 132 stream pins take 330 um, more than the band; the rows beside
       the macro row hold their port registers
   * - lane stations
     - a fence above each lane's pins, centred on them, from the first row
       above the lanes' 5 um halo (two rows up), 24 rows tall and
       208.32 um wide
     - holds the lane's broadcast, configuration, request and readout
       stations and its reset synchronizer, 138 registers; sized from what
       it holds: the registers padded by four sites a side for decap
       (20.64 um each), as many spare clusters as the grid's pitch can put
       in its width (three, 37.44 um on two rows each), the clock drop
       buffer (12 um) and the 113 lane-input diodes, at 65% of its rows
   * - lane diodes
     - one beside each lane input, members of the lane's station fence, in
       its three lowest rows, the inputs taking the rows in turn over their
       pins
     - a diode is three tracks wide and the inputs stand one a track; the
       rows between the lane and the fence lie in the lane's halo, and
       diodes outside the fence were legalized above it, about 115 um from
       their pins

The plan's estimate for release 3.0 was a lane of 920.16 x 1,092.42 um and a
die of 3,840.48 x 1,534.68 um with a band of 219.2 um, where the top's 2.x
cells would take 51% of the free area. The derived outline is that estimate.
Measured on the routed levels, the lane's cells and macros fill 54.5% of its
core, and the top's cells (451,675 um2 with spares, tree, repair and diodes)
take 48.8% of its free area, against 24.8% (485,831 of 1,955,809 um2) on
release 2.0's top, as ``make top-free-area`` reports (``scripts/free_area.tcl``
on the final database). Decap fills 443,532 um2 of the rest, against
1,442,018 um2 in release 2.0.

Release 2.x's lane was 1,000.8 x 1,005.48 um, with its 149 pins on every
second Metal4 track over a 194.62 um gap, and its die 4,163.04 x 1,663.2 um
with a band of 434.7 um. The stations were as wide as the gap less the
halo, 184.62 um; at the narrower gap that rule gives 103.98 um and about 115
padded places for 138 registers, so the fence is now sized from its
contents. The first cut counted one spare cluster and no diodes
(188.16 um); the grid put two clusters in each fence, and the diodes left
outside it stood far from their pins, so the fence counts both.

Global routing judged each step. The lane routes with no overflow. On the
top, the band's horizontal capacity is Metal3 and Metal5 alone (TopMetal1
runs vertically, TopMetal2 carries power), so the band at half its height
overflowed 878 gcell edges by 1,190 tracks with release 2.x's derates. Three
causes were found and taken out in turn: the derates (0.25 on Metal3, 0.1 on
Metal5, for 0.5 and 0.15; Metal3 and Metal5 stay under 40% used), the lane
diodes spread along the band, and cells in the macro row's gaps. A
placement density of 0.55 for 0.6 spreads the entropy unit's multiplier
arrays. With the diodes inside the station fences the top routes globally
with no overflow, and detailed routing ends with no violation.

Lane origins lie on the 0.48 um grid in x and on the 3.78 um row grid in y,
and the lane pins lie on the top's tracks, so one abstract routes at all four
placements.

The lane has signal routing on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1. The top routes signals up to TopMetal1 and uses TopMetal2 for power.

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Route
     - Layers
   * - broadcast
     - 81
     - launch under the window macros, trunk station at the band center,
       east and west along the band to the four lane stations, down to the
       lane pins
     - Metal5 trunk, Metal4 drops
   * - readout, per lane
     - 34
     - lane pins up to the lane's station, along the band to the entropy
       input register
     - Metal4 up, Metal3 and Metal5 along
   * - configuration and requests
     - 26 per lane
     - sequencer and scheduler to the lane stations
     - Metal3

No bus crosses an SRAM or a lane, so no feedthrough is planned. The measured
slack of each bus is in the bus plan of the hand-off.

Power grid
----------

The lane has Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4
supply pins (VDD and VDDARRAY both on VDD), and TopMetal1 straps that are its
supply pins. The top has Metal1 rails in the band, Metal5 straps over its
SRAMs, TopMetal1 straps across the band and the macro row, and TopMetal2 straps
over the whole die that drop onto the lanes' TopMetal1 pins and are the
block's supply pins. The specification's 3% static drop is shared as 1.5% in
the lane and 1.5% in the top, because their drops add.

Scan and clock gating
---------------------

Every flop is a scan flop, swapped in after synthesis and stitched by location
after global placement. There are 12 chains: two in each lane, three on
``clk`` in the top and one on ``aclk``. No chain mixes clocks or ends on a
synchronizer's first stage, and the chain ports are declared in the RTL. Clock
gates (``sg13g2_slgcp_1`` behind ``mir_clock_gate``) enable each lane's
histogram, marginal and readout logic, and the top's loader, neighborhood,
entropy, search and station registers, only in their phases.

Spare cells
-----------

Each base release of all layers (2.0, then 3.0) carries spare
cells so that a later fix can be made in metal alone. The spares stand in
clusters on a grid over each level's rows. Every input of a spare is tied
low through tie cells of its own cluster, at most eight inputs to a tie cell
(the kit's fanout limit), and every output is left open. Gates and tie cells
are held with dont_touch, so that repair neither removes nor resizes them.
Every spare instance is named ``spare_NNN_CELL_K``, with NNN the cluster, so
that a fix can list them by the prefix ``spare_``.

.. list-table:: Contents of a cluster
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Lane
     - Top
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 63.50
     - 1
     - 2
   * - ``sg13g2_nand2_1``
     - 7.26
     - 2
     - 2
   * - ``sg13g2_nor2_1``
     - 7.26
     - 2
     - 2
   * - ``sg13g2_inv_1``
     - 5.44
     - 2
     - 2
   * - ``sg13g2_a21oi_1`` (AND-OR-invert)
     - 9.07
     - 1
     - 1
   * - ``sg13g2_mux2_1``
     - 18.14
     - 1
     - 1
   * - ``sg13g2_xor2_1``
     - 14.52
     - 1
     - 1
   * - ``sg13g2_buf_4``
     - 14.52
     - 1
     - 1
   * - ``sg13g2_dlygate4sd3_1`` (hold delay)
     - 16.33
     - 0
     - 1
   * - ``sg13g2_tielo``
     - 7.26
     - 3
     - 4
   * - cluster
     -
     - 14 cells, 181.4 um2, 31.2 x 7.56 um
     - 17 cells, 268.5 um2, 37.44 x 7.56 um

A cluster takes two rows: the flops in the lower one, the gates and tie
cells in the upper one. The top's clusters add the delay cell because this
design's late fixes have been hold fixes at the ports. The lane's clusters
hold one flop, not two, because the routed lane must stay at 54%: with two
flops the lane's spares took 4,287 um2 and the routed lane reached 54.5%.

Grid
~~~~

The grid is centred on the core, with round(extent / pitch) points along
each side, and the pitch is stretched so that the outer points lie half a
pitch from the core's edges. A point gets a cluster if a free row lies
within one row of it, and the cluster goes on the nearest pair of free rows
within half a pitch. Free means outside every macro with its halo,
placement blockage and cluster already placed; fences count as free,
because a fixed cell in a fence is only an obstacle to the fence's own
cells. ``flow/spares.tcl`` finds this by querying the rows and instances of
the database, and places and fixes the clusters after the rows are cut,
before global placement, so the placer works around them. The same script
serves both levels, and the level's figures come from
``scripts/floorplan.py``.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch (nominal, stretched)
     - Points
     - Clusters
     - Spare area
     - Reach bar
   * - lane
     - 200 x 185 um, 183.84 x 181.44 um
     - 5 x 6
     - 22
     - 3,991.7 um2
     - 160 um
   * - top
     - 100 x 100 um, 101.065 x 102.312 um
     - 38 x 15
     - 88: the band's two rows of points and the rows beside the macro
       row; four of them on ``aclk``
     - 23,630.7 um2
     - 75 um

The lane's middle column passes through both gaps. At the top, the
stretched grid puts the outermost points half a pitch (51.2 um) from the
die's north edge, so the farthest point of a row from a cluster is half a
diagonal, about 72 um, and the bar is 75 um. With the nominal 100 um pitch
the last line of points lay 67 um under the north edge, and an AXI register
there was 79.4 um from its nearest cluster. Points inside macros, in the
lane channels and over the SRAMs get no cluster. The measured reach of each
level is in the floorplan check's report of its placed level.

The floorplan check (``make place-lane``, ``make place-top``, both run by
``make signoff``) fails if a cluster is incomplete or not fixed, if there
are fewer clusters than 22 in the lane or 88 at the top, if the lane has
no cluster in the port gap, or if the centre of any register lies farther
than the reach bar from the centre of its nearest cluster. ``make
spares-lane-fault`` runs it on the placed lane with cluster 8 removed,
where it must fail.

Spare flops
~~~~~~~~~~~

The spare flops are clocked and held in reset (``RESET_B`` low),
with D, SCD and SCE low, and they are not on the scan chains. A clock is the
one connection that a metal-only fix can hardly add: the kit's fanout limit of
eight binds the clock leaves, and most leaves that have room lie behind a
clock gate, so a flop without a clock would need a new leaf buffer. The
sign-off's ``constrained`` check also takes an unclocked register pin as a
fault. The cost is the clock pins, 22 in the lane and 176 at the top, and a
clock buffer a cluster, because the reset keeps the flops' state still. Held
in reset, a spare flop would stop a chain, so the chains stay as they are and
their lengths and hold repair do not change. A fix that uses a spare flop
releases its reset in metal, and may put it on a chain by rewiring SCD and SCE
if it must be tested.

With the spare flops among its sinks, the tree builder built the lane's tree
from one buffer family in three builds out of four: the insertion rose from
1.01 to 1.27 ns to as much as 1.90 to 2.32 ns, and the routed lane grew by
2,800 to 3,400 um2 besides the spares (final_lane_spares_1 and _3 against
final_lane_base_1). The spare flops are therefore taken off the clock before
the tree is built (``flow/spare_flops.tcl``), and before detailed routing
(``flow/decap.tcl``) they join a branch of their own from the lane's clock
port, which loads no net of the built tree:

* a root buffer (``clkbuf_spare_root``, ``sg13g2_buf_16``) beside the
  ``clk`` port, behind delay stages (``clkbuf_spare_delay_N``) picked at
  the slow corner for the gap between the spare flops' mean arrival and the
  working registers', as the top's clock balance picks them (one
  ``sg13g2_dlygate4sd3_1`` for a gap of 0.58 ns on placement estimates);
* a group buffer (``clkbuf_spare_group_N``, ``sg13g2_buf_8``) at the middle
  of each group of at most six clusters, the clusters taken in order of x,
  so that each group is a band of columns (three groups in the lane);
* a clock buffer of its own beside each cluster's flops
  (``clkbuf_spare_NNN``, ``sg13g2_buf_2``).

Release 2.0 first hung each cluster's buffer on the nearest net of the tree
with room under the fanout limit. Those nets were mostly the inner nets of
the SRAMs' subtree, driven by ``sg13g2_buf_1`` and ``sg13g2_inv_2``: seven
cluster buffers and up to 780 um of wire on two of them clocked one SRAM of
each lane 0.5 ns after the others (3.13 against 2.53 to 2.65 ns at the
slow corner, in flat timing), which set the block's skew at 0.627 ns, and
the spare flops' arrivals spread from 1.98 to 3.15 ns. On the branch of
their own, the lane's SRAM clocks lie within 0.10 ns of each other and the
spare flops arrive with the working registers (2.61 to 2.72 ns, against
2.51 to 2.73 ns, in flat timing of ``signoff_clean_9``; run record of the
spare clock branch). Held in reset they have no timed path; a fix that uses
one times its new paths with that arrival. The branch parts from the tree
at the lane's clock port, so the timer credits no common path below it. A
fix that captures a working register's output in a lane spare flop must
then find about 0.24 ns of hold at the fast corner in its own wiring (0.14
ns of skew between the earliest working register and the latest spare flop,
0.05 ns of uncertainty and about 0.05 ns of derate on the unshared clock
paths), and a lane cluster holds no delay cell, so the fix takes the
cluster's buffer and inverters as delay.

The four top clusters nearest the ``aclk`` pin, beside the AXI slave,
clock their flops from ``aclk`` (``spare_079``, ``spare_080``, ``spare_085``
and ``spare_086``), so that a fix of the register file finds spare flops on
its own clock and moves no clock pin. Release 2.1's fix had to move two
spare flops onto an ``aclk`` leaf, since every spare flop was on ``clk`` and
the inner ``aclk`` nets with room were inverted. Their branch is built as
the lane's: the flops are off the clock while the tree is built, join a
true-polarity branch of their own from the ``aclk`` pin before detailed
routing (``flow/decap.tcl``), and the routed rebalance brings them to
``aclk``'s registers (section Clock tree). Left 0.415 ns early, they pulled
``aclk``'s mean 17 ps away from every register, and the hand-off
constraints no longer repeated the AXI ports' timing within 3 ps.

The top's other 168 spare flops hang on a branch of their own from the
clock root (section Clock tree). In release 2.0, with 460 spare flops,
that branch's 109 clock cells drew about 2.5 mW of the top's 7.3 mW of
clock network power in the workload run (the run record of release 2.0);
the flops stay clocked because a metal fix cannot add a leaf under the
fanout limit.

Decap
-----

Before detailed routing the free row space takes ``sg13g2_decap_8`` and
``sg13g2_decap_4`` cells, and after routing the gaps that are too narrow for
them take ``sg13g2_fill_1`` and ``sg13g2_fill_2``. The kit's Metal1 rule M1.b
stays clean only if the decap goes in before the router. The ECO round
(``flow/eco.tcl``) takes the decap out with the fill so that new cells find
room, and puts each decap cell back in its place unless a new, resized or
moved cell took it. The fill follows after its detailed route. Utilization
counts logic, clock, spare and repair cells and macros, never fill, decap or
taps.

Decap that only fills free space ends up where the logic is sparse. We
concentrate it in three places, where the supply current peaks.

* Beside the SRAMs' supply pins. Each SRAM's periphery supply (``VDD!``)
  lands on Metal4 within 47 um of its signal pin edge. The two rows just
  outside the halo along that edge are held by a placement blockage from the
  floorplan on (``flow/decap_bands.tcl``), so no logic is placed there, and
  the decap step lifts the blockage and fills the band. The pin edge is found
  from the macro's pins.
* Beside clock cells. Before the decap goes in, every cell that drives a
  clock net keeps seven free sites on each side, room for one
  ``sg13g2_decap_8``, and the legalizer moves its neighbours aside.
* In the lane stations of the top. Every cell of the station fences keeps
  four free sites on each side, room for one ``sg13g2_decap_4``.

The padding is taken off before the fill, so the decap takes the sites it
kept. The decap step reports the decap in the bands as a share of their row
area, and beside each class of cell as the share of the row within 5 um of
the cell's edges that decap covers. The figures below are from the report
of the build of ``c7c643c`` before its ECO round (decap_1), against release
2.0's first build (``d2a84c6``) measured the same way.

.. list-table::
   :header-rows: 1

   * - Decap share
     - Lane, before
     - Lane, decap_1
     - Top, before
     - Top, decap_1
   * - SRAM bands (two rows along each pin edge)
     - 23.8%
     - 99.8%
     - 23.9%
     - 100.0%
   * - beside clock cells
     - 48.3%
     - 78.5%
     - 47.3%
     - 80.5%
   * - beside lane station fence cells
     - none
     - none
     - 40.7%
     - 72.3%
   * - beside all logic cells
     - 29.9%
     - 31.2%
     - 27.1%
     - 29.4%
   * - all rows
     - 67.7%
     - 68.1%
     - 68.4%
     - 68.3%

The kit's Liberty gives no capacitance for its decap cells. By the kit's
netlist a ``sg13g2_decap_8`` holds 2.84 um2 of thin-oxide gate and a
``sg13g2_decap_4`` 1.42 um2. The routed levels of decap_1 hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Decap cells
     - Area
     - Gate area
   * - lane
     - 32,475 ``decap_8`` and 1,623 ``decap_4``
     - 424,237.6 um2
     - 94,534 um2
   * - top
     - 111,727 ``decap_8`` and 3,908 ``decap_4``
     - 1,447,385.0 um2
     - 322,854 um2

On release 3.0's smaller die the same plan holds. The decap step of the
clean build (``signoff_clean_13``) reports 99.8% and 100.0% decap in the SRAM
bands of the lane and the top, 79.6% and 78.5% beside clock cells, and 71.7%
beside the station cells, with 422,126 um2 of decap in each lane and
454,148 um2 in the top before the ECO rounds (443,532 um2 after them in the
top), against 1,442,018 um2 in release 2.0's top.

Metal-only fixes
----------------

A release that fixes a base release in metal keeps every cell of the base
in its place, fill and decap included, and changes only the wiring from
Via1 up. Activ through Metal1 are the base layers and stay as they are. The fix
rewires spares: it connects the spare's inputs, in place of their tie cells,
its output, and a spare flop's ``RESET_B``, ``SCD`` and ``SCE``. Release
2.1 was the first such fix, on release 2.0's top, and its method is the one
we keep; its scripts, patch and checks build from 2.1's own commit (see the
release notes):

#. The fix is written as a patch with one line per spare pin (instance, pin,
   net), and a script applies it to release 2.0's final DEF. It finds every
   object by name and stops on any that is missing.
#. Every net whose pins change loses its wires. Every other net is made a
   special net, with its wires as special wires, so the router cannot move
   it. The incremental route on its own moves neighbours and clock trunks
   to make way.
#. Global and detailed routing run on the patch's nets alone, from Metal2
   up, so no wire of the fix lies on Metal1.
#. The patch's nets, with their new wires, are copied into release 2.0's
   DEF, and the stock flow's final steps write the database, netlist,
   parasitics and GDS from it.

A spare's output that another net's Metal2 covers has no access point once
that net is held. The router reports it (``DRT-0073``), and the patch takes
another spare of the same kind.

The fix's sign-off configuration carries a ``[frozen]`` table against
release 2.0's final DEF:

.. code-block:: toml

   [frozen]
   start = "build/flow/top/final/mir_engine.def"
   keep = ["base_layers", "pins", "pin_order", "outline"]

``base_layers`` holds every cell to its place (fill too). Metal1 is not held
under ``layers``, because holding a layer holds the cuts above it, and Metal1
there would hold every Via1, which the fix must add and remove at each pin
that it joins. A comparison of the two GDS, layer by layer, shows instead
that nothing below Via1 differs. The fix's own targets are no cell added,
removed, resized or moved, and as many nets rerouted as the patch has
routed signal nets. With these keeps the check finds no change at all, so
the table needs no ``except`` list; the patch's nets are held to their
count by the goal, and every other net's pins and wiring are compared with
release 2.0's by the final stage.

Abort
-----

Release 2.1 gave the driver an abort (``CTRL`` bit 1, see the interface
description), first as a metal-only fix of release 2.0's top: 31 spare
cells of ten top clusters rewired, the clock pins of two spare flops moved
onto an ``aclk`` leaf, and no cell added, removed, resized or moved. From
release 3.0 the abort is part of the RTL (``mir_axi_regs``,
``mir_sequencer``, ``mir_search`` and ``mir_engine``, ``ID`` version 2) and
is synthesized, placed and routed with the rest. The abort write toggles a
flop in ``aclk`` that only the core reset clears, the toggle crosses to the
core through a two-flop synchronizer, and the sequencer keeps a last-seen
copy. A change raises an abort flag while a registration runs, and the
search's next decision then becomes the last, with the final flag and
reason bit 6. The bench's abort cases stand in ``tests/cases`` beside the
others, written by the model (``scripts/gen_abort_cases.py``), and every
abort run names that folder to the bench (``+abort_cases=tests/cases``).

Earlier releases
----------------

Release 1.0 had no port registers, and release 1.1 added them as a
functional ECO on release 1.0's routed top, with its own sign-off
configuration and a ``[frozen]`` table. Release 2.0 carries the same
function in ``rtl/`` and is a new base of both levels, and release 2.1 is
its metal-only abort fix. Release 3.0 carries 2.1's function in ``rtl/`` and
is a new base of both levels on the smaller die (section Floorplan). The
releases and how each is built from its own commit are listed in the
release notes.
