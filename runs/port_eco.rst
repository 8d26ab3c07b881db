Port ECO of the top (eco_1 to eco_15, signoff_eco_1 to signoff_eco_6)
=======================================================================

Release 1.1 registers the SEM and reference streams at their ports and
registers the result handshake, as a functional ECO on release 1.0's routed
top, with 0.8 ns of neighbour skew as minimum delay outside at every data
port (plan, section Release 1.1: the port ECO). The import, the equivalence
and the frozen layout came right early. The run time went into the clock of
the 139 new registers, because the reference stream leaves very little room.

The window
----------

The reference stream has 4.8 ns outside, so a path from ``ref_data`` to its
port register has about 3.3 ns at the slow corner. 0.8 ns of skew asks for
about 0.95 ns of delay at the fast corner, which the hold repair's delay
cells stretch to about 2.65 ns at the slow one (they are 2.7 times slower
there). That leaves a window of about 0.6 ns at the slow corner, and only if
the register is clocked at the mean arrival at both corners. A register that
is clocked ``a`` ns late at the fast corner and ``b`` ns early at the slow one
loses about 2.7a + b of it. Every try below is a different clock for the
port registers. Slacks are the flow's own, after its repair rounds, unless
they are marked as sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 34

   * - Run
     - Port registers and their clock
     - Setup / hold, ns
     - What it showed
   * - eco_1
     - at the pins, on copies of the load clock's leaves placed at the pins
     - -0.058 / +0.020
     - 0.17 ns late at fast, 0.19 ns early at slow: 500 um of clock wire
       between the leaf's parent and the pins
   * - eco_2
     - beside the load clock's leaves nearest the pins
     - -0.487 / +0.14
     - 185 cells moved up to 166 um for want of room, and the copies hung
       on long leaf wires again
   * - eco_3, eco_4
     - at the pins, on a trunk of buffers from the load clock's gate
     - -0.087 / -0.003, -0.056 / +0.010
     - the gate's own output is 0.99 ns at fast and 2.13 ns at slow against
       a mean of 1.13 and 3.05, so nothing after the gate can reach the
       mean at both corners
   * - eco_5
     - on the core clock, a chain of 43 inverters from the tree's second
       stage
     - -0.062 / +0.129
     - the chain ran 0.3 ns early at fast and 1.05 ns early at slow
   * - eco_6
     - a chain a third, then half, as deep
     - +0.060 / +0.143
     - the early clock moved the hold delay into the paths behind the port
       registers, which have a whole cycle, and timed. Sign-off's first run
       (``signoff_eco_1``) refused it: port registers 1.69 ns off the mean at
       slow against a limit of 0.5 ns. It also found 58 registers not equal
       to the patched RTL, and 67 of release 1.0's cells moved
   * - eco_7, eco_8
     - copies of the nearest leaves of the core clock, then of the load
       clock, beside those leaves
     - -0.265 / +0.007, +0.010 / -0.398
     - the core clock has no leaves near the west pins (the nearest free
       ones were 1.5 to 3.5 mm away); on the load clock the hold repair
       left the valid and ready paths behind release 1.0's held input
       buffer unrepaired
   * - eco_9, eco_10
     - as eco_8, new cones on the pins; then the valid register without an
       enable and half the hold margin
     - -0.235 / +0.017, -0.097 / +0.092
     - the load clock's lateness at fast again, now on the valid and ready
       paths
   * - eco_11
     - at the pins, on the core clock: a trunk of buffers every 300 um from
       the tree's second stage, two delay cells, a buffer per group of eight
     - -0.023 / +0.023
     - 0.09 ns early at fast and 0.4 ns early at slow, within the port skew
       limit; sign-off -0.013 ns on ``ref_data[5]``
       (``signoff_eco_2``, 3 endpoints)
   * - eco_12
     - eco_11 with buffers of its own at each pin and the trim stage
     - +0.012 / +0.005
     - ``signoff_eco_3``: setup, hold, clocks, electrical, frozen and
       equivalence pass; the whole run ``signoff_eco_4`` passes every check
       but the record. The project's flat timing, with the lanes' own
       netlists, missed by 0.020 ns of setup at ``scan_out[5]`` and 0.010 ns
       of hold at ``u_ref_port/ready_q``
   * - eco_13
     - the trunk of 30 inverters every 75 um, no delay cell; the trim swaps
       both ways against a setup target of 0.15 ns
     - +0.087 / +0.086
     - flat timing passes (+0.071 / +0.097), but the registers were 1 ns
       early at the slow corner and ``port_timing_3`` found the reference,
       result and scan groups at 0.73, 0.77 and 0.69 ns. The kit's buffers
       slow down less from fast to slow than its inverters: the buffer trunk
       of eco_11 had left ``ready_q`` 0.15 ns late at fast and 0.29 ns early
       at slow
   * - eco_14
     - eco_13 with one delay cell, and the cells that drive a new register's
       D placed beside it (``ready_q`` had seen a 0.52 ns edge over a long
       wire and 0.47 ns of setup)
     - +0.074 / +0.069
     - flat timing +0.061 / +0.051, every group at 0.88 ns or more;
       ``signoff_eco_5`` failed only the port skew of
       ``u_result/taken_q``, alone on its branch, 0.551 ns early at slow
       against 0.5 ns. Two tries to rebuild its branch (a copy of a tree
       leaf; a second delay cell) each moved enough routing to leave
       ``ready_q`` 0.03 to 0.10 ns short of hold in flat timing
   * - eco_15
     - eco_14 with a delay cell before the clock pin of a register that is
       alone on its branch leaf, added in the trim stage, which reroutes
       only its two nets
     - +0.074 / +0.069
     - flat timing +0.061 / +0.051 and every group at 0.88 ns or more, as
       eco_14; ``signoff_eco_6`` below

The other faults and their fixes
--------------------------------

* Equivalence and gate simulation (``signoff_eco_1``): 58 registers'
  next states differed, and every bench run failed on the netlist. The scan
  stitch had moved the input of the first buffer after a chain's last flop
  onto the new registers' end, and that buffer also drove functional logic
  (``u_entropy/g_term[0].u_mul/product[21]`` into the accumulators, and
  ``u_search/trial_q[39]`` into a lane's configuration station). The stitch
  now starts from the first cell on the way to ``scan_out`` that serves
  nothing else.
* Frozen placement (``signoff_eco_1``): 67 of release 1.0's cells moved, all
  of them cells that the repair rounds had resized. Release 1.0's cells are
  now held through the repair rounds, so that the rounds only add buffers
  and size their own cells.
* Port buffers (``signoff_eco_2``): ``res_ready`` and ``sem_valid`` met new
  logic with no buffer between. Every input pin with a new load now gets a
  buffer of its own for it.

Result
------

``signoff_eco_6``, the ECO's configuration on the layout of commit
``41b1262``, is the run that wrote the ECO's row of ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    figures: power_mw=62.649 setup_slack_ns=0.13451 hold_slack_ns=0.037768
    iteration_cycles_less_readout=4141
    SIGNOFF PASS mir_engine_eco: 31 passed; not applicable: rebuilt, faults, record

Port registers sit at most 0.437 ns from the mean arrival of ``clk`` at the
slow corner (limit 0.5 ns). The project's flat timing on the same layout
gives +0.061 ns of setup and +0.051 ns of hold, and ``port_timing_3`` gives
0.88 ns or more of tolerated skew for every group with a hold check.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Release 1.0 to 1.1
   * - cells added
     - 1,791 (139 registers, 166 cells of their cones, 134 port buffers,
       the clock branches, and the repair rounds' buffers and hold delays)
   * - cells removed
     - 304 (release 1.0's port hold delays and input buffers, and the
       replaced sequencer and ready logic)
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 2,506

The margins that bind are the reference stream's: ``ready_q`` has 0.051 ns
of hold in flat timing, and two rebuilds of a clock branch that moved more
routing took it below zero (eco_14). A change near those ports needs flat
timing before it is trusted.
