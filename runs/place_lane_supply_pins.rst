Lane placement: supply pins at the lane's edges
===============================================

The first full placement of the lane (``place_lane_1``) met timing on
placement estimates, with 1.09 ns of setup slack at the slow corner, but the
placed-level checks failed twice on the supply.

The flow check found the scan port buffers unpowered::

   check failed: supply pin scan_in_0_buffer/VDD is not connected
   check failed: supply pin scan_out_0_buffer/VSS is not connected

The scan stitch adds a buffer at each scan port after global placement, when
the grid's global connections have already been made. The stitch now ends with
``global_connect``.

The floorplan check then found supply pins on Metal1 and Metal5 beside the
TopMetal1 straps that are meant to be the lane's only supply pins::

   FAIL  324 supply pin shapes, all on TopMetal1

The macros sit flush with the lane's west and east edges, and the core filled
the die. pdngen turned every grid shape that touches the die edge into a pin:
the Metal5 straps of the macro grid, which spanned the macro outline, and the
Metal1 rails between the macro pairs. The macro grid now spans the macros'
supply pins (``-grid_over_pg_pins``), which stop short of the edge, and the
lane's core sits one site (0.48 um) inside the west and east edges, with the
macros flush with the core. The lane grows to 1,000.8 um, still a whole number
of sites, so the lane pitch stays on the top's Metal4 tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane (um)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization
     - Supply pin layers
   * - ``place_lane_1``
     - 999.84 x 1,020.6
     - 1.093
     - -0.332
     - 52.1%
     - Metal1, Metal5, TopMetal1
   * - ``place_lane_2``
     - 1,000.8 x 1,020.6
     - 1.084
     - -0.303
     - 52.1%
     - TopMetal1

Hold is not repaired before the clock tree, so its slack here means nothing
yet. Nothing was routed, so overflow and DRC are not known.
