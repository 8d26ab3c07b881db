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
these over both levels with the project's insertion and skew script. The mean
arrival at the port registers is the reference for every port budget (see
Streams and port timing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - ``clk`` mean arrival at the port registers
     - 
     - 2.91 ns
     - 1.27 ns
   * - ``aclk`` mean arrival at the port registers
     - 
     - 2.97 ns
     - 1.25 ns
   * - largest insertion, either clock, both levels
     - 5.1 ns
     - 3.00 ns
     - 1.24 ns
   * - skew, either clock, both levels
     - 0.8 ns
     - 0.57 ns
     - 0.21 ns

The arrivals come from the top's timing run ``signoff_top_timing_2`` and the
insertion and skew from the flat timing run ``flat_timing_1``, both on the
routed databases of ``route_top_4`` and ``route_lane_4`` (see ``runs/``).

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
their values. When the core reset ends, every lane writes zero to all of its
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
distance as its data and has the same budget. The minimum delay is 0 ns each
way. The AXI ports are timed against ``aclk``, not ``clk``.

Budgets count from the block's mean clock arrival at its port registers, not
from the clock pin. The chip must balance the flops that drive or capture
each port (the image pipe, the frame-memory controller, the stage controller
and the AXI4-Lite master) to that arrival within 0.8 ns, at each corner. The
arrival figures are in the table under Clocks. Inside the block, sign-off
holds every port register within 2% of the period (or 300 ps) of the mean.
Note that a budget counted from the clock pin instead would leave
``ref_ready`` only about 0.135 ns inside the block with 3.5 ns of clock
insertion.

Every input must be driven by sg13g2_buf_4 or a stronger cell, and every
output can drive up to 20 fF.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Placed in
     - Clock
   * - 0 and 1
     - ``u_lane0``
     - ``clk``
   * - 2 and 3
     - ``u_lane1``
     - ``clk``
   * - 4 and 5
     - ``u_lane2``
     - ``clk``
   * - 6 and 7
     - ``u_lane3``
     - ``clk``
   * - 8 to 10
     - top
     - ``clk``
   * - 11
     - top
     - ``aclk``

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
     - 0.085% (``signoff_lane_4``)
   * - top (``mir_engine``)
     - 1.5%
     - not measured yet (the top's whole sign-off run has not finished)

The drop is computed at the power of the testbench's workload run, which is
11.3 mW for one lane (``signoff_lane_4``).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Contents
   * - GDS
     - block
     - the whole block with the lanes merged in
   * - LEF
     - block
     - abstract with pins, blockages and supply straps
   * - Liberty
     - block
     - one per corner
   * - netlist
     - block
     - final gate-level netlist of the top and the lanes
   * - SPEF
     - block
     - one per corner
   * - SDC
     - block
     - one per mode (``func`` and ``shift``)
   * - LEF and Liberty
     - lane
     - the lane abstract that the top is built on
   * - budgets
     - lane
     - port budgets of the lane, one set for all four placements
   * - bus plan
     - block
     - the stations, layers and feedthrough pins of every bus between the
       top and the lanes, with measured slack

The Makefile builds every view from a clean checkout. The bus plan is a
document of its own.
