Mended RTL through the back end (runs 037 and 038)
==================================================

Run 037: ``make signoff FLOW_THREADS=12 BACKEND_THREADS=12 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` at commit 48f8a21 in a fresh clone with an empty
build folder, started at 08:42. It is the first layout of the RTL with the
three mends (the tracker's decoder copy from the core's next value, parking
of completions whose port withholds S2M credits, and the CREDIT shadows
across the resets). The back end, the own checks and most of the sign-off
run finished; the run was stopped at about 14:06, in the
sign-off run after its drc check and in the hand-off views.

Run 038: ``make signoff FLOW_THREADS=14 BACKEND_THREADS=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` at commit 29a74a3 in the same clone and build folder
(the views folder emptied first). Commits after 48f8a21 change documents,
the protocol model and the crossing waiver, none of them an input of a
flow stage, so every stage through the final database kept run 037's
results by their input hashes, and run 038 ran the own checks, the views
and the whole sign-off run on run 037's layout.

Two earlier starts of run 037 were stopped. The first (b248799)
reached placement, which began at -743 ps with 3,119 violating endpoints.
The worst path started at one bank's ``room_seen`` register: Yosys merged
the eight banks' equal copies into one flop, whose fanout crossed the
tracker in front of the offer that the completion arbiter reads, so the
arbiter's round trip into the T1 row-valid patch grew by some 700 ps. A
placement of the next RTL started at -565 ps on the park arming, which
still waited on this cycle's grant. Commit 48f8a21 registers the offer's
inputs in each bank and arms the park without the grant. Its placement
starts at -415 ps against -347 ps for the RTL before the mends (15fa5f6,
placed alone for the comparison), in the same path classes, and repairs to
-150.7 ps on five endpoints against +2.4 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, grid, placement, scan
     - 198, 24, 225, 152 + 965, 17
     - 14,506 um2 after synthesis (14,191 um2 before the mends), 114,100
       cells; 50% utilization at placement; -150.7 ps on five endpoints
       after the placement repair
   * - scan chains, clock tree
     - 151, 1,260
     - two registers moved from tree nets to leaf nets; -112.3 ps before and
       -112.7 ps after the hold repair (6,620 buffers); hold +0.4 ps
   * - global route
     - 3,505
     - no overflow; -109.9 ps, TNS -3.61 ns, hold -3.4 ps on the raised
       estimates (run 035: -78.3 ps, -4.97 ns, -12.0 ps)
   * - detailed route
     - 3,647
     - no violation; extracted -117.1 ps, TNS -3.81 ns, hold -12.8 ps
   * - ECO round 1
     - 1,074, 2,800 route, 201 fill
     - 133 slew misses (233 buffers), 122 setup endpoints (152 cells
       resized, 120 of them to SLVT), 5,641 hold endpoints (248 buffers,
       70 delay cells at 59); estimates -151.6 ps (TNS -0.97 ns); routed
       -148.2 ps, TNS -1.16 ns, hold -9.9 ps
   * - ECO round 2 (guides kept)
     - 625, 2,759 route, 168 fill
     - 84 slew misses (125 buffers), 60 setup endpoints (117 resized, 100
       to SLVT), 960 hold endpoints (281 buffers, 142 delay cells at 129);
       estimates -150.3 ps; routed -120.8 ps, TNS -1.20 ns, hold -1.2 ps
   * - threshold swaps
     - 186
     - on round 2, 40 cells to SLVT on 36 setup endpoints
   * - finish (layout, SPEF at SS and FF)
     - 59, 192, 206
     - -120.8 ps setup at SS (TNS -0.70 ns, 9 endpoints), +1.5 ps hold at
       FF on the final extraction

Both repair_timing calls made the worst path worse on their estimates
(-117.1 to -151.6 ps in round 1), and neither round moved a cell on it.

Own checks
----------

The clock tree check on the tree stage's database failed: bank 5's payload
and tag arrays stood 31.4 and 34.0 ps ahead of their earliest feeding
registers at FF, under the 35 ps of the plan's window, after four branch
rounds of the tree stage. The ECO rounds hold the branches between 36 and
43 ps on the routed wires, and the same check on the final layout passed:
macros 35.0 to 49.0 ps ahead at FF (83.0 to 121.9 ps at SS), worst register
clock slew 32.1 ps at TT at ``regs.base[11]_reg/CLK`` (run 035: 87.0 ps), so
the registers moved off tree nets took away run 035's clock slew miss. The
layout check read 54.4% utilization, 145,278 cells, SLVT 2.6% and grid
shares of 26.3% on M6 and 26.6% on M7. The GDS layer check passed
(1,755,762 shapes, none above M7), as did the scan shift simulation of all
16 chains and the four-state check.

Cause of the setup misses
-------------------------

Every setup miss at SS starts at bank 7's tag array (``rdata_out[41]``) and
runs through the T1 compare into the member queues' ``almost_full`` and
``stage_valid[1]`` registers (eight endpoints, -47.6 to -120.8 ps). Two
parts of the path are wire: the tag array sits at the die's south edge
(y = 25.7 um) and its output reaches the compare at y = 232 um over one net
of 63.5 fF (172 ps), and the AO21 ``_185113_`` stands at y = 102.9 um while
its critical input comes from y = 208.7 um and its one load sits at y =
210.6 um. Its two other inputs, from cells beside it, have 392 and 498 ps
of slack. That detour costs about 125 ps of wire and cell delay (the
AO21's output drives 26.2 fF, with 117.6 ps of slew at the load).

Sign-off
--------

Run 037's sign-off run had passed lock, size, structure, bench (16 of 16),
design, coverage, equiv, gatesim, mutants (survivors 8 and 29, listed in the
README), grid, lvs, placement and drc when it was stopped. Crossings
failed: the waiver of the commit decoder crossing named
``tracker.way_bits[*]_reg`` and ``tracker.targets[*]_reg``, which load the
same next value as ``core_ctrl.decoder`` and which synthesis merged into its
registers, so they matched no crossing. Commit 29a74a3 takes them out of the
waiver.

Run 038's sign-off run took 3 h 31 min (the exceptions check alone 3 h
21 min of it, one thread an audit). Verdict: SIGNOFF FAIL, 25 checks
passed, slack and clocks failed, goals open. Crossings passed with the
mended waiver.

.. code-block:: text

   FAIL  slack        36 of 47 items passed, 4462 s
           fail setup/func/SS: -0.1208 ns, tracker.bank_slice[7].tracker_bank.tag_array.sram/rdata_out[41]
                to tracker.member_queue[0].queue.almost_full_reg/D; 9 of 47623 endpoints miss, by 0.6982 ns in all
           fail hold/func/SS: -8.4e-05 ns, scan_in[12] to mem3_req_data[244]_reg/SI; 1 of 47621 endpoints
           fail recovery/shift/SS: -4.5085 ns, core_rst_n to core_reset_fabric_sync.stages[1]_reg/RESETN; 2 of 6 endpoints
           fail setup/shift/SS: -4.8701 ns, core_rst_n to regs.credit_shadow[16]_reg/D; 52 of 47621 endpoints
           fail hold/shift/SS: the same as hold/func/SS
           (recovery and setup in the shift mode fail the same way at TT and FF)
           fail pending/hold/func/FF, pending/hold/shift/FF: nothing fails under the pending row
   FAIL  clocks       16 of 17 items passed, 12042 s
           fail pending/slew/*: nothing fails under the pending row
   OPEN  goals        3 of 4 items passed
           fail bench_read_lines_per_kcycle: 735 (at least 998) [open]
   SIGNOFF FAIL foggia_brg (not signed off): 25 passed; failed: slack, clocks; open: goals

Setup at SS missed on the member queue paths read above; it was met at TT
(+69.9 ps) and FF. Hold was met at FF (+2.1 ps) and TT and missed at SS by
0.084 ps on one scan input port path. The shift mode's misses are a
constraint fault: the mends made core_rst_n reach fabric_clk registers
(``core_reset_fabric_sync`` and, through its test-mode bypass, the credit
shadows), and the shift SDC, which times core_rst_n like data against
core_clk with half the shift period outside the block, then put those paths
under the 1,111 ps crossing bound with the 5 ns budget inside it. Main
holds core_rst_n high in the shift mode (commit 2c85972). The pending rows
for hold at FF and for clock slew failed because nothing failed under them:
the worst register clock slew is 32.1 ps at TT, and the port registers stand
within 38.4 ps of the mean clock arrival at SS (limit 55.6 ps). Slew and
capacitance were met (291.1 ps at SS, 17.3 fF). Power is 196.7 mW at TT,
the static drop 1.77% on VDD (12.4 mV) and 1.81% on VSS (12.7 mV). Removal
in the shift mode was met by 53.5 ps at FF at core_reset_sync. The hand-off
views passed every check (Liberty within +1.8 ps setup and -1.6 ps hold of
the flat block). The make target failed on the tree stage's clock check
and the sign-off run.
``runs/signoff.csv`` was recorded from run 038, and again from run 039.
