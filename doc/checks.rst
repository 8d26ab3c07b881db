Whiting-MIR engine: project checks
==================================

The engine is signed off by the sign-off command at two levels, the lane
``mir_lane`` and the top ``mir_engine``. Some targets of the specification lie
outside what that command measures. It does not shift the scan chains or look
for unknown outputs after reset, and it times the top with the timing views of
the lanes rather than flat, so clock insertion and latencies across both
levels go unmeasured. The checks below cover these, and they also prove the
last netlist of the CI flow equal to the RTL.

Each check is a make target. It prints its results as ``FIGURE name value``
lines, ends with a line ``PASS`` or ``FAIL``, and exits non-zero on a miss. A
missing input, a crash or an answer that can't be read is a failure. Work
files go to ``build/checks``. The tools behind each step are listed in the
tools page (Tools, section Steps and tools).

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Passes when
   * - ``bound-checks-top``, ``bound-checks-lane`` (``bound-checks``)
     - every run of the top and lane testbenches on the RTL, with the
       histogram and neighborhood checks bound in
     - every run ends with ``BENCH PASS`` and no check fires
   * - ``reset-crossings``
     - every register of the synthesized top and its lanes that takes data,
       through logic, from a register that a reset clears while it does not
       (specification, section Reset crossings)
     - each crossing has an entry with its reason in
       ``checks/reset_crossings.toml``, and each entry matches a crossing
   * - ``equiv-lane``
     - the lane netlist after global placement and scan stitching against the
       lane RTL
     - the equivalence checker proves them equal
   * - ``equiv-top``
     - the synthesized top netlist against the top RTL, lanes as black boxes
     - the equivalence checker proves them equal
   * - ``scan-sim-lane``, ``scan-sim-top`` (``scan-sim``)
     - a shift through all chains of the stitched lane and top
     - each bit reaches ``scan_out`` after as many cycles as its chain has
       flops
   * - ``xprop-sim-rtl``, ``xprop-sim-netlist`` (``xprop-sim``)
     - a four-state run of the top from X through both resets and idle
     - no control output is unknown from the first reset on, and ready and
       valid outputs are low in their reset
   * - ``flat-timing``
     - setup and hold of the top with the lane netlist linked into all four
       lanes, on extracted parasitics
     - no negative slack, all loaded nets annotated
   * - ``clock-report``
     - clock insertion and skew over both levels, the broadcast and readout
       latencies, lane utilization and the channels between lanes
     - all figures within the limits of the specification
   * - ``lane-utilization``
     - the routed lane's utilization (logic, clock, spare and repair cells
       and SRAMs over the core, never fill, decap or taps)
     - it rounds to the specification's 54% to a whole percent
   * - ``top-free-area``
     - the routed top's cells (logic, clock, spare and repair cells, never
       fill, decap or taps) over its free rows, the rows outside the hard
       placement blockages of the lanes and channels
     - a report with no bar; it fails only if the report is not written
   * - ``views-check``
     - the top's slow, typical and fast Liberty views against the flat
       timing of the routed block at its ports, each on its own corner's
       parasitics
     - every setup, hold and output delay of a data port within 20 ps of
       the flat figure
   * - ``handoff-sdc-check``
     - the standalone hand-off constraints of both levels, read with the
       collected views alone
     - every port group's figures of the top within 3 ps of the design's
       port timing, the lane's reference pin within 3 ps of its mean
       arrival, and no file named
   * - ``antenna-strict``
     - the top's GDS under a stricter copy of the kit's antenna deck, which
       also sees the nets that cross a lane's edge
     - no marker over a ratio of 220 on a metal layer, and none on a via

``make checks`` runs them all, and ``make checks-faults`` runs each check once
on a faulty copy of its input (section Faulty inputs).

Bound checks
------------

Three rules of the lane and the neighborhood cannot be seen at any port.
``tb/mir_histogram_checks.sv`` and ``tb/mir_neighborhood_checks.sv`` check
them and are bound into every ``mir_histogram`` and ``mir_neighborhood`` of
the RTL (verification plan, section Bound checks). Sign-off's own runs of the
testbenches stay at the ports, as its bench rules ask, so ``bound-checks``
runs both testbenches again with the checks bound in. It takes the runs and
their plusargs from ``design.json`` and the lane's sign-off configuration
(``scripts/bench_runs.py``), so the two never drift apart. The figures are
the runs of each testbench.

Reset crossings
---------------

``reset-crossings`` reads the synthesized top with the lanes' synthesized
netlist linked in, and the slow Liberty of the cells and memories. For each
register, clock gate and memory it traces the clock pin to ``clk`` or
``aclk``, the reset pin through logic and the reset synchronizers' flops to
``rst_n`` and ``aresetn``, and each data pin through logic to the registers,
memories and input ports behind it. A crossing is a register, a source and a
reset that clears the source but not the register. Registers without a reset
are left out for their own clock's reset. Each crossing, named by its
registers without bit index, must match an entry of the review file, and an
entry that matches nothing fails the check too, so the file stays true of the
design. A register whose clock or reset can't be traced, a cell missing from
the libraries or an unreadable file is a failure. The check runs in CI after
the top's synthesis.

Equivalence
-----------

``equiv-lane`` takes the netlist that the placement step leaves, after global
placement, scan stitching, repair and detailed placement. It is written from
the placed DEF. The reference is the lane RTL, as listed in the design
description of the lane. The RTL declares the scan ports but ties ``scan_out``
low, so the check holds ``scan_en`` at 0 and leaves ``scan_out`` out of both
designs.

``equiv-top`` takes the synthesized top netlist with the four lanes as black
boxes, which are compared at their pins. The top has no scan at synthesis, so
no input is held. Both clocks are named, and with two clocks the checker does
not look for pulses on clocks and resets. Clock-domain crossings are left to
the sign-off crossing check, and reset-domain crossings to ``reset-crossings``
below.

Registers are matched by function rather than by name, and the netlist may
start in any state. Where the reference holds unknown values (an index past
the end of an array), the netlist may take any value there. The checker runs
in the real path of its folder with the inputs one folder below, because it
refuses a path through a link. Only a proof passes. A difference, no answer
within the budget (30 minutes for the lane, 60 for the top) or a run that does
not start is a failure, and ``FIGURE equiv_LEVEL_exit`` gives the exit code of
the checker.

Scan shift
----------

The check first traces the chains in the netlist. A chain starts at
``scan_in[i]``, passes through buffers and inverters to the scan input of the
next scan flop, and ends at ``scan_out[i]``. Its length is the number of flops
passed. Each scan flop must lie on one chain only, no flop may be without
scan, and no chain may fork or stop early.

The testbench then holds ``scan_en`` and ``test_mode`` at 1 and both resets
inactive, runs ``clk`` and ``aclk`` together at the 40 ns shift period, and
shifts all chains at once. Each chain gets a flush of zeros as long as the
chain, a walking one, eight zeros and 0011 repeated over 64 bits. Inputs
change after the falling edge and ``scan_out`` is sampled a quarter period
before the rising edge. From cycle L on, where L is the chain length, the
output must equal the input of L cycles before, inverted where the path
inverts. The flush catches a chain that is too long, because its output is
still unknown at cycle L, and the walking one catches a chain that is too
short.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Netlist
   * - lane
     - 0 and 1
     - the routed lane, or the placed lane before it is routed
   * - top
     - 0 to 7 through the lanes, 8 to 10 on ``clk``, 11 on ``aclk``
     - the routed or placed top, with the lane netlist linked into each lane

The simulation has no delays. Cells are modelled from their Liberty
functions, with flops that update once the clock edge has settled through the
tree, because the kit models lose bits behind a clock tree when nothing has a
delay. The integrated clock gates get models written by hand. SRAM outputs
are unknown, which shifting does not read. Each chain gives
``FIGURE scan_LEVEL_chainN_length`` and a line with its verdict.

Unknowns after reset
--------------------

The testbench ``tests/xprop/mir_engine_xprop_tb.sv`` starts the top with all
registers, memories and resets unknown. Data inputs stay unknown throughout,
and valid and ready inputs stay low. ``clk`` runs at 8.695 ns and ``aclk`` at
half that rate with its rising edges on those of ``clk``. After four cycles
both resets are asserted together at their minimum lengths (specification,
section Minimum reset length), and 600 idle cycles follow. Then ``rst_n`` is
asserted alone and ``aresetn`` alone, each followed by 600 idle cycles.

From the falling edge one cycle after the first assertion on, the bench
samples these outputs at each falling edge of ``clk``:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Must be
   * - ``sem_ready``, ``ref_ready``, ``res_valid``, ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
       ``s_axi_rvalid``, ``scan_out[11:0]``
     - 0 or 1 at each sample
   * - ``sem_ready``, ``ref_ready``, ``res_valid``
     - 0 while ``rst_n`` is low
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0 while ``aresetn`` is low

The bench runs twice. ``xprop-sim-rtl`` simulates the RTL with the SRAM and
clock-gate models of the kit. ``xprop-sim-netlist`` simulates the synthesized
top and lane netlists with cells from Liberty, where gates pass unknowns on
more readily than RTL does. The figures are the cycles checked, the unknown samples and the samples of an
output that was busy in its reset.

Flat timing
-----------

``flat-timing`` links the top netlist with the lane netlist in each of
``u_lane0`` to ``u_lane3``, reads the parasitics of the top, and reads those of
the lane once for each lane instance. It times the functional mode with the
functional constraints of the top, in one session for each corner, as
sign-off does: setup and hold at the slow corner, hold at the fast one. It
reports the worst and total negative slack of each, and the worst paths
through a pin of a lane instance, which are the paths that cross a lane
boundary.

Each level comes from the first of these that exists:

#. its finished sign-off run (the exported netlist and the extracted
   parasitics of each corner);
#. the final folder of the flow (final netlist and corner parasitics);
#. the placed DEF, with a netlist written from it and wire parasitics
   estimated from the placement.

A placed level is an estimate, and the check then fails whatever the slack,
saying so. A placed top has no clock tree yet, so its clocks stay ideal for
the slack figures. The check passes when all driven nets with a load have
parasitics (tie cells aside), setup slack at the slow corner and hold slack at
both corners are not negative, and no level is an estimate.

Clocks, latencies and floorplan
-------------------------------

``clock-report`` reads the same two timing sessions. For the insertion they
take the source latency and the derates off, propagate both clocks and record
the latest arrival at the clock pin of each flop and each SRAM, in the top and
in all four lanes. The report gives the least, largest and mean insertion of
each clock, and the skew as the spread over the pins of both clocks together,
because paths between ``clk`` and ``aclk`` are timed as synchronous paths.
Both are held to the limits of the specification (section Clock tree) at both
corners.

The latencies are counted in the linked netlists, as the number of registers
that a signal passes, entered only through their data pins:

* broadcast, from the launch registers ``u_neigh/bc_data_q`` and
  ``u_neigh/bc_valid_q`` to the input registers ``bc_data_q`` and
  ``bc_valid_q`` of each lane (trunk station, lane station, lane input);
* readout, from the read data of the histogram SRAMs of each lane to the
  entropy input registers ``u_entropy/count_q`` of its two trials (read data
  capture, lane output, top station, entropy input).

All bits of all lanes must take the same number of cycles, within the limits
of the specification (section Fixed latencies). A count other than the one in
the plan is printed as a note.

Lane utilization is the area of the cells and SRAMs in the lane DEF, fill
aside, over the core. It must lie within three points of the figure in the
specification (section Floorplan), as in the placement check. The routed
lane is held closer by ``lane-utilization``, which reads the flow's final
figures and wants them to round to the specification's 54%. The channels
are the gaps between neighbouring lane instances in the top DEF, with the lane
width taken from its abstract, and must not exceed the channel width of the
specification.

Top views against flat timing
-----------------------------

``views-check`` times the whole block flat, one corner a session, with the
lane netlist and its parasitics in all four lanes, and reads the same arcs
from the top's Liberty views: the setup and hold of every input and the
earliest and latest change of every output, against each clock. The views are
written without driving cells, so the flat session takes ideal slews at the
inputs and 20 fF at each output. ``scan_en`` and ``test_mode`` are printed
but not judged, because they are constants in every sign-off mode and bounded
by a delay limit alone.

Hand-off constraints
--------------------

The chip's timing reads the standalone constraints that ``make views`` ships,
one file for each level, mode and corner (integration notes, section
Hand-off constraints). ``handoff-sdc-check`` collects the views and then
reads them as the chip would. For each level, mode (``func``, ``shift``) and
corner (slow, typ, fast) a fresh session of the router's timer reads only
the collected netlists and parasitics, the kit's cell and SRAM Liberty and
the level's file for that mode and corner. Tcl's ``source`` is switched off while the file is read, so
a file that sources another stops the session. The code of every file, its
comments aside, must also name no file, path or helper procedure.

For the top the session repeats the port timing of ``make port-timing``
under the file's own port delays. For every input the figure is the delay
of the path from the port plus the setup or hold time, less the capture
latency, and for every output it is the clock-to-output. The timer's
arrival at each input must be the file's delay counted from the reference
pin, at its late arrival for ``-max`` and its early arrival for ``-min``.
Every port delay must have the reference pin of its clock. The group figures
are then counted from the reference pin's arrival, midway between early and
late, and compared with the design's port timing, which reads the flow
constraints on the routed levels and counts from the mean over the top's
registers. Input setup and hold and the earliest and latest output change of
every group with a hold check are compared, at slow, typical and fast and
in both modes. The timer keeps the scan inputs' checks under case analysis, so
every group has figures in both modes. The scan controls and the resets are
not compared, because the files hold the former constant and give the latter
no input delay.

The lane has no port timing of its own. Its sessions time its ports the same
way, and the reference pin must lie within the tolerance of the mean arrival
over the lane's registers in the same session.

The tolerance is 3 ps. The figures measured from the clock pin repeat
exactly, since both sessions read the same netlists, parasitics, libraries
and derates, so what is left is the reference:

* Each file names the working register clock pin nearest the mean at its
  own corner, which on the routed levels of ``c7c643c`` lies within 0.1 ps
  (``handoff_sdc_3``). One pin for both corners, as the first files had,
  came 3.0 ps from the lane's mean at fast on that layout
  (``signoff_clean_7``), so the files are written one per corner. Where no
  register lies within 2 ps, the generator takes the output of a clock
  buffer or inverter of the same tree that lies nearer.
* The helper's mean counts every edge-triggered register of the level, with
  the lanes as blocks, and the port timing's counts the level's flops in the
  flat netlist. The two agree within a few tenths of a picosecond.
* Case analysis of the mode moves a figure by up to 0.4 ps (the result data
  at the slow corner), and the figures are rounded to 0.1 ps.

This adds up to under 1 ps, and 3 ps leaves room for another layout. A
reference pin that is not at the mean moves every figure of its clock by
its own distance from the mean, which for the earliest port register of the
top is about 490 ps.

Strict antennas
---------------

The lane's abstract has no antenna figures, so the sign-off's antenna check
does not see a gate inside a lane behind one of its inputs, nor a top gate
that a lane output drives. The kit's own deck also counts any diffusion on a
net as its diode, even one that only a higher metal joins. ``antenna-strict``
writes a copy of the kit's deck under ``build/checks/antenna`` at run time,
in which a layer's area counts only while no diffusion is joined up to that
layer, and runs it on the top's merged GDS. A ratio up to 220 on a metal
layer is taken, against the limit of 200, because the stricter rule is not
the kit's. The deck takes 13 to 17 minutes on two threads.

Bus plan
--------

``bus-plan`` reads the routed top and finds every bus net from its station
registers and the lane pins. It reports the stations' places, the wire on
each layer and what runs over a lane or an SRAM, and with the flat timing it
gives the slack of each bus and lane. It fails when a lane pin does not reach
exactly one station of its own bus and lane, when a bus wire lies over a lane
or SRAM, when the cycles differ between bits or lanes, or when a bus has no
timed path. Its output is the measured part of the bus plan.

Neighbour skew at the ports
---------------------------

``port-skew`` reads the fast corner of the top's port timing and fails
unless every port group with a hold check tolerates at least 0.8 ns of
neighbour skew against the mean arrival. The scan controls and the resets
are printed but not judged, since no mode gives them a hold check.

Faulty inputs
-------------

Each check has a target that runs it on a faulty copy of its input. That
target passes only when the check fails there, for the expected reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Faulty copy
     - Failure expected
   * - ``bound-checks-fault``
     - three copies of ``rtl/``, each with one patch of ``tests/faults``:
       the readout also writes zero on the edge of its own read, the
       histogram's enable leaves out the capture stage, and the search
       inverts the sign bit of the center's x
     - ``no_readout_collision``, ``enable_covers_pipeline`` and
       ``center_in_range`` fire, one in each copy
   * - ``reset-crossings-fault``
     - the crossing review without the entry of the sequencer's copy flop
     - the copy flop's crossings are listed as unreviewed
   * - ``spares-lane-fault``
     - the placed lane with spare cluster 8 taken out
     - 21 spare clusters, fewer than the plan's 22
   * - ``lane-pins-fault``
     - the placed lane with its first Metal4 pin moved to Metal2, one track
       from a Metal2 pin
     - 75 pins on Metal2 with 0.48 um between two of them, where the top
       needs 0.96 um
   * - ``equiv-lane-fault``
     - the placed lane netlist with its first ``sg13g2_nand2_1`` changed into
       ``sg13g2_nor2_1``
     - the netlists are not equivalent
   * - ``scan-sim-fault``
     - the lane netlist with two neighbouring flops in the middle of chain 0
       exchanging their scan inputs, the chains expected as in the good
       netlist
     - chain 0 delivers its bits one cycle early
   * - ``xprop-sim-fault``
     - the result stream RTL with the reset of its valid register removed
     - ``res_valid`` is unknown after reset
   * - ``flat-timing-fault``
     - the lane parasitics of both corners without the first inner net that
       has a load
     - that net is unannotated in all four lanes
   * - ``clock-report-fault``
     - the top netlist with the lane station register of broadcast bit 5 of
       ``u_lane0`` bypassed
     - that bit reaches ``u_lane0`` a cycle early, so the latencies disagree
   * - ``lane-utilization-fault``
     - the lane's final figures with the utilization set to 53.4%
     - it rounds to 53%
   * - ``views-check-fault``
     - the fast top view with the hold arc of ``sem_valid`` 50 ps short
     - the SEM stream's hold differs from flat timing by 50 ps
   * - ``antenna-strict-fault``
     - two kit inverters, the load's input on 1 mm of Metal2 that reaches the
       driver only through Metal3
     - Metal2 markers far over the limit, which the kit's own deck does not
       give
   * - ``port-timing-fault``
     - the top's fast port figures with the hold time of
       ``s_axi_wvalid`` 0.5 ns longer
     - the AXI write data group tolerates less than 0.8 ns
   * - ``handoff-sdc-check-fault``
     - the top's slow functional file with the ``clk`` reference moved to
       the earliest port register at the slow corner, and the lane's to its
       earliest register; then the top's fast shift file with the helper's
       ``source`` line put back
     - the SEM stream's setup differs from the design's by the moved
       pin's offset (about 490 ps), the lane's reference lies off its
       mean, and the session refuses to source the helper
   * - ``bus-plan-fault``
     - the routed top with broadcast bit 0 of ``u_lane1`` routed 300 um into
       the lane on Metal4
     - a bus wire lies over the lane's interior
