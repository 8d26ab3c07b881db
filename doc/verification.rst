Whiting-MIR engine: verification
================================

The top-level testbench ``mir_engine_tb`` drives one ``mir_engine`` (instance
``dut``, default parameters) through its ports only. It makes ``clk`` from the
``+period_ns`` plusarg (8.695 ns by default) and ``aclk`` by toggling it on
every rising ``clk`` edge, so each rising ``aclk`` edge falls on every other
rising ``clk`` edge. Inputs change just after the falling ``clk`` edge and
outputs are judged just before the rising edge. ``scan_en`` and ``scan_in``
stay at 0 in every run, and ``test_mode`` is raised only in the test-mode run.

Expected result words come from the reference model through the generated
cases in ``tests/cases``. Each case folder holds the tile (512 beats), the
window (648 beats), the SHIFT, STEP and ITER values, and the result words. The
bench reads them with ``$readmemh`` and writes no file.

Checks
------

Every run applies the same monitors from the first judged reset on. Before a
reset has acted, nothing is judged, because memories and variables may start
random. A run starts with both resets low, releases them for eight clk cycles
and then asserts them again for the judged reset (``rst_n`` for 8 or 9 clk
cycles, ``aresetn`` for 16 or 17). A simulator resets an asynchronous-reset
flop only on a falling reset edge or on its own clock edge, so the second fall
is needed to reach the flops behind a closed clock gate when the state starts
random. The reset sweep instead starts with random traffic and both resets
high.

In every run but the sweep, the seed moves the release of each judged reset
by one clk cycle. With an odd seed the first clk edge that sees ``rst_n`` high
is also a rising ``aclk`` edge, and with an even seed it is not. With seeds 2,
3, 6, 7 and 11 ``aresetn`` rises half a clk cycle before an ``aclk`` edge, and
with the others one and a half. A register that toggles wrongly from reset
shows only for one of these. In every run but the workload, each registration
of a case is started 0 to 9 clk cycles after READY is seen, at random.

.. list-table::
   :header-rows: 1

   * - Group
     - What is checked
   * - ``result_words``
     - every result word against the model, all 64 bits, in order, and no
       word beyond the last one (after a clear pass in test mode, word 1 in
       every field but the score, which must be above the clean score)
   * - ``result_protocol``
     - ``res_valid`` and ``res_data`` hold until the word is taken, no word
       outside a registration, ``res_data`` known while valid
   * - ``stream_protocol``
     - ``sem_ready`` and ``ref_ready`` only in a load phase and only until 512
       tile and 648 window beats have been taken, loads complete
   * - ``axi_protocol``
     - address and data taken in one cycle, the response or read data in the
       next cycle and held until taken, no new write or read while one waits,
       a valid request taken within three cycles, no ready while ``aresetn``
       is low or in the two ``aclk`` cycles after it rises
   * - ``axi_registers``
     - every response and every read value against a register model (reset
       values, byte strobes, reserved bits, ignored writes, ``SLVERR``
       above 0x14, start accepted or refused as the test expects)
   * - ``status``
     - STATUS before, during and after each registration, right after a start
       (START_PENDING), in core reset (CORE_RESET), ADJUSTED against the
       configuration rules and clear after every core reset, and READY low
       with BUSY high while a final word waits
   * - ``timing``
     - word 1 of a registration comes 4,096 plus readout to 4,250 plus readout
       cycles after both loads are complete, and every later word exactly
       4,141 plus readout cycles after the previous word was taken, whether
       ``res_ready`` was high or low (4,140 on release 1.0's RTL)
   * - ``reset``
     - ready and valid outputs low while a reset is low, READY after the
       clear pass, the outcome of each reset in the sweep

Readout takes ceil(8,448 / TERMS) cycles, with TERMS read from ``ID[7:0]``.
Every run reads ``ID`` and holds later reads to the value it first saw.

A result word carries only the best trial's score, so a fault in one trial's
histogram shows only when it changes which trial wins or that trial wins
anyway. The cases are chosen so that every direction wins at least once, and
the flat cases make all eight trials tie, so any trial whose score rises
takes the lead.

Bound checks
~~~~~~~~~~~~

Three rules of the design cannot be seen at any port. Two checker modules in
``tb/`` test them and are bound into every ``mir_histogram`` and
``mir_neighborhood`` of the RTL. Sign-off's bench rules keep its own runs of
the testbenches at the ports, so ``make bound-checks`` runs every run of this
testbench and of the lane testbench again on the RTL with the checks bound
in. It is part of ``make test`` (and so of CI), of the project checks after
``make signoff``, and of ``make release``. The state is arbitrary until a
reset has acted, so the checks are armed by the first falling edge of
``rst_n``, on which every register of the core takes its reset value.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Planted fault
   * - ``no_readout_collision``
     - a readout read never meets a write of the same word on one edge. The
       macro returns undefined data then, but its simulation model returns
       the old word, so the ports may not show a breach.
     - ``readout_collision``: the readout also writes zero on the edge of its
       own read
   * - ``enable_covers_pipeline``
     - a histogram stage that holds a valid bit has its clock enabled
     - ``enable_early``: the enable leaves out the capture stage and closes
       one cycle early
   * - ``center_in_range``
     - no start reaches the neighborhood with a center of -4 tiles in x or y
     - ``center_minus_four``: the search inverts the sign bit of the
       center's x

Each planted fault is a patch in ``tests/faults``. Sign-off's faults check
applies it to a copy of the project and requires ``make bound-checks`` to
fail there with the check's name, and ``make bound-checks-fault`` does the
same for all three.

Runs
----

The sign-off calls the bench once for each entry below, from the repository
root, with ``+period_ns`` added last. ``+seed`` seeds ``$urandom``, so a run
repeats. The last column names the sections of the specification or of the
interface document that the run holds the design to.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Cases
     - What the run does
     - Sections
   * - ``+test=workload +seed=1``
     - workload
     - one registration with ``res_ready`` high and clean streams, then the
       iteration time
     - Iteration budget, Search
   * - ``+test=one_bin +seed=2``
     - one_bin
     - every pixel in one bin, so every increment hits the same bin back to
       back
     - Histograms and marginals
   * - ``+test=back_to_back +seed=3``
     - second, equal_scores
     - two registrations in a row with the tile offered before the start and
       the next case's beats waiting beyond the full tile and window, while
       valid has 30% gaps and data changes whenever valid is low
     - Readout, Loading
   * - ``+test=search +seed=4``
     - config_rules, step16_edge, min_step, iter_limit, equal_scores
     - 18 starts that each change one configuration rule or none, checked in
       STATUS.ADJUSTED and aborted by a core reset, then the five cases
     - Configuration rules at start, Search
   * - ``+test=more_cases +seed=5``
     - north_west, north, negative_clamp, fine_steps, uniform_random,
       one_bin_b, flat_tile, flat_window
     - moves to the north and north-west, start shifts clamped below -48,
       steps of 1/16 pixel, a uniform random tile and window, a second single
       bin, and a flat tile or window that makes all eight trials score alike
     - Search, Interpolation and quantization
   * - ``+test=backpressure +seed=6``
     - second
     - ``res_ready`` high 35% of the time, the first word held for longer
       than an iteration, two more held briefly, and the final word held for
       60 cycles while STATUS is read
     - Result timing, Search (a word waits and the next iteration does not
       begin), Registers (READY)
   * - ``+test=axi +seed=7``
     - iter_limit, min_step
     - reset values, unmapped addresses, ignored writes, 160 random accesses
       with random strobes, delays and ready, a write and read of one register
       in the same cycle, held responses, starts refused while clearing,
       pending, busy and in core reset, and a configuration written during a
       registration that the next start uses
     - Registers, Requests that meet
   * - ``+test=core_reset +seed=8``
     - config_rules
     - core reset during load, readout, accumulation (pixel 2,000) and while
       a word waits, each followed by an AXI access and a stream beat in the
       first cycle after the reset, and then a full registration
     - Resets, Minimum reset length
   * - ``+test=axi_reset +seed=9``
     - step16_edge
     - AXI reset during load, accumulation and while a word waits, with an
       access offered as each reset ends, then a start with the defaults (the
       registration must finish with matching words and the registers must
       read their defaults)
     - Resets, Start and status between the clocks
   * - ``+test=reset_sweep +seed=10``
     - iter_limit
     - random traffic from the random start state, then each reset alone and
       both together at the minimum length, asserted in each of the 16 clk
       cycles after a start write and in 12 clk cycles around the status
       transfer at the end of the clear pass, then a full registration
     - Minimum reset length, Start and status between the clocks
   * - ``+test=reset_points +seed=11``
     - dark window, iter_limit
     - 18 registrations of the dark window, each with word 1 taken and then
       a core reset in iteration 2 at 1, 3, 8 or 30 cycles after word 1, at
       four points of the marginal part of readout, or at 1 to 10 cycles
       before word 2 is due (search decision and result load), each followed
       by the next registration's word 1, then two full registrations
     - Resets, Readout, Search, Result timing
   * - ``+test=test_mode +seed=12``
     - dark window
     - three core resets in accumulation, with ``test_mode`` high over the
       whole clear pass, over cycles 64 to 320 of it, or only while
       ``rst_n`` is low, each followed by a full registration, then
       ``test_mode`` high over joint items 48 to 464 of the last readout
       and a full registration after it
     - Scan and clock gating, Resets, Readout

The reset runs are zero-delay: every register sees a signal change on one
side of an edge, so they cannot show registers that take one decision
resolving apart when a reset lands inside their capture window. Those cases
are checked on the structure instead: ``make reset-crossings`` (project
checks, section Reset crossings) lists every register that takes data from a
register that the other reset clears, and each needs a reason in the
specification's terms (section Reset crossings).

The dark window is made by the testbench. Its window is all zeros, so every
reference sample falls in bin 0 and all eight trials tie, and its tile is
random from the seed. Word 1 moves one step east, and word 2 halves the step
and ends at the iteration limit of 2, both with the score that the bench
computes from the tile's histogram (SHIFT 0, STEP 0x0110, ITER 2). A trial
that loses a single count, even that of the first pixel, scores higher and
takes the lead.

The test-mode run rests on the rule of the specification (Scan and clock
gating) that ``test_mode`` holds the enable of every SRAM low. A clear pass
made in test mode writes nothing, so the counts of the aborted accumulation
stay in the joint histograms. With the dark window all eight trials hold the
same counts, so word 1 of the next registration still moves east, only with a
higher score. That score depends on the cycle of the reset and is held only to
be above the clean one. Word 2 is exact, because readout empties every bin.
When ``test_mode`` is lowered before the reset ends, the clear pass is whole
and both words are exact.

In the readout part, a bin read while ``test_mode`` is high returns what the
macro still holds from its last read, which is an empty bin, and is not
emptied. The window covers joint items 48 to 464 of every trial, so SEM bins 2
to 14 (joint bins 64 to 448) drop out of word 2 and come back doubled in word 1
of the next registration, and both words are checked exactly. The window is
placed back from the cycle in which word 2 is due. Its edges lie 16 items from
the nearest occupied bin, and the run was seen to pass with the window moved
30 cycles either way and to fail when it was moved 40 cycles earlier or 50
later. The score check after the clear pass was seen to fail on lane mutant 2,
whose word 1 moves west, and the exact readout check on mutant 108, whose
word 2 keeps the clean score. Outside the sign-off, the run also passed with
the lane's routed netlist in place of the four lanes, from all ones and from
one random start, and with its synthesized netlist from one random start. The
other runs were not repeated on netlists here.

The runs take about 7 s together in Verilator on one core (7.0 s in
``mutants_lane_5``).

In the sweep, a start that meets an AXI reset alone must be dropped at clk
offset 0 and standing from offset 12 on, with no drop after a commit. A
committed start must load beats and show BUSY and ADJUSTED. A start that meets
a core reset must never load beats afterwards, and READY must return with no
start pending. After every status-transfer trial a new start must load beats.

Figures
-------

The workload run prints the figures that the sign-off reads:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``FIGURE iteration_cycles N``
     - the longest gap between successive result words, with ``res_ready``
       high (the first word, which includes loading, is not counted)
   * - ``FIGURE terms_per_cycle P``
     - ``ID[7:0]``

It also states whether N - 8,448 / P meets the limit of 4,250 cycles. With
TERMS = 3 the workload gives 6,957 cycles on release 1.1's RTL, which is
4,141 beside readout (6,956 and 4,140 on release 1.0's).

Each run ends with one ``CHECK`` line per group, a ``SUMMARY`` line, and
``BENCH PASS`` only when every check passed. A failure prints ``BENCH FAIL``
with the expected and the seen value, and the tenth failure ends the run
(``+max_errors`` changes that). A watchdog ends each run with ``BENCH FAIL``
after a cycle count that suits its length. ``+cases=DIR`` reads the cases from
another folder.

Port registers
--------------

Release 1.1 brought the port registers and one change to the bench, the
iteration overhead of 4,141 cycles; both are in ``rtl/`` and ``tb/`` from
release 2.0. Release 1.1's sign-off ran all twelve runs on that RTL and its
netlists, and drew its mutants and coverage on it. In ``signoff_eco_6`` they caught 27 of 30 general mutants (90%,
bar 85%) and 16 of 20 control mutants (80%, bar 70%), with 99.7% of lines
and 99.5% of branches covered. The port registers' own cases (beats
offered before a start and in its cycle, back-pressure, exactly 512 and 648
beats, a reset in mid-load and while a word waits) are those of the existing
runs back_to_back, backpressure, core_reset and reset_points, which pass on
the change as built. The design review worked the same cases through the
first version of the change (design review, section Third review). The lane's RTL did not change, so its mutants and
the survivors below are those of release 1.0.

Abort
-----

The abort came in release 2.1, whose bench was a patch of ``tb/``; from
release 3.0 that patched bench is ``tb/mir_engine_tb.sv``, run on the RTL by
``signoff/mir_engine.toml`` and, in sign-off's gate simulation, on the
routed top's netlist. It expects ``ID`` version 2 and adds an ``abort``
check group. A monitor notes the ``aclk`` edge of every
accepted abort write, and the first word whose ``res_valid`` rises 9 or
more ``clk`` samples after it must carry the final flag and reason bit 6
(the interface description gives the rule as 8 ``clk`` edges; the bench
samples ``res_valid`` one cycle later). The words before it, and every
word of a run with no abort, are compared with the model as in release 2.0.
Sign-off allows twelve runs, so the abort cases ride on four of them:

.. list-table::
   :header-rows: 1

   * - Run
     - Abort cases
   * - ``one_bin`` with ``+abort=phases``
     - an abort in the load, accumulation and readout phases, at the
       decision of word 2 from both sides of the boundary, while a word
       waits for ``res_ready``, six cycles after a start, with both bits
       set, without byte strobe 0, and with bit 1 written to every other
       address
   * - ``axi_reset`` with ``+abort=dropped``
     - an abort while idle, in core reset, in the clear pass and after the
       final decision, each followed by a whole run; an AXI reset with the
       toggle at 1; core resets; an AXI reset just before and just after
       the accepting edge, where either outcome is accepted, and the engine
       working after it
   * - ``axi`` and ``core_reset`` with ``+abort=random``
     - eight random registrations each, with an abort at a random point and
       random ``res_ready``, checked against the model's words for that
       abort (``tests/cases``, generated by ``scripts/gen_abort_cases.py``;
       each abort run names that folder with ``+abort_cases``, since the
       bench's default is release 2.1's folder)

In release 3.1 the same bench passes all twelve runs on ``rtl/``, with the
sequencer's copy flop, with 26 of 30 general and 16 of 20 control mutants
caught and 99.7% of lines and 99.6% of branches covered
(``signoff_clean_14``); release 3.0's RTL gave 27 of 30 and 16 of 20 on
its own draw (``signoff_clean_13``, ``release_8``).
In release 2.1, on the patched RTL, the bench passed all twelve runs, with 99.7% of lines
and 99.6% of branches covered and 27 of 30 general and 16 of 20 control
mutants caught. The one abort mutant of the draw was caught. Nine mutants of
the abort logic made by hand were tried as well: a decode that ignored the
register address survived until the run of bit 1 to every other address
was added, and the abort flag without its ``busy_q`` condition cannot be
told apart at the ports, because every commit clears the flag before a
decision reads it. The others failed. The flag not cleared by a commit,
reason bit 6 left out, the toggle cleared by ``aresetn`` and the byte strobe
ignored each failed the bench.

Not checked
-----------

* Any run with ``scan_en`` high. The RTL has no chains, and on a netlist with
  stitched chains every flop shifts, so no functional result could be
  expected.
* ``scan_out`` in functional mode. It is tied low until the scan chains are
  stitched and carries chain data after, and the specification gives it no
  value.
* Addresses 0x15 to 0x17. The interface document ignores address bits 1:0 but
  also answers ``SLVERR`` above 0x14, so these three addresses have no single
  expected answer.
* The exact cycle of READY. It lags the core through two-flop synchronizers,
  so the bench accepts READY from 520 to 580 clk cycles after ``rst_n`` rises.

Surviving mutants
-----------------

The sign-off mutates the RTL and runs every run on each mutant. The lane is
tested as the four lanes of the top, because this testbench is also the lane's
design bench. At a release only the design's own bench counts, so the lane's
figures below come from a copy of the lane configuration without the lane
testbench, which is what a release judges. The release run ``release_1``
gave the same figures at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - General draw
     - Control draw
     - Lines
     - Branches
     - Run folder
   * - lane
     - 26 of 30 (bar 26)
     - 15 of 20 (bar 14)
     - 100% (226 of 226)
     - 100% (63 of 63)
     - ``mutants_lane_5``
   * - top
     - 26 of 30 (bar 26)
     - 16 of 20 (bar 14)
     - 99.7% (1,151 of 1,155)
     - 99.5% (429 of 431)
     - ``mutants_top_3``

Before the test-mode run the lane stood at 25 of 30 and 14 of 20
(``mutants_lane_4``). The test-mode run catches lane mutants 2 (port B
enable of ``u_hist0.u_ram0`` held high, so the clear pass in test mode writes)
and 108 (``test_mode`` dropped from its port A enable, so readout in test mode
reads). Lane mutant 1 (``u_marg1.rd_pending_q`` without reset) is caught by
the reset-points run.

The survivors are listed below with the reason each one survives. Apart from
top mutant 94, no sequence at the ports of ``mir_engine`` with ``scan_en`` low
shows them, as far as reading the RTL tells.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Mutant
     - Reason
   * - top
     - 7, 15, 104
     - clock enable of ``u_lane2.u_interp0`` or ``u_lane1.u_marg1`` stuck
       at 1, test input of the gate of ``u_lane2.u_hist1`` stuck at 1
     - The gate stays open. The registers behind it also load in idle
       cycles, but every valid bit still follows its input and nothing is
       used without its valid bit, so only power changes.
   * - top
     - 105
     - hold counter of the search clock enable, bit 1 inverted at the
       decrement
     - The counter never reaches 1, so the search clock stays enabled after
       the first pass. The search holds its state while idle.
   * - top
     - 91
     - hold counter of the accumulation clock enable, bit 1 inverted where
       it is read
     - The counter runs 6, 7, 4, 1 instead of 4, 3, 2, 1, so the enable still
       falls on the fourth cycle after done.
   * - top
     - 23
     - bit 2 of the live iteration limit inverted at its input
     - The bit is loaded inverted at the commit and then toggles every
       cycle. The search reads the limit only two cycles after the commit,
       when the bit is right again.
   * - top
     - 30
     - readout guard timer loaded with 1 instead of 0
     - The guard is one cycle shorter, but the entropy unit's done flag is
       already cleared at the end of the first guard cycle.
   * - top
     - 94
     - ``test_mode`` dropped from the port A enable of
       ``u_lane0.u_hist1.u_ram1``
     - The test-mode readout window covers joint items 48 to 464, which all
       lie in ``u_ram0`` of each histogram, so no read in test mode reaches
       ``u_ram1``. A second window over items 560 to 976 would reach it, and
       has not been tried.
   * - lane
     - 6, 95
     - ``scan_en`` dropped from the test input of the clock gates, or the
       test input stuck at 0
     - Mutant 6 differs only while ``scan_en`` is high with ``test_mode``
       low, and no run raises ``scan_en``. Mutant 95 also differs in test
       mode, where the gate then follows its enable, and every register
       behind it still follows its valid bits.
   * - lane
     - 11, 25, 100, 107
     - clock enable of ``u_marg0``, ``u_marg1`` or ``u_hist1`` held on, test
       input of the gate of ``u_marg0`` inverted
     - The gate stays open in functional mode, which only adds power.
   * - lane
     - 28
     - ``u_interp1.bin`` without reset
     - The register is written on the interpolator's first clock after
       reset, two cycles before its valid bit rises.
   * - lane
     - 103
     - ``u_hist1.capture_valid_q`` without reset
     - A stale valid bit only sets forwarding flags during the clear pass,
       which writes zero to every word while no read is in flight.
   * - lane
     - 105
     - ``u_readout0.capture_valid_q`` without reset
     - The lane raises ``ro_valid`` for one cycle two cycles after its reset
       ends. The top's lane stations are behind a clock gate that stays
       closed until the first accumulation, so the item never reaches the
       entropy unit. In test mode the gate of the readout is open during the
       reset, which clears the bit. Only the lane's own ports show it.

Most lane survivors do break a rule of the specification, but only on nets
inside the lane. The clock gates of ``u_marg0``, ``u_marg1`` and ``u_hist1``
stay open outside their phases (11, 25, 100 and 107). The gate of
``u_interp0`` follows its enable in test mode, although test mode must force
every gate open (95). ``u_interp1.bin``, ``u_hist1.capture_valid_q`` and
``u_readout0.capture_valid_q`` keep their values through a core reset,
although every flop must clear when its reset falls (28, 103 and 105). As far
as reading the RTL tells, a monitor on the gated clocks or on these registers
would show each of them. None was tried. No such monitor is in the testbench,
because the sign-off refuses a bench that refers to signals inside the design,
and it judges the mutants on a flattened lane in which these names are gone.
Mutant 6 breaks no stated rule, because the specification raises ``scan_en``
only together with ``test_mode``, and no run raises ``scan_en`` (see Not
checked). The bench also already has the twelve runs that the sign-off allows,
so a further test would have to go into one of the existing runs.

The lane testbench below catches 105 at the lane's ports. It was also seen to
catch 2 before the test-mode run existed (run ``mutants_lane_3`` in
``runs/``, 26 of 30 and 15 of 20 with both benches). As an extra bench it
does not count at a release, and it was not run together with the test-mode
run.

Lane testbench
--------------

The lane has a testbench of its own, ``mir_lane_tb``, which drives one
``mir_lane`` (instance ``dut``) through its ports. It catches faults that
show only at the lane's own ports, such as a valid bit raised after a reset or
a single wrong count that never changes a result word. The sign-off runs it
as an extra bench of the lane, with the kit's two-port SRAM model.

Inputs change at the falling ``clk`` edge and the outputs are judged a tenth
of a period before the rising edge. A request counts in cycle t when
``rq_valid`` is high before the rising edge that ends cycle t, and its item
must then be on ``ro_valid`` and ``ro_dataK`` in cycle t + 5. ``ro_valid``
is judged in every cycle and must be low while ``rst_n`` is low and in every
cycle that no accepted request is due. The clear pass is taken as the first
512 rising edges that see ``rst_n`` high, so the 513th edge is the first one
that may take a word or a request.

Expected counts are computed in the testbench itself, from the interpolation
and quantization rules of the specification. Each accepted word adds one to
joint bin 32 sem5 + ref5 and to marginal bin ref5 of both trials, each
accepted request returns and clears the trial's next item, and a reset clears
every count and both item counters. A word taken with ``test_mode`` high
changes no joint bin. Its marginal bin is left unjudged until it has been
read once, because the marginal counters are flops and the specification
lets them count. The stimulus keeps at least 10 idle cycles between the last
word and the first request and never lets a count pass 4,096. Pixels come from
random tiles and windows (noise, gradients or flat blocks) at a random
neighborhood center, or from words drawn at random.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What the run does
     - Check groups
   * - ``+test=accumulate +seed=1``
     - eight full images at offsets that include -16, 0 and +16 on each axis
       and mixed ones, then 3,000 random words twice, each followed by a whole
       readout of both trials
     - ``image``
   * - ``+test=one_bin +seed=2``, ``+seed=8``
     - 4,096 words on one bin back to back and with gaps, repeats of one word
       1 to 4 cycles apart with idle cycles or other bins between, and long
       runs drawn from two to four words
     - ``storm``
   * - ``+test=reset_points +seed=3``, ``+seed=7``
     - resets at random points of accumulation, at joint items 0, 1, 511,
       1,022 and 1,023 and marginal items 1,024 to 1,055 with requests still
       in flight, and inside the clear pass, each followed by a checked round
     - ``reset``
   * - ``+test=clear_pass +seed=4``
     - garbage words and requests through the whole pass, a readout from the
       first accepted cycle that must return zeros, words and requests on the
       last two ignored and the first accepted edges
     - ``clear_pass``
   * - ``+test=test_mode +seed=5``
     - words in test mode with ``scan_en`` low, high and toggling, with
       ``scan_in`` random, then a readout that must show only the functional
       counts, a reset and a full checked round
     - ``test_mode``, ``after_test``
   * - ``+test=requests +seed=6``
     - requests for one trial only, alternating, both at once and in random
       bursts and gaps, reads through the wrap from item 1,055 to item 0 with
       new counts waiting there, and single requests far apart
     - ``requests``

Every run also checks the ``ro_valid`` group and has a watchdog (the ``run``
group, 400,000 cycles by default, ``+watchdog=N``). Each run prints one
``CHECK`` line per group, a ``SUMMARY`` line, and ``BENCH PASS`` only when
nothing failed. The tenth failure ends the run. The eight runs take about 1.2 s
together in the simulator on one core.

Each group was seen to fail on a copy of the testbench with a corrupted
expectation: a joint or marginal count one too high (every item group), a
latency of 4 (``ro_valid``), a clear pass of 511 cycles (``clear_pass``),
test-mode words counted in the joint bins (``test_mode``), counts kept over a
reset (``reset``), and a watchdog of 2,000 cycles (``run``).

``scan_out`` is not checked. With ``scan_en`` high the run relies on the RTL,
in which the chains are not yet stitched. On a netlist the shift would load
``scan_in`` into the item counters, so the ``test_mode`` run is meant for the
RTL only.
