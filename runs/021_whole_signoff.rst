Whole sign-off run on the ECO database
======================================

Run: ``make signoff FLOW_THREADS=12 BACKEND_THREADS=12 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a clone of commit 48627de, whose build folder
held run 019's stages, so make rebuilt nothing and went on to the project's
own checks and the whole ``signoff run``. It took 3 hours 14 minutes, most
of it in the clock, exception and routing checks, which ran one at a time
at the end. It wrote ``runs/signoff.csv``.

Verdict::

   SIGNOFF FAIL foggia_brg (not signed off): 20 passed; failed: routing, drc, lvs, clocks;
   open: ir, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: failed: backend-clock-check signoff

Every function check passed: lock, size, structure, design, bench (14 of
14), equivalence (6 of 6), coverage, mutants, gate-level simulation (20 of
20), rtl, crossings (8 of 8), sdc, constrained and exceptions. Of the
layout checks, placement, grid, macros, parasitics, corners and power
passed. Of the project's own checks, the final clock tree check, the GDS
layer check, the layout check, the scan shift simulation and the
four-state check passed, and the clock tree check after the tree failed as
listed in ``signoff/pending``.

What failed
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - Figure
     - Cause and state
   * - routing
     - 35,239 Min_Area markers on M2, 3,585 on M3, 3,980 on M4, 1,783 on
       M5, 180 on M6, and 372 corner spacing markers on M2 to M5
     - The ECO route wrote its database after ``extract_parasitics``,
       which drops the router's patches. Fixed in run 022
   * - drc
     - 31,935 V1.M2.EN.2, 33 M2.S.6, 37 M3.S.6, 5 V1.S.3
     - The same lost patches. Fixed in run 022
   * - lvs
     - 15 wires of the database missing from the GDS, all on M2
     - The same lost patches. Fixed in run 022
   * - clocks
     - fabric_clk slew 60.124 ps at TT at regs.error_second_reg/CLK, one of
       21,473 clock pins, both modes
     - Not yet treated
   * - slack (open)
     - setup -28.0 ps (45 endpoints), hold -14.6 ps at FF (95 endpoints)
     - In ``signoff/pending``
   * - electrical (open)
     - slew 429 pins at SS, 6 at TT, 3 at FF
     - In ``signoff/pending``
   * - ir (open)
     - VDD 4.6%, VSS 3.7% with one feed point a bump
     - Passes with the bump pads of run 020
   * - goals (open)
     - 735 DRS lines per 1,000 cycles against 998
     - In ``signoff/pending``

The DRC deck ran on 159 of the die's 792 windows, as the command samples
them. The 114,513 markers in 14 rules that stock blocks also break are not
judged.

Not run in this run: the bump pads of run 020 (this commit's feed points
were one point a bump), and any check on the databases of runs 022 and 023,
which were built after it.
