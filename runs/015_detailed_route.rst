Detailed route, extracted timing and the first whole sign-off run
=================================================================

Run: ``make backend-route BACKEND_THREADS=14`` on the global-route database of
run 014 (flow of commit 1035f49), the hand-off views and GDS of that routed
database made with ``flow/finish.tcl`` and the GDS rule of ``flow/backend.mk``
in a folder of their own (no ECO), and ``signoff run`` on them with 6 cores.
The ECO stage then ran on the same routed database (``make backend-eco``, 8
threads). RTL as in run 012.

Gate-level simulation
---------------------

Before routing, ``signoff run --only logic,gatesim`` on the global-route
database failed gatesim on all ten tests of the final netlist (port 0 NDR
with a tag that is not in flight, cycle 106 of the latency test), while the
synthesized netlist passed and equiv and rtl proved the netlists equal. The
same runs on the stage databases failed from the scan stage on and passed on
the floorplan. The two flattened netlists differ only in the flops' next-state
expressions, so we dumped both runs from the all-ones start and compared them
by net name. The first difference is at 22,240 ps, a falling core_clk edge at
which the bench raises cxl1_s2m_drs_crd_rtn::

   floorplan  (22240, n_so24, 1) (22240, n_so101769, 1)
   scan       (22240, n_so24, 1) (22796, n_so101769, 1)    n_so101769 = n_so24 & ~n_so6717

The gate behind the port followed it only at the next rising edge. Writes made
inside the bench's class functions do not wake combinational logic in
Verilator, and the scan netlist's ordering exposed it (the bench already
copied the member ready pins for this reason). Every CXL and member response
input now has a pin copy written in the module's own process after the
drives. gatesim then passed 20 of 20 on the scan netlist and on the routed
netlist, and the RTL figures did not move (read lines 735, issue latency 6,
accepts 2,000).

Detailed route
--------------

The first detailed route (10 threads) ended with no violation after nine
iterations and 77 minutes, and then stopped in fill with ``[ERROR DPL-0050] No
fillers found for SLVTN``, so the routed database was lost. The route stage
now writes the routed database before fill and lists the SL fillers too. The
second route, at 14 threads, took 76 minutes (4,546 s for the stage)::

   iteration        0       1       2     3    4    5    6    7    8    9
   violations  53,703  13,336  11,865   576   41   15   10    7    7    0

   Total wire length = 1935730 um.
   Total number of vias = 1677913.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 1206000 filler instances.

Extracted timing
----------------

OpenRCX on the routed database, before any ECO (``flow/eco.tcl``, both
corners read from one SPEF)::

   worst slack max -61.8
   worst slack min -6.8
   tns max -5545.4

   read_buffer0.beat0_ram.ram/wd_in[130] (fakeram7_64x256)                       -61.8
   tracker.bank_slice[4].tracker_bank.tag_array.sram/raddr_in[5] (fakeregfile_64x64) -61.0

Setup is 15 ps worse than on global-route parasitics (-46.6 ps in run 014),
and 412 endpoints miss. The finish stage's per-corner report of the same
database gave -30.2 ps of hold at FF (member3.response_id[4]_reg/D), but that
session read the SDC again after the SPEF, which times loads wrongly, so
``flow/finish.tcl`` no longer does that.

Sign-off run
------------

``signoff run`` with every check on the routed database, its GDS and the
flow's synthesized netlist (6 cores; DRC on 159 of the die's 792 windows). Verdict SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, equiv, rtl,
       crossings, gatesim
     - pass
   * - placement, macros, grid, parasitics, corners, lvs, drc
     - pass (DRC: 114,310 markers in 13 rules that stock blocks break too, not
       judged; LVS traces metal to the cells' pins)
   * - slack
     - fail: setup -61.8 ps at SS (288 endpoints), hold -30.8 ps at SS and
       -27.6 ps at FF, removal -44.4 ps at the core reset synchronizer in the
       shift mode, -2.0 ps on the mem2_rsp_ready output
   * - electrical
     - fail: a TIELOx1 cell drives a constant bus (7.9 ns slew), one pin
       23.6 fF against 23.04 fF
   * - routing, power, ir, clocks, sdc, constrained, exceptions, goals,
       faults, record, levels
     - had not reported when this record was written (the run was still in
       its timing audits after 2 hours)

The project's own checks on the same layout: ``scripts/check_gds_layers.py``
passed (1,681,311 shapes, none above M7), and the scan shift simulation of
the routed netlist passed (``SCAN PASS: 16 chains shifted over 1671
cycles``). ``scripts/check_floorplan.tcl`` passed once two faults of its own
were mended. It had counted fill cells as utilization (94.4%; 48.5% without
them), and it gave up after 32 buffers when tracing scan enables, which now
pass through longer chains of repair buffers (6,039 false faults). The clock tree check on the extracted SPEF fails
(``make backend-final-clock-check`` would run it)::

   macro                         ff_macro  ff_regs ff_ahead  ss_macro  ss_regs ss_ahead
   write_buffer1.beat0_ram.ram      271.5    276.0      4.5     435.7    483.3     47.6
   write_buffer1.beat1_ram.ram      273.3    278.7      5.5     437.8    495.4     57.6
   ...
   read_buffer0.beat0_ram.ram       198.7    282.3     83.7     319.6    488.2    168.6
   tracker.bank_slice[4].tracker_bank.tag_array.sram  187.8  276.5  88.7  297.9  493.3  195.4

After the tree the same check, on estimated wires, gave 33.9 to 55.9 ps at FF
(run 014). On the routed wires the pairs spread from 4.5 to 88.7 ps, and the
two pairs furthest ahead are exactly the two endpoints of the worst setup
paths. The branch step must therefore be checked on routed parasitics (for
example after the global route stage, with a tap change as an ECO), and the
long branch wires need a fixed layer.

ECO stage
---------

``flow/eco.tcl`` on the routed database, first beside the sign-off run. Its
first two attempts stopped with ``[ERROR EST-0104] inconsistent parasitics
state``: the SLVT swap of a macro branch left its nets pending, and repair
refuses to start then. The swap now comes last. The third attempt repaired::

   final |  0 | 500 | 22 | 1 | 95 | +0.0% | -18.860 | ... | -54.7 | 18 | member0.read_ready_reg/D   (setup)
   final |  0 |  92 |  0 |    +0.1% |  -6.785 |  -7.582 | member3.response_id[4]_reg/D          (hold)
   eco: 1961 nets to route again, 134055 cells held

and was then killed by the kernel for memory (31 GB) in detailed routing,
beside the sign-off run. A fourth attempt, started when the sign-off run
was in its last timing session, repaired the same way and was killed for
memory too, in the first iteration of its detailed route::

   Completing 30% with 2981838 violations.
   elapsed time = 00:06:18, memory = 30244.29 (MB).

Three million markers for 1,961 rerouted nets mean that the router did not
keep the existing wires of the other nets as they were, so the stage as
written is not a working ECO yet. Its repair figures stand only as estimates
on its own extraction, and no ECO database exists.

Next
----

Tie cells per load (repair_tie_fanout) in the placement stage, a delay cell
on core_rst_n ahead of the reset synchronizers, and an ECO route that keeps
the other nets' wires (tried first on a copy, alone on the machine), then
signed off. The macro offset window of the tree should aim above 38 ps so
that the swap is not needed.
