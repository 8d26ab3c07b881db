Decap beside the SRAMs, clock cells and lane stations
=====================================================

The first build of release 2.0 (``d2a84c6``) filled every free site with
decap after global routing. That put the decap where the logic is sparse.
Measured on that build with the report that the decap step now writes, the
two rows along each SRAM's pin edge, where the SRAM's periphery supply lands,
held 24% decap, and the row within 5 um of a clock cell 47 to 48%. The
fixed cells of the SRAM interface and the registers around each clock
buffer took that space first.

The fix keeps the space free until the decap goes in (``c7c643c``). A
placement blockage over the two rows outside each SRAM's halo along its pin
edge stands from the floorplan to the decap step, which lifts it
(``flow/decap_bands.tcl``). In the decap step every clock cell gets seven
free sites of padding on each side and every cell of a top lane-station
fence four, the legalizer moves the neighbours aside, and the global routes
of the moved nets are updated. The padding is taken off before the fill.
The top's clock trunk script now counts placement blockages as taken, since
its root buffer first landed in a band under the window memories
(``DPL-0004``, ``clk_root_buf`` fixed under a blockage, in the first try of
decap_1).

Decap step report, lane and top of decap_1 (build of ``c7c643c``)::

   decap over row area, SRAM bands: 99.8% of 12174.9 um2 in 4 bands
   decap within 5 um beside, all logic cells: 31.2% of 10836 cells
   decap within 5 um beside, clock cells: 78.5% of 371 cells

   decap over row area, SRAM bands: 100.0% of 23722.7 um2 in 4 bands
   decap within 5 um beside, all logic cells: 29.4% of 27515 cells
   decap within 5 um beside, clock cells: 80.5% of 972 cells
   decap within 5 um beside, lane station fence cells: 72.3% of 918 cells

.. list-table::
   :header-rows: 1

   * - Figure (flow, before sign-off)
     - ``d2a84c6``
     - decap_1
   * - lane: setup slow / hold fast
     - +1.074 / +0.084 ns
     - +1.012 / +0.056 ns
   * - lane: routed utilization
     - 54.4%
     - 54.2%
   * - top: setup slow / hold fast
     - +0.155 / +0.106 ns
     - +0.114 / +0.095 ns
   * - top: decap cells, area (routed)
     - 115,414, 1,443,582.0 um2
     - 115,635, 1,447,385.0 um2
   * - lane: decap cells, area (routed)
     - 34,032, 422,011.3 um2
     - 34,098, 424,237.6 um2
   * - least port-group tolerance of neighbour skew, fast
     - 0.92 ns (scan chains)
     - 0.84 ns (scan chains)
   * - detailed route violations, lane / top
     - 0 / 0
     - 0 / 0

The figures before are those of the first build, and the others are from
the flow's final reports of decap_1 and ``make port-skew`` on its build.
The station fence cells include the hold repair buffers that the resizer
put into the fences (918 cells here, 737 in the first build, where more of
the repair were delay cells). The moved neighbours cost the lane 0.06 ns of
setup and 0.03 ns of hold at the flow's extraction, and the least port group
lost 0.08 ns of neighbour skew, still above 0.8 ns.

The ECO round takes decap out and puts it back unless a new or moved cell
took its place, so repair cells can take band or padding sites in the
routed levels. The report above is written before that round. The decap's capacitance was not measured, since the kit's Liberty
gives none.
