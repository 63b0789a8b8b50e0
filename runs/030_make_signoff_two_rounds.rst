``make signoff`` through both ECO rounds
========================================

Run: ``make signoff FLOW_THREADS=14 BACKEND_THREADS=14 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` in a clean clone of commit 59c4adb with an empty
build folder, started once and not stopped. The flow scripts are those of
d0daeec, where run 029 ended. The back end took 3 hours 40 minutes, from
synthesis to the GDS.

Every stage through the first ECO round gave exactly the figures of run 029
(same cell counts, same worst slack and TNS at every stage), although run
029's detailed route ran at 8 threads and this one at 14. The flow is
deterministic at a fixed thread count, and here the detailed route gave
the same result at both.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS (WNS, TNS)
     - Hold at FF
     - Notes
   * - Synthesis
     - 145 s
     - \-
     - \-
     - 14,191 um2 of cells
   * - Placement
     - 481 s
     - +2.4 ps, 0
     - \-
     - 121,452 cells, 50% utilization, ideal clocks
   * - Clock tree
     - 708 s
     - -104.7 ps, -7.21 ns
     - +2.0 ps
     - macros 42.2 to 55.8 ps ahead at FF on estimated wires
   * - Global route
     - 2,019 s
     - -78.4 ps, -1.96 ns
     - -6.9 ps
     - 0 overflow
   * - Detailed route
     - 2,085 s
     - -80.2 ps, -13.6 ns (extracted)
     - -47.5 ps (extracted)
     - 0 violations
   * - ECO round 1
     - 583 s, 2,443 s route, 173 s fill
     - -96.0 ps, -3.64 ns (extracted)
     - -14.1 ps (extracted)
     - 0 overflow, 0 violations after 13 iterations
   * - ECO round 2
     - 646 s, 2,841 s route, 172 s fill
     - -45.8 ps, -2.70 ns (extracted)
     - -19.2 ps (extracted)
     - 0 overflow, 0 violations after 9 iterations

The figures after the detailed route and the ECO rounds come from the
flow's own reports on extracted parasitics, not from the sign-off command.

Second ECO round
----------------

The round found 50 slew misses (69 buffers), 188 setup endpoints (117
cells resized, 104 of them to SLVT) and 361 hold endpoints (343 hold
buffers, then HB1 cells at 10 endpoints). No load was moved ahead of a
surplus hold cell. On its estimates the round ended at +5.1 ps setup and
-16.4 ps hold, but after the full reroute and extraction setup read -45.8
ps with TNS -2.70 ns. The gap of about 50 ps is of the same size as in
every earlier round: each round's full global route gives every net new
guides, so the nets that the round did not touch change as much as those
it did.

The worst path runs from member 0's response read pointer to read_buffer0's
beat-0 write data, across the block from the east edge to the west column,
through seven wire repeaters (270 ps at SS)::

   528.9   member0.response_read_pointer_reg/CLK (SDFHx4_ASAP7_75t_SL)
   ...
  1410.5   read_buffer0.beat0_ram.ram/wd_in[208] (fakeram7_64x256)
   333.5   clock network delay at the macro (capture)
   -45.8   slack (VIOLATED)

At SS the macro's clock arrives 195 ps before the launching register's,
which is itself 40 ps after the mean.

Macro clocks on the final layout
--------------------------------

``scripts/check_clock_tree.tcl`` on the final database with its extracted
SPEF passes. Every macro is at least 35 ps ahead of its registers at FF:

.. list-table::
   :header-rows: 1

   * - Macro clock ahead of its registers
     - At FF
     - At SS
   * - Least (bank 1's tag array)
     - 37.7 ps
     - 97.2 ps
   * - Most (write_buffer1's beat-1 array)
     - 65.8 ps
     - 147.5 ps
   * - read_buffer0's beat-0 array
     - 48.8 ps
     - 123.4 ps

The lead grows 2.2 to 2.6 times from FF to SS, where DR12 planned about
1.8 times (35 ps at FF, 60 to 65 ps at SS). The register tree's insertion
grows 1.82 times (272.7 to 496.9 ps), while a macro branch, whose delay is
mostly in BUFx12 repeaters on long wires, grows only 1.6 to 1.7 times. A
branch tuned to 38 to 45 ps at FF is therefore 80 to 120 ps ahead at SS,
and the setup paths into the macros pay for all of it. This is now the
largest single cost on the worst paths.

Clock slew read by the same check on the final layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register clock pins
     - Macro clock pins
   * - SS
     - 46.0 ps
     - 93.0 ps (bank 2's payload array)
   * - TT
     - 37.2 ps
     - 74.0 ps
   * - FF
     - 33.9 ps
     - 65.0 ps

The SDC sets no clock-path slew limit, so the check reports these figures
and does not judge them.

Own checks and views
--------------------

Every own check of ``make signoff`` passed: the clock tree check after the
tree and on the final layout, the GDS layer check (1,688,434 shapes, none
above M7), the layout check (grid share M6 26.3% and M7 26.6%, 21,469 scan
flops), the scan shift simulation (16 chains over 1,671 cycles), the
four-state check, and ``make views``:

.. code-block:: text

   check_views_lef: PASS, foggia_brg 227.12 um by 316.24 um, 3905 ports matched to the DEF, layers M1 M2 M3 M4 M5 M6 M7
   check_views_netlist: PASS, 137042 instances of 134 cells linked, each with a Liberty view, no fill or tap cell
   check_views_liberty: PASS, 3859 ports at slow, model minus block at most +1.5 ps setup and -1.3 ps hold, tolerance 5 ps

Sign-off
--------

The sign-off run started beside the own checks once the GDS was written.
These checks had finished when this record was written:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      5 of 5 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  electrical   5 of 14 items passed
   OPEN  slack        37 of 45 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed

Lock, size, structure, design, equivalence, grid, placement, crossings and
rtl passed as well. The sign-off slack equals the flow's own extracted
report: setup -45.8 ps at SS on 208 endpoints (TNS -2.70 ns), hold -19.2 ps
at FF on 273 endpoints. Electrical failed on three items outside the
pending list, all fixed in ``signoff/pending`` afterwards: one pin over its
capacitance limit at FF (_185735_/Y, 23.13 fF against 23.04 fF) in each
mode, and the row for the scan input buffer, under which nothing fails any
more. Slew is over at 59 pins at SS, worst 594 ps at ``_155596_/B1`` on a
NAND2x1 that drives nine loads spread over about 80 by 100 um. Removal in
shift mode misses by 4.9 ps at SS into the fabric reset synchronizer.

Later, after the timing audits of both modes (about 55 minutes each, one
thread), these finished:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       16 of 17 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed

The clocks check failed only on the pending row for clock slew, under which
nothing fails any more, and the row was removed. The static drop is 1.77%
on VDD (12.4 mV) and 1.81% on VSS (12.7 mV). The routing check passed
(7 of 7 items), antennas had nothing to judge, and the goals stayed open on
the read-return figure alone (735 lines per 1,000 cycles). The block draws
195.6 mW at TT on the bench's workload. The whole run took 3 hours 10
minutes and wrote ``runs/signoff.csv``::

   SIGNOFF FAIL foggia_brg (not signed off): 24 passed; failed: clocks, electrical;
   open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: failed: signoff

Both failures were pending rows out of step with the layout: clocks and
electrical failed on rows under which nothing fails any more (clock slew,
scan input buffer) and electrical on the new capacitance miss. The pending
list has been brought in line with the run, which was not repeated.

What the misses show
--------------------

Three causes stand behind the remaining timing and electrical misses.

1. Each ECO round repairs on the extracted wires of the routed database,
   then removes every wire and routes every net globally and in detail
   again. The new guides change the nets that the round did not touch as
   much as those it did, so each round loses about 50 ps of setup against
   its own estimate, and slew and capacitance misses reappear on nets that
   were clean before. The incremental route tried in run 027 had failed on
   router access points.
2. The macro clock lead grows 2.2 to 2.6 times from FF to SS (see above),
   so the register-to-macro paths pay 80 to 150 ps at SS for a hold margin
   of 35 to 45 ps at FF.
3. The worst hold path ends at ``member3.error_write_reg``, whose clock
   comes from ``clkbuf_6_28_0_core_clk_regs``. That level-6 buffer of the
   register tree is driven from ``delaybuf_17_core_clk``, a net of the
   tree above it, where the tree stage's port register step moved it to
   balance the member port registers below it. The registers under it that
   are not port registers went late with them: 91 ps after the launching
   register at FF. The step judged 193 port nets at SS (worst 24.1 ps from
   the mean) and none of the other registers.
