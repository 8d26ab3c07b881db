RTL freeze
==========

The RTL is frozen at commit ``d02b71a`` ("Lane mutants pass with the lane
testbench"), the last commit that touched ``rtl/`` being ``c95009f``. At that
point both levels were routed to GDS, the lane's whole sign-off run
(``signoff_lane_4``) had passed every check but mutants, the lane's mutants
passed with its own testbench (``mutants_lane_3``), and the top's timing and
the flat timing across both levels passed (``signoff_top_timing_2``,
``flat_timing_1``). Coverage runs in CI from here on.

The last RTL changes before the freeze and their reasons:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - TERMS default 3
     - the first synthesis gave the top 16,584 logic cells at 4 and 15,000
       at 3 (``synth_top_terms``)
   * - a reset synchronizer per lane above its port gap
     - the core reset's release reached one lane with -0.45 ns of recovery
       margin across the die in placement (``place_top_5``)
   * - readout stations of 13 bits
     - a count never exceeds 4,096, and the flow swept the top three bits of
       the 16-bit stations as unread
   * - histogram and neighborhood assertions moved into the lane unit bench
     - the random state before the first reset tripped them in the top-level
       runs, which drive traffic before any reset on purpose

From now on an RTL change needs a reason from a report, a review or a failing
test, and is recorded here.

Release 2.0: the port registers
-------------------------------

The freeze was lifted once, for release 2.0, to fold the port ECO of release
1.1 into ``rtl/`` and ``tb/``. The reason is ``port_timing_2``: on release
1.0 the streams tolerated 0.58 to 0.65 ns of neighbour skew at the fast
corner and the scan chains 0.24 ns, against the 0.8 ns that the chip may
spread, and release 1.1 mended that only as a patch on the routed top. No
other functional change was made.

The new sources equal release 1.1's patched copies. They were compared with
the copy that release 1.1's flow builds, made from its own commit:

.. code-block:: console

   $ git archive 884f918 rtl tb eco | tar -x -C /tmp/r11src
   $ cd /tmp/r11src && patch -p1 < eco/rtl.patch && patch -p1 < eco/tb.patch
   $ diff -r /tmp/r11src/rtl rtl && diff -r /tmp/r11src/tb tb && echo IDENTICAL
   IDENTICAL

The top's bench on the new sources (``bench_2_0``) passed its 16 items, with
6,957 cycles between result words at TERMS = 3 (4,141 plus readout), as in
release 1.1, and the model's 24 tests and 16 cases passed.
