Whiting-MIR engine: verification
================================

The top-level testbench ``mir_engine_tb`` drives one ``mir_engine`` (instance
``dut``, default parameters) through its ports only. It makes ``clk`` from the
``+period_ns`` plusarg (8.695 ns by default) and ``aclk`` by toggling it on
every rising ``clk`` edge, so each rising ``aclk`` edge falls on every other
rising ``clk`` edge. Inputs change just after the falling ``clk`` edge and
outputs are judged just before the rising edge. ``scan_en``, ``test_mode`` and
``scan_in`` stay at 0.

Expected result words come from the reference model through the generated
cases in ``tests/cases``. Each case folder holds the tile (512 beats), the
window (648 beats), the SHIFT, STEP and ITER values, and the result words. The
bench reads them with ``$readmemh`` and writes no file.

Checks
------

Every run applies the same monitors from the first judged reset on. Before a
reset has acted, nothing is judged, because memories and variables may start
random. A run starts with both resets low, releases them for eight clk cycles
and then asserts them again for the judged reset (``rst_n`` for 8 clk cycles,
``aresetn`` for 8 ``aclk`` cycles). A simulator resets an asynchronous-reset
flop only on a falling reset edge or on its own clock edge, so the second fall
is needed to reach the flops behind a closed clock gate when the state starts
random. The reset sweep instead starts with random traffic and both resets
high.

.. list-table::
   :header-rows: 1

   * - Group
     - What is checked
   * - ``result_words``
     - every result word against the model, all 64 bits, in order, and no
       word beyond the last one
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
       (START_PENDING), in core reset (CORE_RESET), and ADJUSTED against the
       configuration rules
   * - ``timing``
     - for each result word, the cycles from the point where its iteration
       could begin (both loads complete, or the previous word taken) to the
       word lie between 4,096 plus readout and 4,250 plus readout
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
       than an iteration, two more held briefly
     - Search (a word waits and the next iteration does not begin)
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

The runs take about 7 s together in Verilator on one core.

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
TERMS = 3 the workload gives 6,956 cycles, which is 4,140 beside readout.

Each run ends with one ``CHECK`` line per group, a ``SUMMARY`` line, and
``BENCH PASS`` only when every check passed. A failure prints ``BENCH FAIL``
with the expected and the seen value, and the tenth failure ends the run
(``+max_errors`` changes that). A watchdog ends each run with ``BENCH FAIL``
after a cycle count that suits its length. ``+cases=DIR`` reads the cases from
another folder.

Not checked
-----------

* ``scan_out`` in functional mode. It is tied low until the scan chains are
  stitched and carries chain data after, and the specification gives it no
  value.
* Addresses 0x15 to 0x17. The interface document ignores address bits 1:0 but
  also answers ``SLVERR`` above 0x14, so these three addresses have no single
  expected answer.
* STATUS.ADJUSTED between a core reset and the next commit, which the
  specification does not settle.
* READY while the final word of a registration still waits. The specification
  does not say whether the sequencer returns to idle when the word is sent or
  when it is taken.
* The exact cycle of READY. It lags the core through two-flop synchronizers,
  so the bench accepts READY from 520 to 580 clk cycles after ``rst_n`` rises.
