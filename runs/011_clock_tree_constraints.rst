Clock tree with the constraints corrected
=========================================

Run: ``flow/cts.tcl`` at 8 threads on run 010's scan-chain database (RTL of
commit c2dfb10, flow of commit 03adf2f), run by hand with the settings of
``make backend-cts``. The stage finished in 1,256 s and wrote its database.

Reading run 010 again showed that its figures were not what they seemed. The
functional SDC gives the macro clock pins an ideal latency of -60 ps for the
planned early branch. OpenSTA keeps a pin's ideal latency even when the clock
is propagated, so after the tree every macro was still timed at -60 ps. Hold
repair then saw macro-to-register paths about 300 ps short and put delay
cells on them, some on setup-critical logic. One tracker path carried seven
HB4 cells (about 600 ps at SS)::

   _156426_/Y (AOI221x1_ASAP7_75t_L)     1092.2
   hold19559/Y (HB4xp67_ASAP7_75t_L)     1224.0
   ...
   hold19565/Y (HB4xp67_ASAP7_75t_L)     1949.7
   tracker.member_queue[1].queue.almost_full_reg/D   2133.7   slack -576.4

The -4.5 ns reset figure of runs 006 and 010 was an artefact of the same
session. The shift SDC's 5 ns input delay on ``core_rst_n`` stayed in place
when the functional SDC was read again, because the functional SDC sets none.
In a fresh session the path has 1,012 ps of slack.

Fixes: the SDC sets the planned macro latency only while
``::clock_tree_built`` is unset, and the stage removes it and reads the SDC
again right after the tree is built. The functional reports are written before
the shift SDC is read. The macro and register pins are kept by name, which
also ends the script error of run 010.

Results of this run, with those fixes and the same tree settings:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - Setup WNS at SS before repair (ps)
     - -576 (with the ideal macro clock)
     - -173
   * - Setup WNS at SS after repair (ps)
     - \-
     - -76 (three endpoints)
   * - Hold cells inserted
     - about 12,600 (run 006)
     - 7,701
   * - core_clk register arrival at SS (ps)
     - 450 to 625
     - 450 to 625
   * - Macro offset at FF (ps)
     - 27 to 102
     - 27 to 102

A fresh timing session on the database then showed 204 failing endpoints.
The worst are the member ready paths::

   mem0_req_ready -> member0.out_gate.icg/ENA           -221.7
   mem0_req_ready -> member0.skid_count[0]_reg/D        -110.7
   mem0_rsp_data[177] -> member0 response registers      -71.8

Three causes were read from the paths. The output register's single clock
gate is clocked 228 ps ahead of the mean register arrival at SS, because the
gate sits above a subtree of its own that the builder balances, so the ready
pin had 86 ps for the gate's enable. Hold repair put two HB4 cells (208 ps) on
the ready input ahead of its fanout. And the registers at the member and CXL
pins are up to 100 ps away from the mean arrival that the port budgets count
from, which costs setup on one side and hold cells on the other. The macro
branches of two clusters still ended outside the window, each with six delay
cells, because the tap search had stopped at the first radius with any early
tap and offered no tree net in between.

Next (run 012): the member output register is split over sixteen clock gates,
each clocking its slice directly; the stage moves the clock drivers of the
port registers to tree nets that bring them near the mean; the tap search
widens until a tree net within 25 ps of the goal is found; and the scan ports
of the fabric_clk chain are constrained on fabric_clk.
