Second ECO round
================

Run: ``make backend-finish BACKEND_THREADS=12`` at commit 4845c20, in the
clone and build folder of run 022. The commit's change to ``flow/eco.tcl``
only skips the reset delay cells when they exist and numbers hold delay
cells past those in place, which leaves the first round as it was, so the
first round's stage hash was renewed by hand and make built the second
round and the views. Then the project's own layout checks,
``make scan-sim`` and ``signoff run --only ... --record`` with the checks
named below. Routing, IR and macros were run again in a second
``--only`` run beside the first, whose clock check held the queue. The
first had not finished when this record was written, so
``runs/signoff.csv`` still holds the figures of run 021.

The second round runs the three ECO scripts again on the routed and filled
database of the first, in ``build/backend/eco2``, so its repairs start from
that database's extracted wires instead of run 019's.

ECO
---

From the extracted wires of run 022 (setup -66.4 ps, TNS -0.35 ns, hold
-8.4 ps), repair_design buffered the 31 nets still over their slew limit
with 58 buffers, setup repair resized 46 cells and added 4 buffers and
reached +5.0 ps on estimated wires, hold repair added 97 buffers and
stopped at -8.4 ps, and 17 HB1 cells went ahead of the 16 endpoints left.
The ECO route took 35 minutes and ended with no violation and 1.94 m of
wire. The fill stage then measured::

   worst slack max -81.9
   worst slack min 0.6
   tns max -168.5

   tracker.bank_slice[1].tracker_bank.payload_array.sram/ce_in (fakeram7_128x64) 1373.1 1455.1  -81.9 (VIOLATED)
   read_buffer0.beat0_ram.ram/wd_in[240] (fakeram7_64x256) 1357.2 1371.0  -13.8 (VIOLATED)

Hold is met and TNS halved, but bank 1's payload enable got worse again.
Its path from bank 4's completion counter ends in three nets of 20 to
26 fF driven by INVx2 and AND2x2 cells, at slews of 131 to 151 ps, and in
an OR3x4 with 133 ps of delay. The repair resized cells on this path, and
a resized driver's net is estimated again from the global route, which
puts far less wire on these nets than the detailed route does. Both rounds
met the path on estimated wires and missed it on extracted ones.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 022
     - Run 023
   * - setup, func, SS
     - -66.4 ps, 33 endpoints, TNS -0.35 ns
     - -81.9 ps, 18 endpoints, TNS -0.17 ns
   * - hold, all corners and modes
     - -7.9 ps at FF (21 endpoints)
     - met at SS, TT and FF in both modes
   * - slew at SS
     - 29 pins (worst 357 ps)
     - 13 pins (worst 333 ps at _134908_/B), none at TT and FF
   * - clock slew (clocks check)
     - not run (run 021: 60.124 ps at TT, one pin)
     - not finished when this record was written
   * - DRC, LVS, routing
     - pass
     - pass
   * - static IR drop, VDD and VSS
     - 2.3% and 1.8%
     - 2.3% and 1.8%
   * - power
     - 195.8 mW
     - 196 mW
   * - gatesim, placement, grid, macros, parasitics, corners
     - pass
     - pass
   * - macro clock ahead at FF (own check)
     - 38.0 to 51.2 ps
     - 38.2 to 51.8 ps
   * - GDS layers, layout, scan shift (own checks)
     - pass
     - pass (1,690,492 shapes, utilization 48.7%, SLVT 2.5% of 135,618
       cells)

Not run on this database: the function checks other than gatesim, and
the exceptions, constrained and sdc checks, which all passed in run 021 on
run 019's database and the same constraints.
