Macro stacks one halo apart
===========================

Run: ``make flow-place`` and ``make backend-global-route`` with 4 threads at
commit 7d95b2b, the floorplan of run 024 with stacked macros one 2 um halo
apart instead of two. Run 024's global route had overflowed on M4 where
the west-east buses enter the corridor between the tracker stacks, over the
top of the south tag arrays, and the stacks were the tallest part of every
column. One halo between stacked macros widens that corridor from 82 um to
97 um. The run stopped at global route, to judge the floorplan there.

Before the full run, each floorplan was placed globally and routed with two
overflow iterations and the platform's 25% layer adjustment, without repair
buffers or clock tree::

   two halos (run 024's floorplan)   220 overflows, 107 of them at x 80-100 um, y 100-120 um
   one halo                          109 overflows

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 024 (two halos)
     - Run 026 (one halo)
   * - Placement: WNS at SS, stage time
     - -9.5 ps, 2,290 s
     - +2.4 ps, 543 s
   * - Utilization at placement
     - 49.8%
     - 49.8%
   * - After the clock tree: WNS at SS
     - -44.5 ps
     - -108.0 ps (write_buffer0's beat-0 chip enable and address)
   * - Global route: overflow iterations to 0 (10% on M4 to M7)
     - 6
     - 6
   * - Global route after repair: WNS, TNS at SS, hold at FF
     - -68.2 ps, -0.51 ns, -0.9 ps
     - -70.6 ps, -1.03 ns, -6.4 ps

Both global routes end with no overflow. The worst paths at global route in
both runs are member response inputs, which carry two or three HB4 hold
cells, so they are a property of the hold repair, not of the floorplan (see
run 024). The one-halo floorplan placed four times faster and with positive
slack, but its worse clock-tree figure and TNS at global route leave the
choice open. It stands on main, so the next whole run uses it. Not run:
detailed routing and everything after it.
