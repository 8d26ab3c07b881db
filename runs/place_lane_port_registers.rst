Lane placement: port registers at the port gap
==============================================

Every lane port is meant to be registered at the port gap, so that the top's
3.5 ns outside each port holds at all four lanes. In ``place_lane_2`` the
placer left the port registers where their fan-out pulled them. The input
registers had a median height of 949 um, but some of the broadcast registers
sat 430 um below the pins::

   bc_data_q[5]    y 585.90 um
   bc_data_q[3]    y 593.46 um

The registers that a port reaches through buffers alone (135 of them, the scan
ports left out) now join an inclusive region over the upper gap, between the
trial 1 macros' keep-outs and from their southern keep-out to the north edge.
The floorplan check holds them there. The wires from the pins get shorter and
the slack at the slow corner grows by 0.22 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Port registers in the gap
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - ``place_lane_2``
     - not held
     - 1.084
     - -0.303
     - 52.1%
   * - ``place_lane_3``
     - 135 of 135
     - 1.303
     - -0.361
     - 52.1%

The port budgets themselves are judged only at sign-off, against the lane's
mean clock arrival once the tree is built.
