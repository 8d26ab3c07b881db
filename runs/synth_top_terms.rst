Top synthesis: choosing TERMS
=============================

The specification sets TERMS after the first synthesis so that the top comes
nearest 15,000 cells. The first synthesis of the top ran at the default of
TERMS = 4 (run ``synth_top_1``) and came to 16,584 logic cells. We then
synthesized the same RTL with TERMS = 2 and 3, the lanes as black boxes in all
three runs, with the project's synthesis script and constraints.

.. list-table::
   :header-rows: 1

   * - TERMS
     - Run
     - Logic cells
     - All cells
     - Registers
     - Cell area (um2)
   * - 2
     - ``synth_top_terms2``
     - 13,257
     - 14,013
     - 3,232
     - 258,424
   * - 3
     - ``synth_top_terms3``
     - 15,000
     - 15,727
     - 3,378
     - 280,319
   * - 4
     - ``synth_top_1``
     - 16,584
     - 17,321
     - 3,523
     - 301,286

Each term pipeline costs about 1,600 cells. TERMS = 3 lands on 15,000 logic
cells, so the default of ``mir_engine`` becomes 3. Readout then takes
8,448 / 3 = 2,816 cycles an iteration, and the throughput goal is unchanged
because it subtracts the readout.
