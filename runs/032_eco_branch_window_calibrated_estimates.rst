ECO with a narrower branch window, calibrated estimates and kept guides
=====================================================================

Run: ``make signoff FLOW_THREADS=14 BACKEND_THREADS=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` at commit c18d4de, in the clone whose build folder
held run 030. Every stage up to the routed database had the same input
hashes as in run 030, so make kept them, and the run began with the first
ECO round. This is not a run from an empty build folder. The finish
stage's choice between rounds (dee122f) and the clock tree change
(6aa304c) came later and are not in it.

What changed in the ECO
-----------------------

Run 030 left 170 of its 208 setup misses on read_buffer0's write data, all
on paths from the members' response read pointers. The worst one read
+32.9 ps on the ECO's estimates and -45.8 ps extracted, and the nets on it
carried 20 to 45% more wire capacitance once extracted. Over a sample of
8,116 signal nets of run 030's final layout, extraction gave this against
the estimates:

.. list-table::
   :header-rows: 1

   * - Net length (HPWL)
     - Nets
     - Extracted over placement estimate, median
     - Extracted over global-route estimate, median
   * - 10 to 30 um
     - 3,762
     - 1.06
     - 0.99
   * - 30 to 60 um
     - 2,478
     - 1.13
     - 1.07
   * - 60 to 100 um
     - 1,437
     - 1.18
     - 1.12
   * - 100 to 200 um
     - 384
     - 1.22
     - 1.21
   * - 200 um and more
     - 55
     - 1.19
     - 1.22

The changes, each at a cause found in run 030:

- Nets that the ECO changes are estimated with 1.2 times the platform's
  wire capacitance, and setup is repaired with a 10 ps margin (5 before).
- Macro branches are held at 36 to 43 ps ahead at FF (38 to 45 before).
  read_buffer0's branch stood at 47 ps (123 ps at SS). An added delay cell
  that overshoots goes to SLVT before it is taken out again. The fill
  stage swaps a branch to SLVT only under 35.5 ps (38 before).
- repair_design runs with 10% slew and capacitance margins, again after the
  hold repair, and with the case analysis on scan_en and test_mode lifted.
  With test_mode held at 0 it never touched the NAND2x1 whose nine loads
  read 594 ps at SS, while sign-off checks slew on constant nets as well.
- The fabric reset synchronizer gets the two HB4 delay cells that the core
  one has (removal in the shift mode, -4.9 ps at SS).
- The second round keeps the global route of every net it leaves alone
  (run 031's trial), where the first still routes every net again.
- A cell removed and made again under its old name is no longer held at
  its old place during legalization (run 031's DPL-0033).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS on the round's estimates
     - Setup at SS after the route (WNS, TNS)
     - Hold at FF after the route
   * - Detailed route (run 030's, kept)
     - \-
     - \-
     - -80.2 ps, -13.6 ns
     - -47.5 ps
   * - ECO round 1, run 030
     - 583 s, 2,443 s route, 173 s fill
     - -1.3 ps, TNS -2.0 ps
     - -96.0 ps, -3.64 ns
     - -14.1 ps
   * - ECO round 1, this run
     - 746 s, 3,053 s route, 176 s fill
     - -21.6 ps, TNS -41 ps (raised estimates)
     - -56.1 ps, -0.91 ns
     - -14.5 ps
   * - ECO round 2, run 030
     - 646 s, 2,841 s route, 172 s fill
     - +5.1 ps, TNS 0
     - -45.8 ps, -2.70 ns
     - -19.2 ps
   * - ECO round 2, this run (guides kept)
     - 574 s, 3,006 s route, 153 s fill
     - -7.0 ps, TNS -51 ps (raised estimates)
     - -20.6 ps, -0.16 ns
     - -2.8 ps

The figures after each route come from the fill stage's reports on
extracted parasitics, not from the sign-off command.

Rounds
------

The first round found 137 slew misses at the new margins (259 buffers),
339 setup endpoints (441 cells resized, 383 of them to SLVT) and 653 hold
endpoints (162 hold buffers, then HB1 cells at 35), and moved 27 loads
ahead of surplus hold cells. Its branch step added delay cells to nine of
the twelve branches and moved bank 7's to an earlier tap. On its raised
estimates it ended at -21.6 ps, where run 030's first round ended at -1.3
ps on the plain ones, and after the full reroute it read -56.1 ps with TNS
-0.91 ns against run 030's -96.0 ps and -3.64 ns. The branches came out of
the route between 12 ps less and 5 ps more ahead than estimated
(read_buffer0 at 30.0 ps and bank 0 at 29.8 ps, both from 41.9 ps), and the
fill stage swapped five branches to SLVT, which put them at 39 to 41 ps.

The second round, with the guides kept, found 85 slew misses, 194 setup
endpoints (316 cells resized) and 437 hold endpoints (37 hold buffers, HB1
cells at 9). The incremental global route routed 1,210 nets with no
overflow, and the detailed route ended with no violation after 9
iterations. On its estimates it ended at -7.0 ps, TNS -51 ps, and after
the route at -20.6 ps, TNS -0.16 ns, with 25 endpoints, all into
read_buffer0's write data. The gap between estimate and route was 14 ps,
where the second round of run 030 lost 51 ps. Hold after the route was
-2.8 ps at FF on four endpoints, where run 030 ended at -19.2 ps on 273.

The worst path is still member 3's response read pointer to read_buffer0's
beat-0 write data, through seven wire repeaters across the block. That
macro's branch is 45.0 ps ahead at FF of its earliest feeding register and
116 ps at SS. Its 2,114 feeding registers spread over 53 ps at FF on run
030's layout (egress 0's staging registers earliest at 277 ps, member 3's
response data latest at 330 ps, mean 308 ps), and the branch is set
against the earliest, while the worst paths start from registers near the
mean.

Own checks and views
--------------------

Every own check passed on the final layout: the clock tree check after the
tree and with the extracted SPEF (macros 35.7 to 59.7 ps ahead at FF, 55.5
to 135.5 ps at SS), the GDS layer check (1,691,593 shapes, none above M7),
the layout check (53.0% utilization, 137,374 cells, SLVT 1.9%, grid shares
26.3% on M6 and 26.6% on M7), the scan shift of all 16 chains, the
four-state check, and every hand-off view check (the Liberty models within
+1.6 ps setup and -1.4 ps hold of the flat block at SS and FF). The own
clock tree check read 60.5 ps of clock slew at TT on
``ingress1.buffer_write_data[177]_reg`` and still passed, since it fails
only on a clock-path limit in the SDC, and the SDC sets none. The sign-off
clocks check holds 60 ps at TT and failed on that pin.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 14 items passed, 2975 s
           fail pending/capacitance/*: nothing fails under the pending row
           fail slew/func/SS: 2 pins over; worst _124740_/A1 0.3206 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst _124740_/A1 0.3206 ns (at most 0.32)
   FAIL  slack        42 of 46 items passed, 2979 s
           fail pending/removal/shift/*: nothing fails under the pending row
           fail setup/func/SS: -0.020581 ns (at least 0), member3.response_read_pointer_reg/QN
                to read_buffer0.beat0_ram.ram/wd_in[204]; 25 of 46700 endpoints miss, by 0.1645 ns in all
           fail hold/func/FF: -0.002427 ns (at least 0), cxl1_m2s_rwd_data[1] to
                ingress1.buffer_write_data[1]_reg/D; 4 of 46698 endpoints miss
           fail hold/shift/FF: -0.002427 ns (the same)
   FAIL  clocks       14 of 16 items passed, 9487 s
           fail slew/func/TT: 60.539 ps (at most 60), ingress1.buffer_write_data[177]_reg/CLK
           fail slew/shift/TT: 60.539 ps (at most 60), ingress1.buffer_write_data[177]_reg/CLK
   PASS  ir           2 of 2 items passed, 10676 s
   PASS  routing      7 of 7 items passed, 11148 s
   OPEN  goals        3 of 4 items passed
           fail bench_read_lines_per_kcycle: 735 (at least 998)
   SIGNOFF FAIL foggia_brg (not signed off): 24 passed; failed: slack, clocks,
   electrical; open: goals

The sign-off run took 3 hours 6 minutes. Lock, size, structure, bench,
design, coverage, equiv, gatesim, mutants, crossings, rtl, drc, lvs,
parasitics, corners, grid, power, exceptions, constrained, sdc, placement,
macros, ir and routing passed. The power check gave 195.7 mW at TT on the
bench's workload, and the IR check 1.77% on VDD (12.4 mV) and 1.81% on VSS
(12.7 mV), as in run 030. ``runs/signoff.csv`` was recorded from this run.

Against run 030, setup lost 170 of its 208 failing endpoints and 94% of its
TNS, hold went from 273 endpoints at -19.2 ps to 4 at -2.4 ps, the removal,
capacitance and TT hold misses are gone, and the slew misses went from 59
pins (worst 594 ps) to two pins 0.6 ps over. The clock slew miss is new:
the one register on the net of ``clkbuf_6_28_0_core_clk_regs`` read 66.0 ps
at SS here, where the worst register clock pin of run 030 read 46.0 ps. The
clock tree is run 030's, so the change comes from the ECO rounds' routes or
loads on that net, which were not traced.

Not run: anything from an empty build folder, and the sign-off run on the
flow at main's head (runs 033 and 034 each cover part of it).
