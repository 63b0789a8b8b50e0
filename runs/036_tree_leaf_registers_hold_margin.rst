Registers off tree nets and a 10 ps hold margin (trial)
======================================================

Run: ``make backend FLOW_THREADS=14 BACKEND_THREADS=14`` at commit decc06a
in a clone of its own, whose build folder held copies of run 035's
platform, front-end stages and scan-chain database (same input hashes, so
make began with the tree stage). It ran beside run 035's sign-off run, at a
lower priority. The sign-off command was not run on it, so it is a trial,
not a closure run; its figures come from the stages' own reports on their
extractions.

What changed
------------

Both changes answer causes read from run 035's final layout:

- The tree stage moves a register that the tree builder hung on a net of
  clock buffers to the net of the nearest buffer below it that clocks
  registers. The global router gives the clock layers only to clock nets
  that clock no register, so such a trunk net was laid in the signal
  layers: in run 035 its register read 87.0 ps of clock slew at TT and its
  14 leaf buffers' inputs 20 to 86 ps.
- The ECO repairs hold with a 10 ps margin instead of 5 ps, and its HB1
  step takes every endpoint left under that margin. Run 035's second route
  moved ten scan paths from 6.3 to 8.1 ps of hold to -3.4 to -0.2 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Run 035
     - This run
   * - clock tree
     - 572
     - -104.7 ps after the hold repair
     - -79.2 ps after the hold repair; 3 registers moved off tree nets
   * - global route
     - 2,146
     - -78.3 ps, TNS -4.97 ns, hold -12.0 ps
     - -76.1 ps, TNS -3.43 ns, hold -9.8 ps
   * - detailed route
     - 1,771
     - -99.2 ps, TNS -3.66 ns, hold -21.8 ps
     - -63.0 ps, TNS -4.83 ns, hold -25.2 ps
   * - ECO round 1, estimates
     - 636
     - -2.9 ps, TNS -34 ps
     - +0.9 ps, TNS 0
   * - ECO round 1, routed
     - 2,162 route, 166 fill
     - -34.9 ps, TNS -3.43 ns, hold -18.9 ps
     - -28.8 ps, TNS -0.36 ns, hold -6.2 ps
   * - ECO round 2, estimates
     - 457
     - +8.1 ps, TNS 0
     - +0.1 ps, TNS 0
   * - ECO round 2, routed
     - 2,090 route
     - -14.3 ps, TNS -19.0 ps, hold -3.4 ps (10 endpoints)
     - -19.7 ps, TNS -0.27 ns, hold -6.3 ps (1 endpoint)
   * - swap stage, then finish
     - 158, 59
     - +1.4 ps, hold -3.4 ps
     - -0.9 ps on 2 endpoints, hold -7.2 ps on 1 endpoint

The swap stage put 22 cells on 36 setup endpoints in SLVT and read +0.2 ps
in its own session; the finish stage, a fresh session on the written
database, read -0.9 ps on two endpoints (``member2.response_data[406]``
and ``[150]``, both from the member 2 response port). No register clock net
was over 55 ps at SS, so no clock driver was swapped.

Results
-------

Clock slew. The tree stage moved three registers off tree nets. On the
final layout the own clock tree check read the worst register clock pin at
37.3 ps at TT (44.3 ps at SS, 34.2 ps at FF), where run 035 read 87.0 ps at
TT; macro clock pins read at most 73.1 ps at TT. The macros stood 36.1 to
54.7 ps ahead of their earliest feeding registers at FF (80.7 to 119.7 ps
at SS). The check passed.

Hold. One endpoint is left at -7.2 ps at FF, the scan input of
``member3.response_data[440]_reg``; the next is +1.5 ps. Run 035 left ten
at up to -3.4 ps. Round 1 ended its route at -6.2 ps against run 035's
-18.9 ps. The path is the start of chain 14, from the port ``scan_in[14]``
through an HB4 and a BUFx2 that the repairs added. Its capture clock
arrives at 373 ps at FF, 80 ps after the mean register arrival from which
the port's budget counts, because ``clkbuf_leaf_43_core_clk`` takes
92.8 ps to drive 12.2 fF: a long net to member 3's response skid clock
gate. Why the rounds' margin did not hold this endpoint was not traced.

Setup. Round 2 lost 19.8 ps between its estimates and the route, where run
035's round 2 lost 22.4 ps. The two endpoints left after the swaps are
port inputs from member 2's response port.

The clock tree check after the tree and on the final layout, the GDS layer
check (1,724,256 shapes, none above M7) and the layout check (53.9%
utilization, 143,201 cells, SLVT 2.2%, grid shares 26.3% of M6 and 26.6%
of M7 tracks) passed. Not run: the scan shift, four-state and view checks,
the sign-off command, and anything from an empty build folder. The stages from the tree
on use main's flow at decc06a, which the next run from an empty build
folder takes as it is.
