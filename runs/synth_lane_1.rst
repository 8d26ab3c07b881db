First synthesis of the lane, and the lane's height
===================================================

The first synthesis of ``mir_lane`` sets the lane's size. The floorplan had
been cut at 999.84 x 1,160 um for about 270,000 um2 of cells after scan, tree
and repair, at 54% utilization with the four histogram macros
(353,926 um2).

Synthesis gave 8,397 cells, of which 8,120 are logic cells without buffers and
ties, and 1,593 registers, and met the 8.695 ns clock with 0.28 ns to spare by
its own estimate of the layout. The standard cells take 143,450 um2, and
swapping every flop for its scan twin adds 23,123 um2.

With 18% for the tree and repair the cells need 196,556 um2, so at 54% the
lane is 1,020.6 um tall (270 rows) at the same width. ``scripts/floorplan.py``
now derives the height from these figures. The die keeps its 2.5:1 outline,
so the band between the lanes and the macro row grows from about 270 um to
419.6 um, which leaves the top's logic more room than it needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First cut
     - After synthesis
   * - lane cells with scan, tree and repair (um2)
     - 270,000
     - 196,556
   * - lane height (um)
     - 1,160
     - 1,020.6
   * - band height (um)
     - about 270
     - 419.6

The 18% growth is an estimate. The placed lane already stands at 52.1%
(``place_lane_2``), so the tree and hold repair must stay within about two
points for the final lane to land at 54%. That is checked only once the lane
is routed.
