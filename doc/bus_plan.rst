Whiting-MIR engine: bus plan
============================

The top's buses run in the band between the lanes' north edges and the
memory row. Every bus is registered at both ends and at a station above each
lane's port gap, so no bus path spans more than half the die in one cycle.
No bus crosses an SRAM or a lane, so the lane abstract has no feedthrough
pins and one abstract serves all four placements.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Stations (registers)
     - Planned layers
     - Cycles (limit)
   * - broadcast
     - 81
     - launch in ``u_neigh``, ``bc_trunk_*`` at the band center,
       ``bc_station_*[l]`` above lane l, the lane's input register
     - Metal5 trunk along the band, Metal4 drops to the lane pins
     - 3 (4)
   * - readout, per lane
     - 28 (two 13-bit items and two valid bits)
     - the lane's output register, ``ro_station_*[l]`` above lane l, the
       entropy input register
     - Metal4 up from the lane pins, Metal3 and Metal5 along the band
     - 4 from read issue (5)
   * - configuration, per lane
     - 24
     - ``cfg_station_q[l]`` above lane l, the lane's input register
     - Metal3
     - steady during the broadcast
   * - requests, per lane
     - 2
     - the scheduler's ``rq_valid`` register, ``rq_station_q[l]``, the
       lane's input register
     - Metal3
     - fixed, part of the readout latency
   * - lane reset, per lane
     - 1
     - ``u_lane_rst_sync[l]`` above lane l
     - local
     - 2 after the core's release

The router chose the layers. The planned layers above guided the pin
placement (lane pins on Metal4 in the upper gap, on the top's 0.48 um tracks);
the layer each bus actually took has not been extracted from the routed top
yet.

Measured slack
--------------

From the flat timing run ``flat_timing_1`` (both levels routed, extracted
parasitics, every lane's parasitics read in place), for paths that cross a
lane boundary:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - setup, worst path across a lane boundary
     - +1.29 ns
     - +3.07 ns
   * - hold, worst path across a lane boundary
     - +0.59 ns (``ro_station_data1_q[2]``)
     - +0.16 ns

A split of these figures by bus (broadcast, readout, configuration,
requests) is not yet reported by the flat timing script.
