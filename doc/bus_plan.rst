Whiting-MIR engine: bus plan
============================

The top's buses run in the band between the lanes' north edges and the
memory row. Every bus is registered in the top at a station of its own for
each lane, and the broadcast once more at a trunk station in the middle of
the band, so a bus wire only has to reach from one register to the next in a
cycle. The lane pins sit on Metal4 along each lane's north edge. The lane
abstract has no feedthrough pins, so one abstract serves all four placements
and a bus can reach a lane only through that lane's own pins.

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Registers from launch to capture
     - Planned layers
     - Cycles (limit)
   * - broadcast
     - 81
     - launch in ``u_neigh`` (``bc_data_q``, ``bc_valid_q``), trunk
       ``bc_trunk_*``, lane station ``bc_station_*[l]``, the lane's input
       register
     - Metal5 trunk along the band, Metal4 drops to the lane pins
     - 3 (4)
   * - readout, per lane
     - 28 (two 13-bit items and two valid bits)
     - the lane's read issue, read data capture and output register, station
       ``ro_station_*[l]``, the entropy input register (``u_entropy``
       ``count_q``)
     - Metal4 up from the lane pins, Metal3 and Metal5 along the band
     - 4 from read data (5)
   * - configuration, per lane
     - 24
     - ``u_search`` ``trial_q``, station ``cfg_station_q[l]``, the lane's
       ``cfg_trial0_q`` and ``cfg_trial1_q``
     - Metal3
     - steady during the broadcast
   * - requests, per lane
     - 2
     - the scheduler's ``rq_valid`` register, station ``rq_station_q[l]``,
       the lane's ``rq_valid_q``
     - Metal3
     - part of the readout latency
   * - lane reset, per lane
     - 1
     - synchronizer ``u_lane_rst_sync[l]`` (two stages), the lane's
       asynchronous resets
     - local
     - 2 after the core's release

The cycles are register stages: the capturing register counts, the
launching one does not. The broadcast and readout limits are the fixed
latencies of the specification (Whiting-MIR engine: specification, section
Fixed latencies). The lane's five-cycle request-to-item latency is its own and
is not counted again here.

Measuring the routed buses
--------------------------

``make bus-plan BUS_PLAN_RUN=NAME`` measures the routed top and writes the
tables of the next section. It reads the top's final database of the layout
flow, finds the station registers by name and traces every bus net from them
and from the lane pins through buffers and logic to the next register. Scan,
clock and reset pins end a trace, so the test-mode and scan trees beside a bus
are left out. A trunk net counts once, under the trunk, although it serves
every lane. Lengths are the centerlines of the routed segments by layer, and
their sum for each net must match the database's own wire length. Wire over a
macro counts only inside the macro's interior, which leaves out a band as
deep as the macro's deepest pin shape (0.72 um for the lane and 0.26 um for
the SRAMs in run ``bus_plan_1``), where the top's wires land on the pins.

The cycles come from the netlists of both levels linked together: the
target makes the register stages from the launching registers that the
trace found to the lane's registers behind its pins of that bus, and for the
readout from the histogram macros' read data to the entropy input registers.
The slack comes from the flat timing run across both levels (``make
flat-timing``), which times each lane's own parasitics in place. A bus's paths
at one lane are those into its stations of that lane and those out of them
to the lane's pins of the bus, or to the entropy unit for the readout. For the
lane reset, the paths out of the synchronizer end on the lane's asynchronous
resets (recovery and removal).

The target fails if any of these does not hold:

* every connected lane pin of a bus reaches exactly one station register of
  the same bus and lane, and no two pins share one;
* no bus wire lies over the interior of a lane or an SRAM;
* each bus has one count of cycles for every bit and lane, equal to the plan
  for the broadcast (3), the readout (4) and the lane reset (2);
* every bus has timed setup and hold paths at both corners at every lane.

``make bus-plan-fault`` reroutes bit 0 of lane 1's broadcast 300 um into the
lane on Metal4 in a copy of the database, as a feedthrough would run, and
passes only if the target fails on that copy with the lane named. The slack
itself is judged by the flat timing check, not here.

Measured
--------

Every table below names the run that made it. Run ``bus_plan_1`` measured a
top that was being rebuilt at the time, so its figures stand for that build
only, and the first line of the generated fragment gives the flow stamp and
the sources of the timing.

.. include:: bus_plan_measured.rst

Broadcast
~~~~~~~~~

In run ``bus_plan_1`` the trunk's bits are spread along the band between x =
825 and 2,395 um, around and west of the die center. Each lane's station lies
in the band above that lane, all 81 bits for lanes 0 to 2 and 80 for lane 3,
whose last bit the placer drew west toward the trunk. The trunk's tree to the stations takes most of the broadcast wire,
mainly on Metal5 and Metal3, and the drops from the stations to the lane pins
run on Metal3 and Metal5 with short Metal4 ends at the pins. The cycle count
is 3 in every lane, as planned, against the limit of 4.

Readout, configuration and requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run ``bus_plan_1`` the readout stations of lanes 0, 1 and 3 were placed
next to the entropy unit near the die center, not above their lanes, so lane
0's items travel about 1.5 mm from its pins to its station within one cycle.
The request stations of lanes 0, 1 and 3 and part of the configuration
stations of lanes 0 and 1 went the same way. Only lane 2's stations of these
buses lie wholly above their lane. The setup slack of all these paths stays
above 2.5 ns at the slow corner in that run, so the placement can stay as it
is, but the plan's rule of a station above each lane's pins holds for the
broadcast and the lane reset only. The configuration and request wires from the
stations to the lane pins, planned on Metal3, take Metal3 and Metal5 about
equally, and the readout runs mostly on Metal5 and Metal3 as planned. The
readout count is 4 in every lane against the limit of 5, and configuration
and requests take 2 stages each in every lane.

Lane reset
~~~~~~~~~~

Each synchronizer is placed in the band north of its own lane, and its
output reaches the lane's ``rst_n`` through the test-mode multiplexer. The
release takes 2 stages in every lane. The worst hold at the fast corner in
run ``bus_plan_1`` is between the two synchronizer stages.

Feedthrough
~~~~~~~~~~~

No bus needs a feedthrough. Every bus reaches a lane only through its own
pins, and no bus wire runs over a lane or an SRAM. The lane abstract blocks
Metal1 to TopMetal1 over the whole outline, so no signal of the top crosses a
lane at all, and only the top's TopMetal2 power straps run over the lanes.
The SRAM abstracts block Metal1 to Metal4. In run ``bus_plan_1`` the router
ran ten signal nets of the top (none of them a bus) over the three window
memories on Metal5 and TopMetal1, and the root of the ``clk`` tree over window
memory 0.

Limits of the measurement
~~~~~~~~~~~~~~~~~~~~~~~~~

* A station's output net also carries the scan connection to the next flop
  of its chain, and that stub is counted in the bus's length, because one
  routed net can't be split by load.
* The readout count covers the 26 data registers per lane. The valid bits
  start in the lane's issue logic, not at the macros, and are not counted.
* The database is the flow's final one, and the flat timing takes each level
  from its sign-off run where one has finished, else from the flow's final
  folder. The fragment's first line names both, and the two can differ if the
  layout is rebuilt between the two steps of the target. Run ``bus_plan_1``
  took the top from the flow's final folder (``TOP_SOURCE=final``), so that
  both steps read the same build.
* In run ``bus_plan_1`` the flat timing check failed on hold outside the
  buses (``u_loader`` registers, -0.21 ns at the fast corner), while every
  bus path had positive slack.
