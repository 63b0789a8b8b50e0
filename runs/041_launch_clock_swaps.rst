Launch clock swaps on the last setup miss (run 041)
===================================================

Run: ``make signoff FLOW_THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` at commit 5f64b2e, in a fresh clone whose build
folder held copies of run 040's platform, flow and back-end stages. Every
copied stage kept its result by its input hashes, so the run made the new
launch clock swap stage (``flow/eco_skew.tcl``, in build/backend/eco3), the
finish stage, the own checks, the views and the whole sign-off run.

Cause and fix
-------------

Run 039's one setup miss, ``read_buffer0.beat0_ram.ram/wd_in[201]`` at
-8.2 ps at SS, had every data cell in SLVT after the swaps, and the
macro's branch could not move later, since read_buffer0.beat1 shares it
and stood 37.7 ps ahead at FF against the 35 ps that the plan asks. The
launching register, ``member0.response_read_pointer_reg``, hangs on a leaf
buffer with 16 other registers whose inputs had at least 273 ps of setup
slack. The stage takes the clock buffers above each launching register of a
miss to SLVT from the leaf up, at most three levels, and keeps a swap only
where the setup TNS improves, the hold WNS falls by no more than 0.05 ps
and every macro branch stays 36 ps ahead at FF or no less than before.
The cells keep their footprints, so no wire changes and the round's
extraction still holds.

.. code-block:: text

   eco_skew: 2 clock buffers to SLVT on 1 setup endpoints
   setup TNS -8.2 ps, hold WNS 0.21 ps
   read_buffer0.beat0_ram.ram/wd_in[201]: -8.2 ps, launched at member0.response_read_pointer_reg/CLK
     clkbuf_leaf_368_core_clk_regs to SLVT: -1.3 ps
     clkbuf_6_27_0_core_clk_regs to SLVT: 6.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040
     - Run 041
   * - setup WNS at SS (sign-off)
     - -8.2 ps, 1 endpoint
     - +1.9 ps, mem3_rsp_data[39] to member3.response_data[295]_reg
   * - hold WNS at SS, TT, FF (sign-off)
     - +1.5, +2.2, +2.7 ps
     - +1.1, +2.4, +3.0 ps, all scan_in[12] to mem3_req_data[244]_reg/SI
   * - port registers against the mean clock at SS
     - 40.2 ps
     - 40.3 ps
   * - clock slew at TT
     - 36.4 ps
     - 36.4 ps

The stage took 211 s, the finish stage 83 s and its SPEF runs 265 and
235 s.

Own checks
----------

The tree stage's clock check failed again on bank 5's arrays (31.4 and
34.0 ps ahead at FF against 35), since the tree stage is run 037's. The
check on the final layout passed with every macro 36.5 to 49.8 ps ahead at
FF. The GDS layer check, the layout check, the scan shift simulation of all
16 chains, the four-state check and every hand-off view check passed.

Sign-off
--------

The sign-off run took 3 h 25 min. Every check passed but goals, which
stays open on the read-return figure under its pending row:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3251 s
   PASS  clocks       16 of 16 items passed
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_read_lines_per_kcycle: 735 (at least 998) [open: ...]
   SIGNOFF OPEN foggia_brg (not signed off): 27 passed; open: goals

Slew is at most 281.2 ps at SS against 320 ps and capacitance 17.3 fF
against 23.0 fF; power 196.7 mW at TT; static drop 1.77% on VDD and 1.81%
on VSS. ``runs/signoff.csv`` was recorded from this run. The make target
failed only on the tree stage's clock check.
