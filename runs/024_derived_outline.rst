Derived outline through detailed route
======================================

Run: ``make flow-place`` and ``make backend-route`` with 12 and 10 threads,
commits 89da15d to 658f9cc in one clone (each stage's commit is the one its
hash names), from an empty build folder. Then, by hand, the finish stage on
the routed and filled database (``route.odb``) without the timing ECO, the
project's own layout checks, and ``signoff run --only`` in three groups
(layout, timing, power and IR). The ECO was started afterwards and is
reported at the end.

What changed against run 023:

- The core is the derived 222.8 by 311.9 um (die 227.1 by 316.2 um,
  71,824 um2), in place of 232 by 324.8 um.
- The tracker bank reads its completion head's payload whenever its port
  is free, so the payload array's enable no longer waits on the completion
  grant (run 023's worst path, -81.9 ps at SS).
- Clock trunks and macro branch wires are routed on M4 and M5, where every
  stage estimates clock wires.
- The clock tree stage buffers register clock pins over 50 ps at SS.
- The global route stage repairs slew and capacitance with a 20% margin.

Placement and clock tree
------------------------

Placement reached 49.8% utilization (121,521 cells) and -9.5 ps at SS on
ideal clocks. Its setup repair took 2,290 s, against 513 s in run 023, in a
second phase on 72 endpoints.

After the tree, setup read -44.5 ps at SS and hold +1.1 ps at FF. The tree
stage buffered three register clock pins over 50 ps at SS, among them the
fabric_clk register that failed sign-off's clock slew in run 021. The
project's clock tree check on estimated wires passed: every macro 35.5 to
69.6 ps ahead of its registers at FF, worst register clock slew 48.7 ps at
SS, 40.3 ps at TT and 37.2 ps at FF.

Global route
------------

With the platform's layer adjustment of 25%, global routing had not
cleared its overflow after 26 extra iterations and 30 minutes, and was
stopped. Two overflow iterations on the tree database gave::

   adjustment 25% on M2-M7                  1,984 overflows (M4 1,175)
   10% on M6-M7                             1,054
   15% on M2-M7                               802
   10% on M4-M7                               791 (M4 667)

The overflow sat on M4 where the west-east buses (``cxl1_m2s_rwd_data``,
``read_buffer1.beat0_ram.write_data``) enter the corridor between the
tracker stacks, over the top of the south tag arrays. With 10% on M4 to M7
the stage reached no overflow after six extra iterations. Repair then added
1,426 buffers for 840 slew misses (with the 20% margin) and reached +0.1 ps
on estimates before hold repair. The stage ended at -68.2 ps at SS, TNS
-0.51 ns, hold -0.9 ps, in 2,733 s. Read again on the routed estimates,
the SDC moved the port budgets' reference 16 ps and gave -51.7 ps and
-7.2 ps. The worst paths are member response inputs carrying three HB4
hold cells from the tree and global route stages. At FF such a path keeps
71.3 ps of hold slack, so the cells are more than it needs.

Detailed route
--------------

0 violations after eight iterations (68,364, 17,579, 16,583, 1,297, then
11, 11, 0) in 3,596 s, peak memory 22 GB.

Checks on the routed layout, without the ECO
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, func, SS (sign-off)
     - -85.5 ps, 568 of 46,700 endpoints, TNS -17.6 ns, worst into
       read_buffer0's beat-0 write data
   * - hold, func, FF (sign-off)
     - -26.3 ps, 596 endpoints, member 3's response inputs
   * - removal, shift (sign-off)
     - -34.1 ps at SS into the core reset synchronizer
   * - slew (sign-off)
     - 169 pins at SS, worst 9.6 ns on buffered tie nets
   * - port buffers (sign-off)
     - ``scan_in[0]`` meets logic without a buffer
   * - drc, lvs, routing, placement, grid, macros, parasitics, corners,
       power (sign-off)
     - pass, power 195.4 mW
   * - ir (sign-off)
     - first an error, since a VSS feed point of run 023's outline lies on
       no strap; with the feed points made again for the derived outline
       (commit d0ebd51): VDD 1.75% (12.3 mV), VSS 1.73%, pass
   * - GDS layers (own)
     - pass, 1,685,158 shapes, none above M7
   * - layout (own)
     - pass, 52.7% with 135,504 cells, SLVT 1.7%, grid M6 26.3%, M7 26.6%
   * - clock tree on the extracted layout (own)
     - fail: macros 21.1 to 88.4 ps ahead at FF, nine under 35 ps; worst
       register clock slew 49.2 ps at SS, 41.5 ps at TT, 39.0 ps at FF

The tie nets, the scan input buffer, the reset delay cells and the hold
cells left at the inputs are the ECO's work, which this check came before.
The macro offsets are a new finding. The branch wires now run on M4 and
M5, but the cluster nets from each branch buffer to its two macros count
as leaf nets for the global router, which keeps them in the signal range,
and they ran 30 to 50 um on M3. Bank 2's arrays came out 21 ps ahead, and
read_buffer0's 88 ps, which is what costs read_buffer0's write data 85 ps
of setup at SS. The estimate and the route will only agree once the
cluster nets are non-leaf too, for example with a buffer beside each
macro's clock pin.

ECO
---

The ECO (``make build/backend/eco.odb`` on ``route.odb``) stopped twice
in its first stage. After repair_design (52 slew misses, 79 buffers) the
incremental global route ended congested, and the next
``estimate_parasitics -global_routing`` found no routes (EST-0005). The
first attempt still took the platform's 25% adjustment, the second the
flow's 10% (commit 4be8dd3), so the adjustment is not the cause. Before
the congestion warning, the estimator missed the routes to scan-enable pins
of the tracker banks (EST-0026 on the buffered ``scan_en`` nets). The
routed database therefore has no ECO, and its checks above stand for the
state after detailed routing. Not run: the ECO, the second ECO round, the
views and the clocks check (its audit had not finished when this record
was written). The function checks that read the netlists passed on this
run's synthesis and routed netlist: equiv 6 of 6, rtl 6 of 6, structure 7
of 7, crossings 8 of 8, size, and gatesim 20 of 20. Bench, coverage and
mutants passed on the same RTL in CI (commit aec58fe).
