Standalone hand-off constraints (handoff_sdc_1 to handoff_sdc_4)
===============================================================

The mode SDCs that ``make views`` shipped sourced the sign-off helper for the
budget reference, so a chip flow could not read them. ``make handoff-sdc``
now writes one standalone file for each level and mode, with the helper's
reference pins written in, and ``make handoff-sdc-check`` reads them with the
collected views alone and repeats the port timing. All four runs are on the
development build, whose routed top is release 1.1's (port registers and
registered result handshake, the same RTL as ``rtl/``) and whose lane is
release 1.0's. The release's figures will come from the 2.0 build. The runs
were made at commit ``978af3f``.

Reference pins (handoff_sdc_1)
------------------------------

``make handoff-sdc`` read each level's ``6_final.odb`` in the router with the
slow and fast Liberty and parasitics loaded together, read the flow
constraints after the tree and took the pin that the helper's
``at_mean_arrival`` gives. The same pins came out in both modes.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Pin
     - Mean, slow / fast
     - Pin, slow / fast
   * - ``mir_engine``
     - ``clk``
     - ``u_entropy/g_term[0].u_mul/sum_q[24]$_DFF_PP0_/CLK``
     - 2.9516 / 1.2094 ns
     - 2.9513 / 1.2095 ns
   * - ``mir_engine``
     - ``aclk``
     - ``u_axi/read_ready_q$_DFF_PP0_/CLK``
     - 2.9848 / 1.2502 ns
     - 2.9858 / 1.2511 ns
   * - ``mir_lane``
     - ``clk``
     - ``u_interp1/p10_q[1]$_DFF_PN0_/CLK``
     - 1.1542 / 0.4753 ns
     - 1.1542 / 0.4756 ns

The top's ``clk`` mean moves by 1.74 ns between the corners, the lane's by
0.68 ns.

Repeat against the design's port timing (handoff_sdc_2)
--------------------------------------------------------

``make handoff-sdc-check`` passed in 22 seconds. Its eight sessions read the
collected netlists and parasitics and the kit's Liberty with each file in
turn. Every port delay counted from its clock's reference pin, all loaded
nets had parasitics, and no file names another. The reference pins lay this
far from the means that the design's port timing counts from:

.. code-block:: text

   FIGURE handoff_func_slow_clk_reference_ps -0.6
   FIGURE handoff_func_slow_aclk_reference_ps 1.0
   FIGURE handoff_func_fast_clk_reference_ps 0.0
   FIGURE handoff_func_fast_aclk_reference_ps 0.9
   FIGURE handoff_lane_func_slow_clk_reference_ps -0.6
   FIGURE handoff_lane_func_fast_clk_reference_ps 0.0

The table gives the functional mode's input figures, design / repeat, in ns
from the mean over the top's registers (not from the port registers' mean
of the port timing tables, which lies 0.31 ns earlier for ``clk`` at the
slow corner). The output figures and the shift mode agree as closely. The
largest difference of the 144 compared figures was 1.2 ps (the latest
outputs of the AXI write response and read address at the slow corner),
against the tolerance of 3 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - AXI write address
     - 7.388 / 7.389
     - -2.662 / -2.663
     - 2.975 / 2.976
     - -1.096 / -1.097
   * - AXI write data
     - 7.203 / 7.204
     - -2.478 / -2.479
     - 2.917 / 2.917
     - -1.057 / -1.058
   * - AXI write response
     - 3.306 / 3.307
     - -2.566 / -2.567
     - 1.360 / 1.361
     - -1.084 / -1.085
   * - AXI read address
     - 6.721 / 6.722
     - -2.595 / -2.596
     - 2.735 / 2.736
     - -1.071 / -1.072
   * - AXI read data
     - 3.339 / 3.340
     - -2.582 / -2.583
     - 1.370 / 1.371
     - -1.090 / -1.091
   * - SEM stream
     - 4.024 / 4.024
     - -2.696 / -2.695
     - 1.479 / 1.479
     - -1.072 / -1.072
   * - reference stream
     - 3.381 / 3.381
     - -2.436 / -2.436
     - 1.335 / 1.335
     - -0.969 / -0.969
   * - result stream
     - 3.424 / 3.423
     - -2.434 / -2.434
     - 1.439 / 1.439
     - -0.966 / -0.966
   * - scan chains
     - 3.482 / 3.481
     - -2.466 / -2.465
     - 1.366 / 1.366
     - -0.996 / -0.996

The AXI groups read 1 ps later than the design's because the ``aclk`` pin
lies 1 ps after the mean. The ``clk`` groups agree within 0.6 ps.

The fault (handoff_sdc_3)
-------------------------

``make handoff-sdc-check-fault`` passed, that is, the check failed on each
faulty copy. With the top's ``clk`` reference moved to the earliest port
register, ``u_ref_port/data_q[62]$_DFF_PP0_``, every ``clk`` group moved by
that register's distance from the mean, and the lane's reference moved to
``clear_addr_q[8]$_DFFE_PN0P_`` failed too:

.. code-block:: text

   FIGURE handoff_func_slow_clk_reference_ps -485.8
   FAIL  func slow SEM stream setup: 3.5383 ns against the design's 4.0241 ns, within 3 ps (-485.8 ps)
   FIGURE handoff_func_fast_clk_reference_ps -141.9
   FAIL  lane func slow clk: reference clear_addr_q[8]$_DFFE_PN0P_/CLK at 1.0645 ns against the mean of 1593 registers 1.1153 ns, within 3 ps (-50.8 ps)

The ``aclk`` groups and the shift files, which were left alone, passed in the
same run. With the helper's ``source`` line put back into the top's shift
file, the session stopped (``the hand-off constraints source
/opt/signoff/sdc.tcl``) and the check failed.

Sign-off's branch of the helper (handoff_sdc_4)
-----------------------------------------------

The helper has a branch for the router and one for OpenROAD, which sign-off
runs, and OpenROAD can't read the router's database. Once, by hand and not
as a target, OpenROAD read each level's LEFs and final DEF with both corners'
Liberty and parasitics and the functional constraints. It chose the same
``aclk`` pin and neighbouring registers for ``clk``:
``u_entropy/g_term[0].u_mul/carry_q[17]$_DFF_PP0_/CLK`` on the top (0.1 ps
from its mean) and ``u_interp1/p00_q[6]$_DFF_PN0_/CLK`` on the lane (0.2 ps).
In that session the router's pins lay 0.3 ps (top) and 0.7 ps (lane) from
its means, so the two picks differ by less than a picosecond.

Open and unchecked
------------------

* The files keep the flow constraints' Tcl (variables, two procedures and
  the mode's branches) with the mode fixed. A chip tool that reads SDC
  without Tcl can't take them, and no timer but the router's was tried. A
  read under an instance path of the chip was not tried either.
* The repeat counts every figure from the clock edge, as the port timing
  does, so it does not exercise the budgets, the uncertainties or the
  periods. The generator copies them from the flow constraints unchanged.
  The driving cells are passed over in both sessions, as the port timing
  takes ideal slews.
* The typical corner has no check, and the reference pins were picked for
  slow and fast only.
* The lane's files are checked only for their reference pin against the
  lane's own mean, since the lane has no port timing.
* ``handoff_sdc_4`` ran from a script outside the project.
