Relocation of detour cells on the mended RTL's layout (run 039)
===============================================================

Run: ``make signoff FLOW_THREADS=8 BACKEND_THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` at commit 552937f, in a fresh clone whose build
folder held copies of run 037's stages from synthesis through the swap
stage (its final files and checks left out). Every copied stage kept its
result by its input hashes, so the run made the relocation stage, its
route, fill and swap stages (build/backend/eco3) at eight threads, the
finish stage, the own checks, the hand-off views and the whole sign-off run.
The shift SDC of this commit still times core_rst_n like data against
core_clk (see below).

Relocation
----------

On the swapped database of run 037 the stage timed every net on placement
estimates: setup -165.0 ps at SS (TNS -2.79 ns), where the extraction read
-120.8 ps. Its first pass moved bank 7's AO21 ``_185113_`` 212.4 um of
detour back beside its critical driver and its load (y = 102.9 to 209.8
um); its other inputs, with 381.0 ps of slack, were fed through
``relocate_buffer_0`` and ``_1`` (BUFx4f) left at its old place. The
estimate then read -137.1 ps on bank 6's AO21 ``_185130_`` (229.0 um of
detour), which the second pass moved in the same way; the third found no
cell to move on the paths under -25 ps, and the estimate read -66.0 ps on
member 3's response registers, paths that the extraction had met. A trial
of the stage without the buffers had stretched ``_106984_``, an INVx1 with
four loads, by 105 um, and setup at bank 6's tag array write data read
-111 ps on estimates (TNS -30 ns). The stage took 250 s; the incremental
global route relaid 14 nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - relocation
     - 250
     - 2 cells moved, 4 buffers added; -66.0 ps on estimates
   * - route, fill
     - 3,815, 180
     - no violation; extracted -8.2 ps, TNS -18.2 ps, hold +0.2 ps at FF
   * - threshold swaps
     - 194
     - 8 cells to SLVT on 9 setup endpoints, no hold endpoint
   * - finish (layout, SPEF at SS and FF)
     - 63, 206, 235
     - -8.2 ps setup at SS on one endpoint, +3.2 ps hold at FF

The member queue paths that missed by up to 120.8 ps in run 037 are gone
from the worst list. The one endpoint left is
``read_buffer0.beat0_ram.ram/wd_in[201]``: member 0's response read
pointer selects the write data through a mux whose AO21 drives 21.8 fF
(99 ps of slew, 60 ps of wire to the next cell), then an AOI22 that the
stage left in place because its other inputs had only 58 ps, and seven
wire repeaters to the macro, whose branch stands ahead of its registers as
the plan asks.

Own checks
----------

The clock tree check on the final layout passed: macros 36.5 to 49.8 ps
ahead at FF (83.8 to 123.2 ps at SS), worst register clock slew 36.4 ps at
TT. The tree stage's check, on the same clock tree database as run 037,
failed again on bank 5's arrays (31.4 and 34.0 ps at FF).
The layout check read 54.4% utilization, 145,282 cells, SLVT 2.6% and grid
shares of 26.3% on M6 and 26.6% on M7; the GDS layer check passed
(1,755,759 shapes, none above M7), as did the scan shift simulation of all
16 chains, the four-state check and every hand-off view check (Liberty
within +1.7 ps setup and -1.5 ps hold of the flat block at SS, +1.6 and
-1.6 ps at FF).

Sign-off
--------

The sign-off run started at 18:40. It
passed lock, size, structure, bench, design, coverage, placement, equiv,
gatesim (24 of 24), mutants (survivors 8 and 29), grid, drc, rtl, lvs,
crossings, power, parasitics, electrical and corners, and failed slack:

.. code-block:: text

   FAIL  slack        38 of 47 items passed, 3415 s
           fail setup/func/SS: -0.008197 ns (at least 0), member0.response_read_pointer_reg/QN to
                read_buffer0.beat0_ram.ram/wd_in[201]; 1 of 47623 endpoints miss, by 0.008197 ns in all
           fail recovery/shift/SS: -4.5098 ns, core_rst_n to core_reset_fabric_sync.stages[1]_reg/RESETN
           fail setup/shift/SS: -4.8732 ns, core_rst_n to regs.credit_shadow[16]_reg/D; 52 of 47621 endpoints
           (recovery and setup in the shift mode fail the same way at TT and FF)
           fail pending/hold/func/FF, pending/hold/shift/FF: nothing fails under the pending row

Hold is met in every corner and mode: +1.5 ps at SS, +2.2 ps at TT and
+2.7 ps at FF in the functional mode, worst ``scan_in[12]`` to
``mem3_req_data[244]_reg/SI``, which run 038 missed by 0.084 ps at SS.
Removal in the shift mode is met by 54.4 ps at FF (core_rst_n at
``core_reset_sync``). Slew is at most 281.2 ps at SS against 320 ps and
capacitance 17.3 fF against 23.0 fF. The shift mode's misses are the
constraint fault read in run 038; main's shift SDC holds core_rst_n high
(2c85972), and the clock tree stage reads that SDC, so no layout has been
built with it.

The sign-off run ended at 21:48 after 3 h 7 min (exceptions alone 2 h
58 min). Verdict: SIGNOFF FAIL foggia_brg (not signed off): 25 passed;
failed: slack, clocks; open: goals. Clocks failed only on the clock slew
pending row, under which nothing failed: the worst register clock slew is
36.4 ps at TT, and the port registers stand within 40.2 ps of the mean
clock arrival at SS (536.5 ps; limit 55.6 ps). Macros, exceptions,
constrained, sdc, ir and routing passed: power 196.7 mW at TT, static drop
1.77% on VDD (12.4 mV) and 1.81% on VSS (12.7 mV). Goals stayed open on the
read-return figure (735 against 998). The make target failed on the tree
stage's clock check and the sign-off run. ``runs/signoff.csv`` was recorded
from this run.
