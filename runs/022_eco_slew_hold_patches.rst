ECO with slew repair, hold delay cells and the router's patches kept
===================================================================

Run: ``make backend-finish BACKEND_THREADS=12`` at the ECO and fill stage
scripts of commit be5cf1a, in a clone whose build folder held run 019's
stages up to the detailed route, so that only the ECO and the views were
built again. Then the project's own layout checks, ``make scan-sim`` and
``signoff run --only`` with the checks named below. Four changes separate it
from run 019:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - repair_design runs in the ECO, on placement estimates for the nets it
       changes and the SPEF for the rest
     - 429 pins over 320 ps at SS after routing (run 019). On global-route
       parasitics it stops with RSZ-0074 at a net whose guides miss a pin
   * - HB1 delay cells ahead of each hold endpoint that repair_timing leaves,
       the count set from the slack before any edit
     - repair_timing -hold stopped with RSZ-0064 at -14.9 ps on the member
       response inputs, which had 150 ps of setup to spare
   * - Branch delay cells above 45 ps at FF, not 50 ps
     - Bank 0's branch at 50 ps cost 28 ps into its payload array (run 019)
   * - The ECO route writes its database before extraction, and a new fill
       stage places the SLVT branch buffers and fill
     - The whole sign-off run on run 019 (run 021) found 31,935 V1
       enclosure errors on M2 and 15 wires of the database missing from the
       GDS

The last one was found by reading a DEF written before and after
``extract_parasitics`` from one routed database: 194,705 patch rectangles
before and 24 after, and the file shrank from 277 MB to 185 MB. Run 019
wrote its ECO database after extraction, so the patches that give the V1
cuts their M2 end-caps were gone from the database, the DEF and the GDS.

ECO
---

repair_design inserted 282 buffers on 185 nets and resized 7 cells in under
a minute, where it had stopped with RSZ-0074 before. Setup repair went from
-70.4 ps to -9.7 ps on estimated wires, and hold repair added 485 buffers
and stopped at -15.9 ps. The new step then put 134 HB1 cells ahead of 111
endpoints. After the ECO route (no violation, 41 minutes, 1.94 m of wire)
the fill stage measured::

   worst slack max -66.4
   worst slack min -8.4
   tns max -350.8

   tracker.bank_slice[1].tracker_bank.payload_array.sram/ce_in (fakeram7_128x64) 1374.4 1440.9  -66.4 (VIOLATED)

The worst path runs from bank 4's completion counter to bank 1's payload
chip enable, and its last four nets carry 16 to 26 fF at slews of 83 to
148 ps at SS. Repair had met it within 10 ps on estimated wires, so the
reroute undid the repair there.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 019
     - Run 022
   * - setup, func, SS
     - -28.0 ps, 45 endpoints, TNS -0.36 ns
     - -66.4 ps, 33 endpoints, TNS -0.35 ns
   * - hold, FF
     - -14.6 ps, 95 endpoints
     - -7.9 ps, 21 endpoints (mem0_rsp_id[9] to member0.response_id[19]_reg)
   * - hold, SS and TT
     - -12.4 ps (22) and -9.0 ps (17)
     - -7.5 ps (5) and -3.5 ps (4), scan_in[9] to a bank 4 SI pin
   * - slew at SS
     - 429 pins (worst 421 ps)
     - 29 pins (worst 357 ps at _138056_/A1)
   * - routing
     - failed in run 021 (35,239 Min_Area markers on M2 and more)
     - pass
   * - DRC
     - failed in run 021 (V1.M2.EN.2 and three spacing rules)
     - pass
   * - LVS
     - failed in run 021 (15 database wires missing from the GDS)
     - pass
   * - static IR drop, VDD and VSS
     - 2.3% and 1.8% (run 020)
     - 2.3% and 1.8%
   * - grid, macros, placement, corners, parasitics, power
     - pass
     - pass
   * - macro clock ahead at FF (own check)
     - 39.4 to 55.6 ps
     - 38.0 to 51.2 ps
   * - GDS layers, layout, scan shift (own checks)
     - pass
     - pass (1,686,752 shapes, utilization 48.7%, SLVT 2.5% of 135,442
       cells)

Not run on this database: the clocks check, the gate-level runs and the
other function checks (all but clocks passed in run 021 on run 019's
database).

What followed: a second ECO round on this routed and filled database
(run 023), so that setup repair starts from extracted wires.
