Release 3.2: checks bound into the RTL, and the interface's cycles stated
========================================================================

Release 3.2 changes no RTL and no layout: the RTL, the netlists and the final
DEFs are release 3.1's. It runs the histogram and neighborhood checks again in
every run of the top and lane testbenches on the RTL, and states seven
cycle and response rules of the interface that a reader had to guess.

The case
--------

The lane has two rules that no port shows. A histogram macro must never see a
readout read and a write of the same word on one edge, since it returns
undefined data then, and a histogram stage that holds a valid bit must have
its clock enabled. The neighborhood also relies on the search never giving it
a center of -4 tiles. The simulation model of the 512 x 16 macro returns the
old word on a collision, so every port-level run passes whether the first
rule holds or not. The three assertions that checked these rules had been
moved out of the RTL into the lane unit testbench, which no CI, sign-off or
release run calls, so nothing checked them.

The first attempt put them back into ``mir_histogram.sv`` and
``mir_neighborhood.sv`` (``d1208ee``). Synthesis dropped them, and both
netlists and both final DEFs came out byte for byte as release 3.1's. The
clean run of that commit (``signoff_clean_15``) then failed the lock check,
because both files are locked::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 2 of 23 locked files are missing or changed: rtl/mir_histogram.sv, rtl/mir_neighborhood.sv

It was stopped there, and the RTL went back to its locked content.

The checks
----------

The checks now stand in ``tb/mir_histogram_checks.sv`` and
``tb/mir_neighborhood_checks.sv`` and are bound into every ``mir_histogram``
and ``mir_neighborhood`` of the RTL. Sign-off's design check refuses a
testbench that binds into the design, so with the two files in the design's
bench list it failed (``bound_design_1``)::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/mir_histogram_checks.sv:38 bind mir_histogram, tb/mir_neighborhood_checks.sv:27 bind mir_neighborhood

Sign-off's own bench runs therefore stay at the ports, and ``make
bound-checks`` runs every run of the top testbench (12) and of the lane
testbench (8) again on the RTL with the checks bound in. It reads the runs
and plusargs from ``design.json`` and the lane's sign-off configuration. It
is part of ``make test``, and so of CI, of the project checks after ``make
signoff``, and of ``make release``.

Each check is armed by the first falling edge of ``rst_n``, because the
state is arbitrary until a reset has acted. Without the arming, the
reset-sweep run, which starts with traffic and both resets high, trips
``center_in_range`` on the unknown state before any reset
(``bound_noarm_1``).

Each check was seen to fire on a planted fault, a patch in ``tests/faults``
applied to a copy of ``rtl/``:

.. list-table::
   :header-rows: 1

   * - Fault
     - First message of the top testbench's workload run
   * - ``readout_collision``: the readout also writes zero on the edge of
       its own read
     - ``no_readout_collision: readout read and write of word 493 on one
       edge``
   * - ``enable_early``: the histogram's enable leaves out the capture stage
     - ``enable_covers_pipeline: a stage holds a valid bit with its clock
       disabled``
   * - ``center_minus_four``: the search inverts the sign bit of the
       center's x
     - ``center_in_range: start with center (-4, 0)``

``make bound-checks-fault`` passed with all three (``bound_faults_1``), and
sign-off's faults check plants them in every whole run: the first two in the
lane's configuration, the third in the top's, each requiring ``make
bound-checks`` to fail with the check's name (``signoff_faults_1``).

A first try at these faults in sign-off used its coverage check, with the
checks in an extra bench. Coverage treats a failing run as an error, not as
an item that goes from pass to fail, so the faults check did not count it
(``bound_coverage_1``). That arrangement was not kept.

Design review row R6 now names ``no_readout_collision`` and its fault as
the cover of its rule.

The interface
-------------

The interface now gives the cycle of ``sem_ready`` and ``ref_ready`` after a
start, of word 1 after the last load beat, of the next word after a stall,
of the slave's first transfer after ``aresetn``, and of START_PENDING, BUSY
and ADJUSTED after a start and in a core reset, the response to a ``CTRL``
write that sets neither START nor ABORT, and what the chip must do with its
sources after a core reset. The unit testbench ``tb_port_timing`` measures
every figure on the RTL (``port_cycles_1``)::

   MEASURE axi_first_edge 3
   MEASURE start_to_ready_sem 9
   MEASURE load_to_word1 6957
   MEASURE stall_to_next 6956
   MEASURE status_pending_clear 6
   MEASURE status_adjusted 8
   PASS tb_port_timing tests/cases/second

With one expectation set wrong (``+status_adjusted=7``) the run fails.

Clean run and release
---------------------

One clean ``make signoff`` of ``a107573`` from a fresh clone beside the lock
(``signoff_clean_16``, ``runs/signoff_clean.rst``) rebuilt both levels to
release 3.1's final DEFs (top ``c05e28f2``, lane ``4549aae2``), gave
``SIGNOFF PASS`` for ``mir_lane`` and ``mir_engine`` with the lock compared,
the planted faults caught and the die goal met, passed every project check,
the bound checks among them, and exited with status 0 after 43 minutes.
Every figure of sign-off and of the project checks equals 3.1's.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``release_10``
     - ``make release`` on that build: both levels pass the release bars
       (top mutants 26 of 30 and 16 of 20, lane 26 of 30 and 15 of 20 with
       its own bench), and the bound checks pass; exit 0 in 22 minutes
   * - ``views_11``
     - ``make views``: both levels collected, with 3.2's integration notes
   * - ``ci_3_2_1``
     - ``.ci/run`` on a fresh clone of ``a107573`` with an empty ``HOME``:
       exit 0 in 588 s, the bound checks among its steps

On the same build every planted fault of the project checks failed its
check, the new ``bound-checks-fault`` among them (``faults_3_2_1``, 17
targets). Not run again: the kit's extra DRC rules, since the final top is
3.1's (``drc_extra_9``).

Not checked here: the bound checks run on the RTL only. On the netlists the
checked signals have no names to bind to, and the equivalence checks carry
the RTL's behaviour to them.

