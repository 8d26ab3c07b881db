Lane routing: port buffers under the pins
=========================================

The first routed lane with a bounded clock tree (run ``route_lane_2``) routed
without a violation, but global routing left 128 gcell edges over their
adjusted capacity by 234 tracks, all of them at the mouth of the upper gap
under the west trial 1 macro::

   [INFO GRT-9010] 128 gcell edges exceed the adjusted capacity by 234 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (403.2, 763.2) (432.0, 792.0) um: 101% of what detailed routing can fill

The congestion report named the broadcast inputs themselves (``bc_data[10]``,
``bc_data[32]`` and others), and the placed design showed why. Every port
buffer stood between 771 and 779 um, just under the fence of the port
registers, 240 um below the pins that it serves::

   port bc_data[10] 444.86 1019.88
   input579 sg13g2_buf_1 A 389.76 778.68

The fence spanned the whole upper gap up to the north edge. The placer keeps
every cell that is not a member out of a fence, and the port buffers are made
during global placement, after the fence, so they could not stand between the
pins and their registers. Each port then ran down the gap and back up.

The fence now stops 8 rows (30.24 um) under the north edge, a strip that
``scripts/floorplan.py`` sets as ``port_buffer_strip``. With 4 rows, 21 of
the buffers still found no room in the strip. With 8 rows, all port buffers
but those of the four widest control nets (``rq_valid[1:0]``, ``bc_valid`` and
``test_mode``, whose buffer trees span the lane) stand in the strip, and the
port diodes added before global routing stand beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Port buffers in the strip
     - Edges over capacity after global route
     - Router violations
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Utilization
   * - ``route_lane_2``
     - none (no strip)
     - 128
     - 0
     - 1.42
     - not extracted
     - 53%
   * - ``route_lane_3``
     - all but 4
     - 0
     - 0
     - 1.213
     - 0.026
     - 53.0%

The slacks of ``route_lane_3`` are from the extracted lane, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. That
of ``route_lane_2`` is the final report's, which times both corners on the
nominal extraction. The lane's utilization after routing is 53.0% (cells and
macros over the core, without fill) against the specification's 54%, so the
18% allowed for the tree and repair was about right (the cells grew 12% from
the scan netlist).
