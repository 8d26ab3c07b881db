Whiting-MIR engine: integration notes
=====================================

The Whiting-MIR engine (``mir_engine``) is one block in the image processor of
the SEM's column electronics, on IHP SG13G2 at 115 MHz. It takes a SEM tile
and its reference window on two streams at the west edge, sends one result
word an iteration on a stream at the east edge, and is controlled over
AXI4-Lite at the north edge. Four hardened lanes (``mir_lane``) sit in a row
along the south edge, under the top's logic and memories. These notes give
what the chip must provide to the block and what it can rely on. The ports
and registers are specified in the document "Whiting-MIR engine: interface".

Outline and pins
----------------

Release 3.0 has a new outline and new pin positions, so a chip that placed
a 2.x block must place 3.0 anew. Release 3.1 keeps 3.0's outline and every
pin where 3.0 has it. The abstract is ``mir_engine.lef`` of the hand-off
views, and every pin below stands on the die's edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0 and 3.1
     - Release 2.x
   * - die
     - 3,840.48 x 1,534.68 um (5,893,908 um2)
     - 4,163.04 x 1,663.2 um (6,923,968 um2)
   * - lanes (inside the block)
     - four of 920.16 x 1,092.42 um at y = 18.9 um, x = 20.16, 980.16,
       1,940.16 and 2,900.16 um
     - four of 1,000.8 x 1,005.48 um
   * - SEM stream (west edge, Metal3)
     - ``sem_valid`` at y = 1,157.94, ``sem_ready`` 1,160.46,
       ``sem_data[0..63]`` 1,162.98 to 1,321.74 um
     - centred on a 434.7 um band
   * - reference stream (west edge, Metal3)
     - ``ref_valid`` 1,324.26, ``ref_ready`` 1,326.78, ``ref_data[0..63]``
       1,329.30 to 1,488.06 um
     -
   * - result stream, scan (east edge, Metal3)
     - ``res_valid`` 1,208.34, ``res_ready`` 1,210.86, ``res_data[0..63]``
       1,213.38 to 1,372.14, ``scan_en`` 1,374.66, ``test_mode`` 1,377.18,
       ``scan_in[0..11]`` 1,379.70 to 1,407.42, ``scan_out[0..11]``
       1,409.94 to 1,437.66 um
     -
   * - core clock and reset (north edge, Metal4)
     - ``rst_n`` at x = 1,919.04, ``clk`` at 1,920.00 um
     -
   * - AXI (north edge, Metal4)
     - ``aclk`` at x = 3,554.40, ``aresetn`` 3,555.36, then ``s_axi_*``
       0.96 um apart from 3,556.32 to 3,649.44 um
     -
   * - supply
     - TopMetal2 straps over the whole die, 4 um wide at a 50.4 um pitch
     - the same

Pins along the west and east edges stand six Metal3 tracks (2.52 um) apart,
and those on the north edge two Metal4 tracks (0.96 um) apart. The full list
is in the abstract.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin driven by
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - sg13g2_buf_8 or stronger
   * - ``aclk``
     - 17.39 ns (57.5 MHz)
     - 40 ns
     - sg13g2_buf_8 or stronger

The chip makes ``aclk`` by dividing ``clk`` by two with the rising edges
aligned, so every rising edge of ``aclk`` falls on every other rising edge of
``clk``. Inside the block every path between the two clocks is timed as a
synchronous path. This holds only if the chip keeps the ``aclk`` pin edge
within 0.3 ns of the ``clk`` pin edge at the block's pins, and the block's
constraints cover that offset by adding 0.3 ns to the setup and hold
uncertainty of every path between the two clocks. Both clock trees are built and balanced against each
other inside the block. The block is timed with 0.26 ns of setup and 0.05 ns
of hold uncertainty and 5% derates on cells and nets.

From either clock pin to every flop and SRAM clock pin, through the top and
the lanes, the insertion delay is at most 5.1 ns and the skew at most 0.8 ns.
The top-level sign-off counts only the top's own registers, so we measure
these over both levels with the project's insertion and skew script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - largest insertion, either clock, both levels
     - 5.1 ns
     - 2.91 ns
     - 1.27 ns
   * - skew, either clock, both levels
     - 0.8 ns
     - 0.34 ns
     - 0.17 ns

The insertion and skew come from the flat timing of the clean sign-off run
of release 3.1, ``signoff_clean_14`` (see ``runs/``), with both levels
routed and extracted. The spare flops are left out: they are held in reset
and time nothing until a metal fix uses one. They arrive among the working
registers (2.64 to 2.77 ns against 2.57 to 2.91 ns at the slow corner, the
lanes' and the top's, four clusters of them on ``aclk``). The mean arrival
at the port registers, which every port budget counts from, is given with
the port timing below.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``, the top and every lane
     - 4 ``clk`` cycles (35 ns)
   * - ``aresetn``
     - ``aclk``, the AXI slave and the register file
     - 4 ``aclk`` cycles (70 ns)

Both resets are active low. They assert asynchronously and are released
through a two-flop synchronizer of their own clock, so both clocks must run
while a reset is low. Either reset can be asserted alone, or both together or
overlapping in any way.

A core reset alone abandons the running registration with no result, empties
every pipeline and drops ``sem_ready``, ``ref_ready`` and ``res_valid``. A
result word that is waiting is lost, and so are the stored tile and window. A
start that the core has not committed is cancelled. The AXI registers keep
their values. A source keeps each beat until it is taken, and no port marks a
tile's first beat, so after a core reset the chip restarts both sources at the
first beat of a tile and of a window. When the core reset ends, every lane writes zero to all of its
histogram memories (the clear pass, 512 cycles). ``STATUS.READY`` rises only
after the clear pass, 520 ``clk`` cycles after the synchronized reset is
released, and ``STATUS.CORE_RESET`` is 1 while the core is in reset.

An AXI reset alone returns the register file to its defaults, idles the AXI
handshake and cancels a start that the core has not committed. A running
registration carries on with its own copy of the configuration. The slave
holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low during its
reset.

No port takes a transfer while the logic behind it is in reset.

Starting a registration
-----------------------

The driver starts a registration as follows:

#. Poll ``STATUS`` until READY is 1.
#. Write ``SHIFT``, ``STEP`` and ``ITER``. They keep their values from one
   start to the next, except across an AXI reset.
#. Write 1 to ``CTRL.START``. ``OKAY`` means the start was accepted.
   ``SLVERR`` means it was not (the core was busy, clearing or in reset, or a
   start was outstanding) and nothing changed, so the driver goes back to the
   first step.
#. The block now takes one tile and one window on its streams and sends one
   result word an iteration on the result stream. The last word has its final
   flag set. ``STATUS.BUSY`` is 1 meanwhile, and READY returns when the
   registration ends.

A reset can drop an accepted start before the core commits it. The driver
sees this as READY returning with no result word, and writes the start again.
Configuration written while a registration runs is stored and used by the
next start only. The core applies the configuration rules of the
specification (section Configuration rules at start) when it takes the start,
and any value that they change sets ``STATUS.ADJUSTED``.

Aborting a registration
-----------------------

From release 2.1 (``ID`` version 2, ``0x4D49_02_TT``; releases 3.0 and 3.1 read the
same) the driver can stop a running registration without the core reset,
which the AXI master does not own:

#. Write ``CTRL`` with ``ABORT`` (bit 1) set, ``START`` (bit 0) clear and
   byte strobe 0 set. The write always gets ``OKAY``. A write with both bits
   set is a start, and its abort bit is ignored.
#. Keep taking result words. The search's next decision is the last: its
   word has the final flag and reason bit 6 (ended by abort), and READY
   returns once it is taken. An abort written while the block loads its
   tile and window ends the run after the first word. One written while a
   word waits for ``res_ready`` ends it after the next word.
#. An abort that reaches the core while it is idle, clearing or in reset,
   or after the final decision, is dropped. The driver reads that as a final
   word without reason bit 6. An abort written right after a start is
   taken.

The abort crosses to the core as a toggle that only the core reset clears,
so an AXI reset never aborts a running registration. An AXI reset that
lands in the cycle that accepts an abort write may take or drop that abort.
A driver that must know which reads the final word's reason bit 6. Release
2.0 reads ``ID`` version 1, has no abort and reads ``CTRL`` bit 1 as 0 like
every ``CTRL`` bit.

Streams and port timing
-----------------------

A beat moves on a rising ``clk`` edge where valid and ready are both high.
Each accepted start opens a load phase, in which the SEM and reference streams
are ready until the block holds a full tile and a full window. Outside the
load phase neither stream is ready, so beats offered then simply wait. The
result stream holds each word until ``res_ready`` takes it, and the next
iteration waits for that.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget outside the block
     - Chip neighbour
   * - SEM stream
     - ``sem_*``
     - west
     - ``clk``
     - 3.5 ns each way
     - image pipe
   * - reference stream
     - ``ref_*``
     - west
     - ``clk``
     - 4.8 ns each way
     - frame-memory controller
   * - result stream
     - ``res_*``
     - east
     - ``clk``
     - 3.9 ns each way
     - stage controller
   * - AXI4-Lite
     - ``s_axi_*``
     - north
     - ``aclk``
     - 50% of the ``aclk`` period (8.695 ns) each way
     - AXI4-Lite master

A budget is the time the chip can use outside the block, from its launching
flop to the block's pin for an input and from the block's pin to its
capturing flop for an output. The ready of each stream runs back over the same
distance as its data and has the same budget. The AXI ports are timed against
``aclk``, not ``clk``.

The block's constraints also give every data port a negative minimum delay
outside of 0.8 ns, the whole skew that the block's own registers may have, so
that its hold holds against a neighbour whose clock is that far off the
block's mean arrival, with no delay at all between the neighbour's flop and
the block's pin. This covers the SEM, reference and result streams, AXI4-Lite
and the scan chains' ends (``scan_in``, ``scan_out``), in functional and
shift mode. The resets carry no hold check, and ``scan_en`` and
``test_mode`` are held constant in every mode. Release 1.0 covered 0.8 ns
only at the AXI ports, 0.3 to 0.4 ns at the streams and nothing at the scan
ports, and asked the chip for the difference. Release 1.1 asks nothing of
the chip here.

Budgets count from the block's mean clock arrival at its port registers, not
from the clock pin. The chip must balance the flops that drive or capture
each port (the image pipe, the frame-memory controller, the stage controller
and the AXI4-Lite master) to that arrival within 0.8 ns, at each corner.
Inside the block, sign-off holds every port register within 2% of the period
(or 300 ps) of the mean. Note that a budget counted from the clock pin
instead would leave ``ref_ready`` only about 0.135 ns inside the block with
3.5 ns of clock insertion.

Every input must be driven by sg13g2_buf_4 or a stronger cell, and every
output can drive up to 20 fF.

Port timing
-----------

The tables below are generated by ``make port-timing PORT_RUN=NAME`` from the
routed levels in the flow's final folders. We time the whole block flat, with
the lane netlist and its parasitics in each of the four lanes, one corner per
session. Each port is timed from the clock pin with ideal slews at the pins
and 20 fF on every output, which is how the top's Liberty views are written.
The figures are then moved to the block's mean clock arrival at its port
registers (the registers next to the stream and AXI ports), so that they read
against the edge that the chip balances its neighbours to. The constraints
take their reference from the mean over all of the top's registers, which the
clock table gives beside. In ``port_timing_10`` the port registers of
``clk`` sit 0.09 ns after that mean at the slow corner and 0.07 ns ahead of
it at the fast one: their branches came out of routing later than the
balance planned, and a balance stage only adds delay, and they drift against
the rest between the corners (specification, section Clock tree). Those of
``aclk`` are equal to their mean.

Here is how to read a group's row. All times are in ns from the block's mean
clock edge of the group's clock, and the block's 5% derates are included, but
not its clock uncertainty.

* Input setup is how long before the mean edge an input must be steady. With
  a neighbour clocked right at the mean, the time left outside the block is
  the period less this figure. At the slow corner the SEM stream needs
  3.27 ns, which leaves 5.43 ns against its 3.5 ns budget (``port_timing_10``).
* Input hold is how long after the mean edge an input must stay. A negative
  figure means the input may already change that long before the edge.
* Output earliest and latest are when an output starts and stops changing
  after the mean edge.
* Skew tolerated is how far a neighbour's clock can be off the mean before a
  hold check fails, with no delay outside the block. A neighbour that drives
  an input can be early by the negated input hold, and one that captures an
  output can be late by the earliest output change. The group's figure is
  the smaller of the two.

For example, at the fast corner the SEM stream inputs may change from
0.94 ns before the mean ``clk`` edge (``port_timing_10``). An image pipe whose
launching flop is clocked 0.8 ns before that mean edge therefore needs no
delay between its flop and the block's pin beyond its own clock-to-output.

The resets carry no hold check, because they assert asynchronously and are
released through synchronizers. Their setup is the recovery of the registers
that they release. ``scan_en`` and ``test_mode`` change only with the tester
clock, and in functional use both are tied to 0.

.. include:: integration_ports.rst

In ``port_timing_10`` every group with a hold check tolerates more than the
0.8 ns that the chip may allow at the fast corner: the AXI groups 1.02 to
1.10 ns, the SEM and reference streams 0.94 ns, the result stream 1.08 ns
and the scan chains 0.92 ns. ``make port-skew`` fails if any of them falls
below 0.8 ns. The scan controls tolerate 0.61 ns, which
matters only if the tester changes them within a clock edge of the block,
since they are constant in every mode.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Placed in
     - Clock
     - Flops in each chain
   * - 0 and 1
     - ``u_lane0``
     - ``clk``
     - 796 and 797
   * - 2 and 3
     - ``u_lane1``
     - ``clk``
     - 796 and 797
   * - 4 and 5
     - ``u_lane2``
     - ``clk``
     - 796 and 797
   * - 6 and 7
     - ``u_lane3``
     - ``clk``
     - 796 and 797
   * - 8 to 10
     - top
     - ``clk``
     - 1,128, 1,128 and 1,129
   * - 11
     - top
     - ``aclk``
     - 122

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, 9,879 flops in all,
so a full load takes 1,129 shift cycles (scan shift check of
``signoff_clean_14``). The spare flops are on no chain.

The scan ports (``scan_en``, ``test_mode``, ``scan_in[11:0]`` and
``scan_out[11:0]``) are on the east edge. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clock pins run at 25 MHz from the tester, and
the scan ports have 50% of the 40 ns period each way. ``test_mode`` bypasses
the reset synchronizers, forces every clock gate open and keeps every SRAM
disabled, so shifting writes no memory. No chain mixes the two clocks. In
functional use the chip ties ``scan_en`` and ``test_mode`` to 0.

After a scan test the chip must reset the block, both ``rst_n`` and
``aresetn``, before functional use. The clear pass that follows the core
reset empties the histograms, and the next start loads a new tile and window.

Power
-----

The block's supply pins are TopMetal2 straps over the whole die, and the chip
connects its supply to them. Below them the top has TopMetal1 straps across
its logic band and its SRAM row, and every lane's supply pins are TopMetal1
straps that the top's TopMetal2 straps drop onto.

The static IR drop is at most 3% per rail, from the block's supply pins to any
cell or SRAM. The drops of the two levels add, so the limit is split
between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop limit per rail
     - Measured
   * - lane (``mir_lane``)
     - 1.5%
     - 0.113% (1.36 mV)
   * - top (``mir_engine``)
     - 1.5%
     - 0.099% (1.19 mV)

Both figures come from ``signoff_clean_14``. Release 2.x's were 0.061% and
0.058%; the narrower lane of 3.x has 12 TopMetal1 ``VDD`` straps for 13 and
draws 6% more power, and both drops stay far under their limits. The
sign-off feeds each grid at its own supply pins with ideal sources (the lane
at its TopMetal1 pins, the top at its TopMetal2 pins), so the two drops add
to about 0.21%. The drop is computed at the power of the testbench's
workload run: 12.3 mW for one lane and 68.2 mW for the whole block, the
four lanes included.

What was not checked
--------------------

* Nothing further on DRC: the kit's extra rules ran on the final 3.1 top
  to their end with no marker in any extra deck (``drc_extra_9``,
  ``runs/drc_extra.rst``), and the main rules pass. The back-end deck marks
  eight 5 nm steps inside the lanes, on the copy of the lanes' edges that
  sign-off checks, not in the GDS (same record). Sign-off did not check
  density.
* The typical-corner Liberty views against flat timing.
* The hand-off constraints in any timer other than the router's, and read
  into the chip under an instance path.
* The port timing with the chip's own neighbours, clock tree and wires, which
  only the chip's timing can give. The figures above assume ideal slews at
  the inputs and 20 fF at the outputs.
* A shift of the scan chains with delays, and any test pattern beyond the
  shift itself. The shift check runs without delays.
* Dynamic IR drop. The static drop is computed at the workload's average
  power.

Hand-off views
--------------

``make views`` builds both levels and collects everything for hand-off into
``build/views/mir_lane/`` and ``build/views/mir_engine/``. It fails if any
file is missing or empty. Release 3.0 changes every mask of both levels;
release 3.1 changes the top's and keeps the lane's.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - the whole level, the lanes merged into the top's
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, blockages and supply straps
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one per corner, each written in a session of its own
   * - netlist
     - ``LEVEL.v``
     - final gate-level netlist (the top's instantiates the lanes)
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - one per corner
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typ`` and ``fast``
     - one per mode and corner, standalone, with the budget reference
       written in as a register clock pin (section Hand-off constraints)
   * - budgets
     - ``mir_lane_budgets.rst``
     - the lane's port budgets, one set for all four placements, generated
       from the lane's sign-off configuration, with what each placement uses
       of them in flat timing
   * - notes
     - ``integration.rst``, ``integration_ports.rst``
     - these notes with the port timing (top only)

In place, no lane uses more than 1.54 ns of its 3.5 ns budgets at the slow
corner (the readout outputs of ``u_lane0``), and the least delay outside is
0.07 ns at the fast corner (the readout outputs of ``u_lane2``), so every
placement keeps within the one set of budgets (``signoff_clean_14``,
``views_9``). The top's ECO rounds hold
the lanes' broadcast and configuration inputs at least 0.05 ns after each
lane's mean arrival, and the readout outputs' hold requirement at least
0.05 ns before it, with a delay cell where needed.

Every view of a level comes from one routed database and its corner
parasitics. Each Liberty view is written with only its own corner loaded,
because with several corners loaded the fast view gets the slow
clock-to-output, which hides hold misses at the chip. The views are written
without the driving cells of the constraints, since those would be counted
into every arc.

The arcs of a Liberty view count from the level's clock pin with no source
latency. Setup and hold already hold the block's 5% derates. The
clock-to-output delays do not, so the chip's own derates apply to them, as to
any cell. Each output pin carries the wire inside the block as its
capacitance. The resets and ``scan_en`` and ``test_mode``, which the block's
constraints bound by delay limits alone, appear in the views as setup arcs
against the clocks.

The project's ``views-check`` holds the top's slow, typical and fast Liberty
views to the flat timing of their own corners, port by port: setup and hold of every input, and the
earliest and latest change of every output. A view may differ from the flat
figure by 20 ps either way. ``scan_en`` and ``test_mode`` are printed but not
judged, because they are constants in every sign-off mode. Their arcs run
through the lanes' reset inputs, where the lane's own view is pessimistic by
up to 37 ps (``port_timing_1``) and 27 ps (``signoff_clean_2``). The bus
plan is a document of its own.

Hand-off constraints
--------------------

Each level ships one SDC file for each mode and corner, such as
``mir_engine_func_slow.sdc`` or ``mir_lane_shift_fast.sdc``, twelve in all.
They are generated by ``make handoff-sdc`` (``flow/handoff_sdc.tcl``), which
``make views`` runs, from the level's final layout and its flow constraints,
and their first line says so. Each file holds the level's own constraints in
their own order: clocks, uncertainty, derates, the mode's case analysis on
``scan_en`` and ``test_mode``, drive and load, the port budgets by interface
and the resets. The mode is set at the top of the file (``set sdc_mode
func``), so the file is read as sign-off reads that mode. It sources no other
file and needs nothing of the sign-off tools. The files are Tcl, as every SDC
of the block is, with a few variables, two small procedures and the mode's
branches, so the chip's timing must read them as Tcl. The files of one mode
differ only in their reference pins, and the chip reads the file of the
corner it times.

The port budgets count from the block's mean clock arrival over the level's
registers. That mean moves with the corner: on the top ``clk`` arrives at
2.82 ns on average at the slow corner and at 1.19 ns at the fast one, so one
number for both corners would be wrong by 1.5 ns at one of them. The files
therefore give the budgets of each clock with ``-reference_pin``, naming the
clock pin of the working register that lies nearest the mean at the file's
corner. Where none lies within 2 ps, the output of the clock buffer or
inverter of the same tree that lies nearer serves. Spare flops are passed
over, since a metal fix may rewire one. The timer takes the pin's late
arrival for a ``-max`` delay and its early one for a ``-min`` delay, as
sign-off does with the helper's pin. The pins are found on the final layout,
one corner a session. A single pin for all corners, as release 2.0's first
build used, came no nearer than 3.0 ps to the lane's mean at fast on the
layout of ``c7c643c`` (``signoff_clean_7``), which the check below does not allow.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Reference pin
     - Mean
   * - ``mir_engine``
     - ``clk``
     - slow / typ / fast
     - ``u_entropy/g_term[1].u_nlogn/log2n[11]$_DFF_PP0_/CLK`` /
       ``u_ref_port/valid_q$_DFF_PP0_/CLK`` /
       ``u_entropy/accumulator[1][7]$_DFF_PP0_/CLK``
     - 2.818 / 1.765 / 1.187 ns
   * - ``mir_engine``
     - ``aclk``
     - slow / typ / fast
     - ``u_core_rst_aclk_sync/sync_stage1_q$_DFF_PN0_/CLK`` /
       ``u_axi/shift_y_q[4]$_DFFE_PP0P_/CLK`` /
       ``u_axi/rdata_q[13]$_DFFE_PP0P_/CLK``
     - 2.787 / 1.752 / 1.189 ns
   * - ``mir_lane``
     - ``clk``
     - slow / typ / fast
     - ``u_interp0/row1_q[5]$_DFF_PN0_/CLK`` /
       ``u_interp0/pick_wy0_q[1]$_DFF_PN0_/CLK`` /
       ``u_readout0/marg_hold_q[3]$_DFF_PN0_/CLK``
     - 1.544 / 0.972 / 0.658 ns

Every pin lies within 0.1 ps of its mean. These come from the hand-off
generator on release 3.1's levels (``signoff_clean_14``), and a new layout
brings new pins. The means include the delay of the constraints'
``sg13g2_buf_8`` clock driver. A reference pin only works with propagated
clocks, and the chip's own latency to the block's clock pins adds to its
arrival as it does to every register's. The mean counts every register of
the level, spare flops included, which is what sign-off balances the port
registers to. The port timing tables above count from the port registers
alone.

The lane's files serve where a lane is timed on its own. Inside the block
the top's files apply, with the lanes timed through their netlists or their
timing views.

The project's ``handoff-sdc-check`` reads each file with the collected views
alone, one session for each mode and corner, and repeats the top's port
timing from the reference pins at slow, typical and fast. On release 3.1's
top (``signoff_clean_14``) every group's setup, hold and output figures came
within 0.3 ps of the design's port timing, and the lane's reference pin
within 0.7 ps of its mean (project checks, section Hand-off constraints).
