Whiting-MIR engine: releases
============================

Each release is one commit of this repository, built from a fresh checkout
with ``build/`` empty. Git tags do not travel with every copy of the
repository, so this list names the commits.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Release
     - Commit
     - What changed
     - Clean run behind it
   * - 1.0
     - ``c149781``
     - First sign-off: the lane and the top, with the streams' ports taking
       0.3 to 0.4 ns and the scan ports none of a neighbour's clock skew.
     - ``signoff_clean_2`` (of ``46cee5c``, whose design and layout are the
       same) and ``signoff_clean_3`` (of ``c149781``): ``SIGNOFF PASS`` for
       ``mir_lane`` and ``mir_engine`` and every project check, and
       ``release_1`` for the release bars (``runs/signoff_clean.rst``).
   * - 1.1
     - ``884f918``
     - Port ECO on the routed top of 1.0: the SEM and reference streams are
       registered at their ports and the result handshake is registered, so
       every data port holds with 0.8 ns of neighbour skew. Result words
       come one cycle further apart (4,141 cycles plus readout). The lanes
       and the rest of the top's layout are those of 1.0.
     - ``signoff_clean_4`` (of ``884f918``): ``SIGNOFF PASS`` for
       ``mir_lane``, the 1.0 ``mir_engine`` and ``mir_engine_eco``
       (``runs/signoff_clean.rst``)
   * - 2.0
     - ``a21a45f`` (the commits after it change no script, constraint, RTL
       or setting). Two earlier builds of 2.0 were signed off and are
       superseded, not for hand-off: ``d2a84c6`` (``signoff_clean_6``,
       ``release_3``, ``views_4``), with its decap spread by free space and
       one hand-off file per mode, and ``782983f`` (``signoff_clean_8``,
       ``release_4``, ``views_5``), whose lane spare flops loaded the lanes'
       SRAM clock subtree and clocked one SRAM of each lane 0.5 ns late.
     - New base of both levels from RTL: the 1.1 port registers folded into
       ``rtl/``, 0.8 ns of neighbour skew at every data port in the
       constraints themselves, spare clusters and decap in both levels, the
       top's clock tree and both levels' reset trees built to the
       specification's plan, the lane's spare flops on a clock branch of
       their own, the ECO rounds on the sign-off's extraction, decap
       concentrated beside the SRAMs' supply pins, clock cells and lane
       stations, and hand-off constraints that stand alone, one file per
       mode and corner.
     - ``signoff_clean_9`` (of ``a21a45f``): ``SIGNOFF PASS`` for
       ``mir_lane`` and ``mir_engine`` and every project check, exit 0
       (``runs/signoff_clean.rst``); ``release_5`` for the release bars and
       ``views_6`` for the hand-off views. Released figures: final DEF
       SHA-256 ``aa76096ab3040da2a58f2b0fd82cb0e46233e27d1722a367db70318fe5779093``
       (top) and ``00765499e0a864b6ad297e39e6890757732a29356096539c0ab3c086f4edd2ad``
       (lane), and each GDS layer's shape digest in ``eco/release_2_0.json``
       (the GDS header carries its write time, so the file's own digest
       changes with every build).
   * - 2.1
     - ``dbca404``. The commits after it change no constraint, RTL,
       patch, layout script or setting: they add CI's package installs,
       ``make eco-port-timing``, the flow's export of ``FLOW_HOME`` and
       ``PDK_ROOT`` with the defaults that this machine's environment
       already gives (``9f51783``), and records. A clean ``make signoff``
       of ``dea62d0`` (``signoff_clean_12``) repeated every final DEF and
       passed as ``signoff_clean_11`` did.
     - The driver's abort (``CTRL`` bit 1, ``ID`` version 2) as a metal-only
       fix of the 2.0 top: 31 spare cells of ten clusters rewired and the
       clock pins of two spare flops moved onto an ``aclk`` leaf, no cell
       added, removed, resized or moved, 75 nets rerouted. Masks changed:
       Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5; none
       below Via1. The lanes are 2.0's.
     - ``signoff_clean_11`` (of ``dbca404``): ``SIGNOFF PASS`` for
       ``mir_lane``, ``mir_engine`` (2.0, the start) and
       ``mir_engine_eco`` (2.1), with the lock compared, and every
       project check, exit 0 in 103 minutes (``runs/release_2_1.rst``); ``release_6`` for the release bars,
       ``views_7`` for the hand-off views and ``drc_extra_7`` for the
       kit's extra DRC rules on the 2.1 top
   * - 3.0
     - ``446215c``. The commits after it change records, documents, the
       layout pictures and the planted faults of the project checks
       (``make checks-faults``), nothing that builds a level.
     - New base of both levels on a die of 3,840.48 x 1,534.68 um
       (5,893,908 um2, 14.9% below 2.x), from a narrower, taller lane of
       920.16 x 1,092.42 um with its pins on Metal4 and Metal2 in turn. The
       2.1 abort is in ``rtl/`` and ``tb/``, which equal the locked copies;
       the metal-fix machinery of 2.1 is gone from the head. Function,
       cycle counts and latencies are 2.1's. A chip that placed 2.x must
       place 3.0 anew (integration notes).
     - ``signoff_clean_13`` (of ``446215c``): ``SIGNOFF PASS`` for
       ``mir_lane`` and ``mir_engine`` with the lock compared and the die
       goal met, and every project check, exit 0 in 46 minutes
       (``runs/release_3_0.rst``); ``release_8`` for the
       release bars, ``views_8`` for the hand-off views and
       ``drc_extra_8`` for the kit's extra DRC rules on the 3.0 top.
       Released figures: final DEF SHA-256 ``52bbc4131af57e7b7c98168cb3f94aa53d3eaac346b14e17a5e5c0695f192cb2`` (top) and ``4549aae23f01bd59789ca964441592f29be45576a9d2106cde55745955c0d30f``
       (lane).
   * - 3.1
     - ``3ac7bb6``. The commits after it change records, documents and the
       layout picture, nothing that builds a level.
     - The sequencer takes the start's copy decision into one flop, so an
       AXI reset on the copy edge can no longer leave the core idle with
       READY low; ``make reset-crossings`` checks every crossing between
       the resets' domains against a reviewed reason. The top's ECO rounds
       also hold the lanes' readout outputs to their minimum budget. The
       top is laid out again with 3.0's outline and pins; the lane is
       3.0's. Cycle counts and latencies at the ports are 3.0's.
     - ``signoff_clean_14`` (of ``3ac7bb6``): ``SIGNOFF PASS`` for
       ``mir_lane`` and ``mir_engine`` with the lock compared and the die
       goal met, and every project check, exit 0 in 34 minutes
       (``runs/release_3_1.rst``); ``release_9`` for the release bars,
       ``views_9`` for the hand-off views and
       ``drc_extra_9`` for the kit's extra DRC rules on the 3.1 top.
       The hand-off notes with 3.1's figures come with ``f8557c8``
       (``views_10``), whose changes since ``3ac7bb6`` are documents and
       records only.
       Released figures: final DEF SHA-256 ``c05e28f2e96c59d8fb953c6ca21c822377610f85bb6b5f8b165ac7da39ae093f`` (top)
       and ``4549aae23f01bd59789ca964441592f29be45576a9d2106cde55745955c0d30f``
       (lane).
   * - 3.2
     - ``a107573``. The commits after it change records and documents,
       nothing that builds a level.
     - The histogram and neighborhood checks are bound into the RTL from
       the testbench side and run in every run of the top and lane
       testbenches (``make bound-checks``), each with a planted fault that
       sign-off's faults check requires it to catch. The interface states
       the cycles of the first ready and result, of a result after a stall,
       of the slave after its reset and of STATUS after a start. RTL,
       netlists and layout are 3.1's.
     - ``signoff_clean_16`` (of ``a107573``): ``SIGNOFF PASS`` for
       ``mir_lane`` and ``mir_engine`` with the lock compared, the planted
       faults caught and the die goal met, and every project check, exit 0
       in 43 minutes (``runs/release_3_2.rst``); ``release_10`` for the release bars and the
       bound checks, ``views_11`` for the hand-off views.
       The extra DRC rules of 3.1 (``drc_extra_9``) hold, since the final
       DEFs are 3.1's: ``c05e28f2e96c59d8fb953c6ca21c822377610f85bb6b5f8b165ac7da39ae093f`` (top)
       and ``4549aae23f01bd59789ca964441592f29be45576a9d2106cde55745955c0d30f``
       (lane).

Building a release
------------------

Check out the release's commit, link or create an empty ``build/``, and run::

    make signoff    # both levels to GDS, sign-off and every project check
    make release    # the release bars
    make views      # the hand-off views

Each commit builds its own release. At ``c149781`` (1.0) the commands build
and sign off ``mir_lane`` and ``mir_engine`` and collect their views. At
``884f918`` (1.1) they also apply the port ECO (``eco/``) to the routed 1.0
top, sign off the ECO's configuration (``signoff/mir_engine_eco.toml``), run
the release bars on the lane and the ECO's top, and hand off the ECO's top;
the 1.0 top is rebuilt in every such run because the ECO starts from its
database. From 2.0 on, the port registers are in ``rtl/``, the ECO's files
are gone, and the commands build, sign off, judge and hand off the two
levels of that commit alone. From 2.1 on, ``make signoff`` rebuilds release
2.0 first, checks that it equals the released 2.0 (``eco-base-check``), and
then applies the metal fix of ``eco/`` to the routed 2.0 top and signs off
its configuration (``signoff/mir_engine_eco.toml``); ``make release`` judges
the lane and the 2.1 top, and ``make views`` hands off the 2.1 top with the
2.0 abstract, in ``build/eco/handoff``. The 2.0 top stays buildable from
2.1's commit as the fix's start, and its views are still collected in
``build/views`` there. From 3.0 on, the abort is in ``rtl/`` and the fix's
files (``eco/``, ``flow/abort_eco/``, ``signoff/mir_engine_eco*.toml`` and
their make rules) are gone, so the commands build, sign off, judge and hand
off the two levels of that commit alone, into ``build/views``; so do those
of 3.1 and 3.2, and from 3.2 on ``make release`` also runs ``make
bound-checks``. Release 2.0
is built from ``a21a45f`` and release 2.1 from ``dbca404`` (which rebuilds
2.0 first as its start), never from the head. Release 2.0's clean run took 67 minutes for
``make signoff`` on this machine, with eight threads a step.
