route_top_7 to route_top_11: neighbour skew at the ports and lane stations
==========================================================================

The port budgets count from the block's mean clock arrival at its port
registers, and the chip balances its neighbours to that arrival. Their
minimum delay outside was 0 ns, so a neighbour clocked late or early by any
amount could break hold at a port. At the fast corner the AXI read data
changed 0.16 ns after the mean edge (``port_timing_1``), so an AXI master
clocked 0.2 ns late would already have missed.

``route_top_7`` gave every data port a minimum delay outside of -0.8 ns, the
whole skew that the block's own registers may have. The flow repaired hold to
it, but the hold delay costs about 2.3 times as much at the slow corner:

.. code-block:: text

   u_loader/win_wdata_q[5]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   10.47   10.69   -0.22 (VIOLATED)
   scan_out[2] (output)                    6.48    6.69   -0.22 (VIOLATED)
   res_data[16] (output)                   6.94    7.09   -0.15 (VIOLATED)
   u_loader/win_addr_q[2]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    1.04    0.85   -0.19 (VIOLATED)

``ref_valid`` (input delay 4.8 ns) reaches the loader's address and write
logic before any register, and the hold delay sat on its trunk, ahead of the
setup-critical branch. The AXI ports have half their period inside the block
and took the 0.8 ns without a miss.

``route_top_8`` kept 0.8 ns at the AXI ports, gave the streams 0.4 ns and the
scan ports 0 (the chip's test access is their neighbour), and closed at
+0.579 ns setup and +0.119 ns hold in the flow.

``route_top_9`` fenced each lane's 138 station registers and its reset
synchronizer into the band above the lane's port gap
(``flow/top/stations.tcl``). Before it, the placer had pulled the readout and
request stations of lanes 0, 1 and 3 next to the entropy unit (``bus_plan_1``),
so lane 0's readout crossed 1.5 mm in one cycle. The tree then had to reach
the fenced stations at the band's south edge, and its insertion rose from
2.42 to 2.89 ns to 2.86 to 3.30 ns at the slow corner. The loader registers
on ``ref_valid`` were left 0.28 ns before the mean arrival that the budgets
count from, and ``u_loader/win_wdata_q[26]`` missed setup by 0.05 ns behind
1.27 ns of hold delay.

``route_top_10`` added setup repair to the ECO stage (+0.049 ns), and
``route_top_11`` gave the reference stream 0.3 ns of neighbour skew instead
of 0.4, since it has the least room inside the block and logic ahead of its
first register.

.. list-table::
   :header-rows: 1

   * - Run
     - Skew covered (AXI, SEM and result, reference, scan)
     - Setup, slow
     - Hold, fast
     - Cells
   * - route_top_6
     - 0, 0, 0, 0
     - +0.329 ns
     - +0.125 ns
     - 22,551
   * - route_top_7
     - 0.8, 0.8, 0.8, 0.8
     - -0.216 ns
     - -0.189 ns
     - 24,075
   * - route_top_8
     - 0.8, 0.4, 0.4, 0
     - +0.579 ns
     - +0.119 ns
     - 23,065
   * - route_top_9 (stations fenced)
     - 0.8, 0.4, 0.4, 0
     - -0.051 ns
     - +0.130 ns
     - 23,818
   * - route_top_10 (ECO setup repair)
     - 0.8, 0.4, 0.4, 0
     - +0.049 ns
     - +0.130 ns
     - 23,856
   * - route_top_11
     - 0.8, 0.4, 0.3, 0
     - +0.309 ns
     - +0.125 ns
     - 23,682

Slacks are the flow's final report on extracted parasitics. The stream
figures leave the chip to keep the image pipe, the frame-memory controller
and the stage controller within 0.4, 0.3 and 0.4 ns of the block's mean
arrival, or to add the difference as minimum delay outside. The integration
notes say so. We did not try to move the loader's clock closer to the mean,
nor to register ``ref_valid`` before the loader logic, which would change the
frozen RTL.
