Whole run from an empty build folder
===================================

Run: ``make signoff FLOW_THREADS=14 BACKEND_THREADS=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` at commit 5dc65c0, in a fresh clone whose build
folder was empty. It is the first run of the tree stage without subtree
moves (6aa304c), the global route stage on raised capacitance (2da5abf), the
ECO margins of 4fd4f50 and 0bfb8d6 and the threshold swap stage (c740d7a)
through ``make`` from synthesis on.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, grid, placement, scan
     - 140, 19, 197, 129 + 499, 13
     - 50% utilization at placement
   * - scan chains, clock tree
     - 131, 694
     - setup repair to -10.2 ps on placement estimates, then -104.7 ps after
       the hold repair (7,491 buffers, setup misses allowed); hold +1.0 ps
   * - global route
     - 2,817
     - no overflow; -78.3 ps, TNS -4.97 ns, hold -12.0 ps on the raised
       estimates
   * - detailed route
     - 2,178
     - no violation; extracted -99.2 ps, TNS -3.66 ns, hold -21.8 ps
   * - ECO round 1
     - 639, 1,736 route, 140 fill
     - estimates -2.9 ps (TNS -34 ps); routed -34.9 ps, TNS -3.43 ns,
       hold -18.9 ps
   * - ECO round 2 (guides kept)
     - 473, 1,809 route, 139 fill
     - estimates +8.1 ps (TNS 0), hold -10.7 ps after the HB1 step; routed
       -14.3 ps, TNS -19.0 ps, hold -3.4 ps
   * - threshold swaps
     - 145
     - on round 2 (the better round)
   * - finish (GDS, SPEF at SS and FF)
     - 51, 154, 147
     - +1.4 ps setup at SS, -3.4 ps hold at FF on the final extraction

The stages up to the detailed route gave the same figures as trial run 034
and the unlanded round-1 trial on its database, to the tenth of a ps. The
back end took 3 h 25 min, the detailed routes of the two rounds about half
as long as in run 032 (1,736 and 1,809 s against 3,053 and 3,006 s).

Rounds
------

Round 1 found 156 slew misses (264 buffers), 133 setup endpoints (137
cells resized, 126 of them to SLVT) and 2,504 hold endpoints at FF on the
extraction of the first route. repair_timing -hold added three buffers and
stopped with RSZ-0064 at -10.8 ps, and the HB1 step then put 232 delay
cells at 220 endpoints. After the full reroute the branches stood 27.0 to
56.0 ps ahead at FF, and the fill stage swapped branches 1 and 5 to SLVT
(36.2 and 40.2 ps).

Round 2 found 101 slew misses (166 buffers), 93 setup endpoints (77 cells
resized, 68 to SLVT) and 890 hold endpoints (172 hold buffers, HB1 cells at
three), and moved 118 loads ahead of surplus hold cells. Its branch step
added delay cells to nine branches. Its detailed route ended with no
violation after 25 left by the first pass. After the route the branches
stood 30.7 to 45.6 ps ahead at FF, and the fill stage swapped four to
SLVT (35.8 to 45.0 ps).

The swap stage kept round 2, put one clock buffer in SLVT for clock slew
(``clkbuf_6_28_0_core_clk_regs``), two cells on two setup endpoints in
SLVT, found no slew miss on its extraction, and had no SLVT cell to swap
back on the eleven hold endpoints. Its own closing report read -1,112.5 ps
of setup; the finish stage, a fresh session on the written database,
read +1.4 ps with no failing endpoint, as run 033 saw after a swap in the
same session.

Own checks
----------

The clock tree check on the final layout passed: macros 35.8 to 65.6 ps
ahead of their earliest feeding registers at FF (81.5 to 117.6 ps at SS),
write_buffer1's beat-1 array furthest. It read 87.0 ps of clock slew at TT
at ``ingress1.buffer_write_data[177]_reg/CLK`` (89.1 ps at SS) and still
passed, since it fails only on an SDC clock-path limit and the SDC sets
none. The layout check read 53.5% utilization, 140,379 cells, SLVT 2.3%
and grid shares of 26.3% on M6 and 26.6% on M7. The GDS layer check
(1,716,323 shapes, none above M7) and every hand-off view check passed,
the Liberty models within +1.7 ps setup and -1.6 ps hold of the flat block.

Causes read from the final layout
---------------------------------

Clock slew. ``ingress1.buffer_write_data[177]_reg`` is the one register on
the net of ``clkbuf_6_28_0_core_clk_regs``, which also drives 14 leaf
buffers. The tree builder left it there (it is in the tree stage's
database). The global router gives the clock layer range (M4 and M5) only
to clock nets that clock no register, so this trunk net was laid in the
signal range: at TT its register read 87.0 ps and the inputs of its leaf
buffers 20.4 to 85.9 ps, their arrivals spread over 26 ps. One other net
(``clkbuf_1_1__f_member2.response_skid[0].gate.gated_clock``, one register
and eight leaf buffers) has the same shape. Run 032's 60.5 ps at TT came
from the same register.

Hold. The ten endpoints that sign-off counts are scan inputs in member
queue 0 whose data comes straight from another entry's output
(``entries[392]`` to ``entries[210]``), launched and captured under
different clock gates. At the start of round 2 they had 6.3 to 8.1 ps at
FF, above the 5 ps margin, so neither repair touched them. The round's
route laid every clock net again: the leaf net of
``clkbuf_leaf_31_core_clk``, ahead of the capturing gate, went from 41.4 to
47.5 ps, the capture clock arrived 7.5 ps later and the launch 1.9 ps
earlier, and the paths ended at -3.4 to -0.2 ps.

Sign-off
--------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1770 s
   FAIL  electrical   13 of 14 items passed, 1770 s
           fail pending/slew/*: nothing fails under the pending row
   FAIL  slack        43 of 46 items passed, 1772 s
           fail pending/setup/func/SS: nothing fails under the pending row
           fail hold/func/FF: -0.003395 ns (at least 0),
                tracker.member_queue[0].queue.entries[392]_reg/QN to
                tracker.member_queue[0].queue.entries[210]_reg/SI;
                10 of 46698 endpoints miss, by 0.02048 ns in all [open: ...]
           fail hold/shift/FF: the same [open: ...]
   PASS  power        4 of 4 items passed, 2005 s
   PASS  exceptions   3 of 3 items passed, 6735 s
   OPEN  clocks       14 of 16 items passed, 6735 s
           fail slew/func/TT: 86.969 ps (at most 60),
                ingress1.buffer_write_data[177]_reg/CLK; 1 of 21473 pins over [open: ...]
           fail slew/shift/TT: the same [open: ...]
   PASS  ir           2 of 2 items passed, 7263 s
   PASS  macros       15 of 15 items passed, 7311 s
   PASS  routing      7 of 7 items passed, 7607 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_read_lines_per_kcycle: 735 (at least 998) [open: ...]
   SIGNOFF FAIL foggia_brg (not signed off): 24 passed; failed: slack,
   electrical; open: clocks, goals

The sign-off run took 2 hours 7 minutes (run 032: 3 h 6 min). Setup is met
at SS (+1.4 ps) and slew and capacitance are within their limits, so the
pending rows that this run read from 5dc65c0 for setup and slew failed as
stale and are out of the list on main. The hold and clock slew misses
stood under pending rows of run 032 and read open. Lock, size, structure,
bench, design, placement, equiv, coverage, crossings, gatesim, mutants,
lvs, rtl, drc, grid, parasitics, corners, power, exceptions, constrained,
sdc, ir, macros and routing passed. Power is 196.1 mW at TT on the bench's
workload (144.8 mW of it in the macros), the static drop 1.77% on VDD
(12.4 mV) and 1.81% on VSS (12.7 mV). Removal in the shift mode is met by
36.4 ps at FF. The port registers' clock arrivals stand within 50.8 ps of
the mean at SS against the clocks check's 55.6 ps, worst
``ingress1.buffer_write_data[158]_reg``, a register under the slow trunk
net of the clock slew miss. ``runs/signoff.csv`` was recorded from this run.
