Top routing: reaching the lane pins
===================================

The first global route of ``mir_engine`` on the routed lane's views (run
``route_top_1``) stopped in pin access. No pin of any lane could be reached::

   [ERROR DRT-0073] No access point for u_lane3/ro_valid[0] (mir_lane). 572 pins have none
   (mir_lane/bc_data[0] N: 4, mir_lane/bc_data[10] N: 4, ...)

The lane's abstract blocks every layer over the lane. Its blockage was the
bounding box of the lane's metal, and that reached 0.63 um past the north
edge, where the pins lie::

   LAYER Metal4 ;
     RECT  0 -0.63 1000.8 1021.23 ;

The lane's core ran up to the north edge, so the last row's top rail (0.22 um
half width), the TopMetal1 straps that end on it and one stacked via of the
grid (1.26 um wide) stood past the edge. With the blockage over them, the
pins at 1,019.88 to 1,020.6 um could not be entered from above.

The lane's core now stops one row (3.78 um) under the north edge, so that
nothing of the grid or the cells passes it there. ``scripts/floorplan.py``
gives the core's top as ``core_top``. The lane keeps its outline and its
pins, and the core loses one row of 270. The blockage now ends at the edge::

   LAYER Metal4 ;
     RECT  0 -0.63 1000.8 1020.6 ;

The south edge still has the first row's rail and vias 0.63 um past it. There
is no pin there, the top keeps 18.9 um clear under the lanes, and the rows of
the top stop 5 um from every lane, so nothing of the top comes near it.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane core (um)
     - Lane pins without access
     - Global route
     - Router violations
   * - ``route_top_1``
     - 0 to 1,020.6
     - 572
     - stopped
     - not routed
   * - ``route_top_3``
     - 0 to 1,016.82
     - 0
     - 1 edge over by 1 track
     - 0

The lane was rerouted on the smaller core as ``route_lane_4``. Its
utilization is 53.1% (cells and macros over the core, without fill).
