Runs
====

One row per run of the flow that decided something. WNS and TNS are setup
slack at the slow corner in the functional mode, hold is the worst hold slack
at the fast corner, overflow is global-route overflow, DRC is the router's
marker count. A dash means the run did not reach that point. Each row names
its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - 001
     - 4cd6baf
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16,510
     - First synthesis and the bank count
   * - 002
     - 8dcbc2c
     - detailed placement
     - -1,148
     - -3,479
     - \-
     - \-
     - \-
     - 15,228 (synthesis)
     - Trial placement at 900 MHz
   * - 003
     - 4115f13
     - detailed placement
     - -657
     - -2,233
     - \-
     - \-
     - \-
     - 13,853 (synthesis)
     - Reworked units at placement
   * - 004
     - cb75599
     - detailed placement, repair_timing
     - -146
     - -105
     - \-
     - \-
     - \-
     - 14,034 (synthesis)
     - Tracker T0 and T1 at placement
   * - 005
     - ba50af7
     - detailed placement, repair_timing
     - -40
     - -0.15
     - \-
     - \-
     - \-
     - 14,110 (synthesis)
     - Tracker closure at placement
   * - 006
     - 8dcbc2c
     - global route (detailed route stopped)
     - -4,445 (after the clock tree)
     - \-
     - -52
     - 794
     - 42,817 (first iteration, stopped)
     - 15,228 (synthesis)
     - First back-end pass
   * - 007
     - 695e5b4
     - detailed placement, repair_timing
     - -60
     - -0.06
     - \-
     - \-
     - \-
     - 14,180 (synthesis)
     - All reworked units at placement
   * - 008
     - c2dfb10
     - detailed placement, repair_timing
     - -9
     - -0.009
     - \-
     - \-
     - \-
     - 14,183 (synthesis)
     - Placement within the timing target
   * - 009
     - 03adf2f
     - detailed placement, repair_timing
     - -10
     - -0.010
     - \-
     - \-
     - \-
     - 14,183 (synthesis)
     - Placement on the narrower core
   * - 010
     - 0fc637f
     - clock tree (stage stopped by a script error)
     - -4,528 (reset path bound)
     - -1,038
     - -394
     - \-
     - \-
     - 14,183 (synthesis)
     - Back end from the current placement
   * - 011
     - 02a5ead
     - clock tree and hold repair
     - -76 (after repair; -222 in a fresh session)
     - -0.18
     - 2
     - \-
     - \-
     - 14,183 (synthesis)
     - Clock tree with the constraints corrected
   * - 012
     - 20d9fd5
     - clock tree and hold repair
     - -89.5 (-11.7 before hold repair)
     - -0.62
     - 2
     - \-
     - \-
     - 14,207 (synthesis)
     - Split output gates and port registers at the mean
   * - 013
     - 3914acc
     - global route (five extra iterations, no repair)
     - -163.5
     - -24.5
     - -100.3
     - 956
     - \-
     - 14,207 (synthesis)
     - Global route of run 012 and its hotspot
   * - 014
     - 5fe7a27
     - global route (five extra iterations, no repair)
     - -128.8 (-45.3 at the clock tree)
     - -25.4
     - -67.6
     - 14
     - \-
     - 14,207 (synthesis)
     - Tracker banks stacked at the edges
   * - 014 (stage)
     - 5fe7a27
     - global route stage with repair
     - -46.6
     - -0.29
     - -2.1
     - 0
     - \-
     - 14,207 (synthesis)
     - Tracker banks stacked at the edges
   * - 015
     - 1035f49
     - detailed route and whole sign-off run (no ECO)
     - -61.8
     - -5.49
     - -30.8
     - 0
     - 0
     - 14,207 (synthesis)
     - Detailed route, extracted timing and the first whole sign-off run
   * - 016
     - 286816f
     - own checks and sign-off run on run 015's database (stopped before its report)
     - -61.8
     - -5.49
     - -30.8
     - 0
     - 0
     - 14,207 (synthesis)
     - The whole sign-off run from make signoff
   * - 017
     - 998985a
     - timing ECO through its detailed route (stopped before its database)
     - -17.6 (ECO estimate)
     - -0.05 (ECO estimate)
     - -6.5 (ECO estimate)
     - \-
     - 0
     - 14,207 (synthesis)
     - Timing ECO on the routed database
   * - 018
     - 208553f
     - whole back end from an empty build folder, ECO included; own checks and part of the sign-off run
     - -34.1
     - -0.51
     - -26.4
     - 0
     - 0
     - 14,207 (synthesis)
     - Rebuild from an empty build folder, ECO included
   * - 019
     - b5af792
     - whole back end with the grid clearance, ECO bound and port reference; own checks and part of the sign-off run
     - -28.0
     - -0.36
     - -14.6
     - 0
     - 0
     - 14,207 (synthesis)
     - Grid clearance at the macros, ECO bound and port reference
   * - 020
     - 7f266af
     - sign-off power and IR on run 019's layout, with each bump fed over its pad
     - -28.0 (run 019)
     - -0.36 (run 019)
     - -14.6 (run 019)
     - 0
     - 0
     - 14,207 (synthesis)
     - Bump pads as feed points
   * - 021
     - 48627de
     - whole sign-off run (make signoff) on run 019's database
     - -28.0
     - -0.36
     - -14.6
     - 0
     - 0 (router); sign-off routing check failed on lost patches
     - 19,103 (layout)
     - Whole sign-off run on the ECO database
   * - 022
     - be5cf1a
     - ECO with slew repair and hold delay cells, database written before extraction; own checks and part of the sign-off run
     - -66.4
     - -0.35
     - -7.9
     - 0
     - 0
     - \-
     - ECO with slew repair, hold delay cells and the router's patches kept
   * - 023
     - 4845c20
     - second ECO round; own checks and part of the sign-off run
     - -81.9
     - -0.17
     - met
     - 0
     - 0
     - \-
     - Second ECO round
   * - 024
     - 658f9cc
     - detailed route on the derived outline, sign-off checks before the ECO
     - -85.5
     - -17.6
     - -26.3
     - 0
     - 0
     - \-
     - Derived outline through detailed route
   * - 025
     - 181cbdb
     - bench: read-return counts and the fourth attempt (798, and 897 over the area budget)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14,191 (synthesis)
     - Read-return counts and the fourth attempt
   * - 026
     - 7d95b2b
     - global route with stacked macros one halo apart
     - -70.6
     - -1.03
     - -6.4
     - 0
     - \-
     - \-
     - Macro stacks one halo apart
   * - 027
     - \-
     - ECO trials with an incremental route on run 022's database (not on main)
     - \-
     - \-
     - \-
     - \-
     - 57 (stopped)
     - \-
     - Incremental ECO trials
   * - 028
     - a902f8d
     - one ECO round with a full global reroute on run 024's database (not through make)
     - -81.7
     - -1.25
     - -27.4
     - 0
     - 0
     - \-
     - ECO with a full global reroute on run 024's database
   * - 029
     - de94803
     - ``make signoff`` from an empty build folder, through the first ECO round (flow's own figures); stopped in the second round
     - -96.0
     - -3.64
     - -14.2
     - 0
     - 0
     - \-
     - ``make signoff`` on the derived outline
   * - 030
     - 59c4adb
     - ``make signoff`` from an empty build folder through both ECO rounds, own checks, views and the whole sign-off run (SIGNOFF FAIL on stale pending rows)
     - -45.8
     - -2.70
     - -19.2
     - 0
     - 0
     - \-
     - ``make signoff`` through both ECO rounds
   * - 031
     - 7c7ab0c
     - trial ECO round 3 on run 030's database with the global route guides kept (not on main)
     - -37.1
     - -0.93
     - -7.6
     - 0
     - 0
     - \-
     - Third ECO round with the global route guides kept
   * - 032
     - c18d4de
     - ``make signoff`` on run 030's stages through the detailed route (same input hashes), both ECO rounds again with the new branch window, raised estimates and kept guides in round 2, own checks, views and the whole sign-off run
     - -20.6
     - -0.16
     - -2.4
     - 0
     - 0
     - \-
     - ECO with a narrower branch window, calibrated estimates and kept guides
   * - 033
     - 7554c8b
     - threshold swap stage on run 032's second round (not through make), sign-off slack and electrical checks only
     - +0.2
     - 0
     - -3.3
     - \-
     - \-
     - \-
     - Threshold swaps after the ECO rounds
   * - 034
     - 6aa304c and the raised routed estimates
     - trial of the tree and global route changes through the detailed route on run 030's scan-chain database (not through make)
     - -99.2
     - -3.66
     - -21.8
     - 0
     - 0
     - \-
     - Tree stage without subtree moves, routed estimates raised
   * - 035
     - 5dc65c0
     - ``make signoff`` from an empty build folder: both ECO rounds, swap stage, own checks, views and the whole sign-off run
     - +1.4
     - 0
     - -3.4
     - 0
     - 0
     - \-
     - Whole run from an empty build folder
   * - 036
     - decc06a
     - trial ``make backend`` from the tree stage on run 035's scan-chain database (own build folder, no sign-off run)
     - -0.9
     - -0.002
     - -7.2
     - 0
     - 0
     - \-
     - Registers off tree nets and a 10 ps hold margin (trial)
   * - 037
     - 48f8a21
     - ``make signoff`` from an empty build folder on the mended RTL: back end, own checks and the sign-off run up to drc (ended with the session)
     - -120.8
     - -0.70
     - +1.5
     - 0
     - 0
     - 14,506
     - Mended RTL through the back end (runs 037 and 038)
   * - 038
     - 29a74a3
     - own checks, views and the whole sign-off run on run 037's layout (its stages kept by their input hashes)
     - -120.8
     - -0.70
     - +2.1
     - 0
     - 0
     - 14,506
     - Mended RTL through the back end (runs 037 and 038)
   * - 039
     - 552937f
     - relocation stage, its route, fill and swaps on run 037's swapped database, then the own checks, views and the sign-off run
     - -8.2
     - -0.008
     - +2.7
     - 0
     - 0
     - 14,506
     - Relocation of detour cells on the mended RTL's layout (run 039)
   * - 040
     - 247d1b3
     - clock tree stage again with the shift SDC's core_rst_n held high (same database), then the own checks, views and the whole sign-off run on run 039's layout
     - -8.2
     - -0.008
     - +2.7
     - 0
     - 0
     - 14,506
     - Shift SDC with core_rst_n held high, from the clock tree (run 040)
   * - 041
     - 5f64b2e
     - launch clock swap stage on run 040's database, then the own checks, views and the whole sign-off run
     - +1.9
     - 0
     - +3.0
     - 0
     - 0
     - 14,506
     - Launch clock swaps on the last setup miss (run 041)
