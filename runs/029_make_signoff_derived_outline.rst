``make signoff`` on the derived outline
=======================================

Run: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty
build folder, started at commit 8ccce5f with 8 threads. The run was stopped
twice and started again on the same build folder, each time on a later
commit of main:

- in the clock tree stage, for commit 3dce86d (port register moves onto
  nets without register loads), so the tree stage ran again from the scan
  chain database of the first start,
- after the detailed route, to go on with 14 threads (commit de94803),
- after the second ECO round stopped, for commit d0daeec.

Between the stages that ran, the later commits changed only the ECO's
scripts (``flow/eco.tcl`` and ``flow/eco_route.tcl``). Every stage's inputs
are hashed, so each stage that was kept has the inputs it would have at the
latest of those commits, and the build is that of a clean checkout of it.

Clock tree
----------

The tree stage puts BUFx12 repeaters on each macro branch wire, at most
50 um apart (commit 8ccce5f). In run 024 the branch wires of 110 to 200 um
came out up to 20 ps off their estimates after routing, while the cluster
nets from the branch buffers to the macros stayed within 4 ps. The port
register step now moves a driver only onto a tree net without register
loads (commit 3dce86d). In run 024, member 3's response gate sat on a leaf
net that the router kept in the signal layers, behind a stage of 99 ps at
FF, so those registers were clocked 107 ps after the mean and failed hold
at their inputs.

.. list-table::
   :header-rows: 1

   * - Macro clock ahead of its registers at FF
     - Run 024
     - Run 029
   * - After the tree, estimated wires
     - 35.5 to 69.6 ps
     - 42.2 to 55.8 ps
   * - After detailed routing, extracted
     - 21.1 to 88.4 ps (nine under 35)
     - 34.9 to 61.7 ps (one under 35)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS (WNS, TNS)
     - Hold at FF
     - Notes
   * - Synthesis
     - 178 s
     - \-
     - \-
     - 14,191 um2 of cells
   * - Placement
     - 651 s
     - +2.4 ps, 0
     - \-
     - 121,452 cells, 50% utilization, ideal clocks
   * - Clock tree
     - 1,146 s
     - -104.7 ps, -7.2 ns
     - +1.0 ps
     - 7,541 hold cells; worst into write_buffer0's chip enable
   * - Global route
     - 2,481 s
     - -78.4 ps, -1.96 ns
     - -6.9 ps
     - 0 overflow; 1,367 slew buffers, 1,056 hold cells
   * - Detailed route
     - 4,323 s
     - -80.2 ps, -13.6 ns (extracted)
     - -47.5 ps (extracted)
     - 0 violations after nine iterations
   * - ECO round 1
     - 921 s, 3,051 s route, 267 s fill (14 threads)
     - -96.0 ps, -3.64 ns (extracted)
     - -14.2 ps (extracted)
     - 0 overflow, 0 violations after 13 iterations

The figures after the detailed route and the ECO come from the flow's own
reports on extracted parasitics (the ECO's ``slack_before.txt`` and the
fill stage's ``slack_after.txt``), not from the sign-off command.

ECO round 1
-----------

Before the ECO the worst setup paths were read_buffer0's write data
(-80.2 ps), whose branch came out at 60.1 ps ahead at FF, and member 0's
response inputs with three HB4 cells (-77.8 ps). The round gave read_buffer0
and read_buffer1 two BUFx2 each, six other branches one, and moved bank 7's
branch to an earlier tap. It moved 27 loads ahead of surplus hold cells, on
member response inputs, each with 58 to 77 ps of hold slack at FF through
the load. Repair then took 47 slew misses (67 buffers), 284 setup
endpoints (187 cells resized, 164 of them to SLVT) and 654 hold endpoints
(362 hold buffers, then 39 HB1 cells at the 35 endpoints left). The full
global route had no overflow, and the detailed route ended clean::

   detailed route  67,884  17,842  14,797  1,193  301  145  67  30  12  12  7  7  0

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed routing
     - After ECO round 1
   * - Setup at SS, worst
     - -80.2 ps, read_buffer0 write data
     - -96.0 ps, bank 7's tag array write data
   * - Setup at SS, TNS
     - -13.6 ns
     - -3.64 ns
   * - Hold at FF, worst
     - -47.5 ps
     - -14.2 ps, ingress 0's request boundary
   * - Macro clock ahead at FF
     - 34.9 to 61.7 ps
     - 34.2 to 48.0 ps after the reroute, 38.9 to 48.0 ps after the fill
       stage's SLVT swaps on five branches

The branches now stay within a few ps of the ECO's estimates through the
full reroute, where run 028's edited branches missed by up to 21 ps. Bank
7's tag array write data is a new worst path. Its branch moved to an earlier
tap in this round (34.9 to 42.4 ps ahead at FF), so the paths into the
array have less time than before. The second round works on it.

The second round stopped in its branch step with EST-0104 (inconsistent
parasitics state) from remove_buffers, which took out a delay cell after the
other branch edits. Commit d0daeec takes such a cell out through the
database instead. Since that changes the ECO script, ``make`` ran the
first round's ECO stage again at d0daeec. Its database came out identical
to the one made at de94803, so the route and fill stages were kept and the
first round's figures above stand for d0daeec. Not yet run when this record
was written: the second ECO round at d0daeec, finish, the views, the
project's own checks and the sign-off command. The machine stopped during
the second round's detailed route, and its build folder was lost. Run 030
made the whole ``make signoff`` again from an empty build folder.
