Whiting-MIR engine: bus plan
============================

The top's buses run in the band between the lanes' north edges and the
memory row. Every bus is registered in the top at a station of its own for
each lane, and the broadcast once more at a trunk station in the middle of
the band, so a bus wire only has to reach from one register to the next in a
cycle. The lane pins sit on Metal4 and Metal2 in turn along the middle of
each lane's north edge. The lane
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

Every table below names the run that made it. Run ``bus_plan_5`` measured
the routed top of release 3.1 (the layout of ``3ac7bb6``, which the clean run
``signoff_clean_14`` rebuilds to the same DEF), with the flat timing taken
from the sign-off runs of both levels on that build. Release 3.x's band is
219.24 um tall, half of release 2.x's, and the buses were laid out again for
it: the stations stay above their lanes, and the band's horizontal
capacity is Metal3 and Metal5 alone. The first line of the generated
fragment gives the flow stamp and the sources of the timing.

.. include:: bus_plan_measured.rst

Stations
~~~~~~~~

Each lane's stations and its reset synchronizer are fenced into the band
right above the lane's pins (``flow/top/stations.tcl``), 90.7 um tall and
208.32 um wide, sized from what they hold (specification, section
Floorplan). In run ``bus_plan_5`` every station bit of every lane lies above
its own lane. The broadcast trunk has no fence and spreads along the band
between x = 466 and 1,171 um, near the neighborhood unit that launches it. An earlier top
without the fence (``bus_plan_1``) had the readout and request stations of
lanes 0, 1 and 3 next to the entropy unit, so lane 0's items crossed 1.5 mm
from its pins to its station in one cycle (``runs/route_top_neighbour_skew.rst``).

Broadcast
~~~~~~~~~

The trunk's tree to the four lane stations takes most of the broadcast wire,
about 246 mm, on Metal5 (53%) and Metal3 (42%) as planned. From each station
the drops to the lane pins take 22 to 26 mm a lane, mostly on Metal3, twice
release 2.x's, because the station is wider than the lane's pin row and its
registers reach the pins along the band. The cycle count is 3 in every lane
against the limit of 4, and the worst setup slack is +3.38 ns (lane 3, the
farthest from the trunk).

Readout
~~~~~~~

Lanes 2 and 3 have the longest readout wiring, about 20 and 46 mm, most of
it on Metal5 and Metal3 from their stations to the entropy unit, which sits
west of lane 2's station. The legs from the lane pins up to the stations
are short. The count is 4 in every lane against the limit of 5, and the
setup slack is at least +5.00 ns (lane 3). The worst hold of the readout,
+0.152 ns at the fast corner, is lane 0's station into the entropy unit.
The worst hold of all buses, +0.104 ns, is the search's trial word into
lane 2's configuration station, and the broadcast's launch into the trunk
has +0.122 ns.

Configuration and requests
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial words run from ``u_search`` to each lane's station on Metal3 and
Metal5, and from the station to the lane pins on Metal3 and Metal4 with some
Metal5. Planned on Metal3, they take Metal3 and Metal5 about equally.
Both buses take 2 register stages in every lane, and their setup slack is at
least +3.60 ns (lane 0's configuration).

Lane reset
~~~~~~~~~~

Each synchronizer sits in its lane's station fence, and its output
reaches the lane's ``rst_n`` through the test-mode multiplexer in at most
322 um of wire. The release takes 2 stages in every lane. The worst hold at
the fast corner, +0.176 ns, is between the two synchronizer stages of lane 1.

Feedthrough
~~~~~~~~~~~

No bus needs a feedthrough. Every bus reaches a lane only through its own
pins, and no bus wire runs over a lane or an SRAM. The lane abstract blocks
Metal1 to TopMetal1 over the whole outline, so no signal of the top crosses a
lane at all, and only the top's TopMetal2 power straps run over the lanes.
The SRAM abstracts block Metal1 to Metal4. In run ``bus_plan_5`` the router
ran a few of the top's signal and clock nets, none of them a bus, over the
tile memory and the three window memories on Metal5 and TopMetal1 (table
above).

Limits of the measurement
~~~~~~~~~~~~~~~~~~~~~~~~~

* A station's output net also carries the scan connection to the next flop
  of its chain, and that stub is counted in the bus's length, because one
  routed net can't be split by load.
* The readout count covers the 26 data registers per lane. The valid bits
  start in the lane's issue logic, not at the macros, and are not counted.
* The database is the flow's final one, and the flat timing takes each level
  from its sign-off run where one has finished, else from the flow's final
  folder. The fragment's first line names both.
