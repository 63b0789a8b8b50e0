Global route of run 012 and its hotspot
=======================================

Run: ``global_route -congestion_iterations 5 -allow_congestion`` at 4 threads
on run 012's clock tree database, in a session of its own with the settings
of ``flow/global_route.tcl`` but without its repair, to read the congestion
early. The stage itself (50 iterations, then repair) was started at 8 threads
alongside and stopped after 21 extra iterations and 52 minutes, because the
overflow below is concentrated in one place and iterations do not clear it.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1554567        562567           36.19%             2 /  0 / 54
   M3             2096007       1041667           49.70%             0 /  3 / 67
   M4             1604540        549768           34.26%             4 /  0 / 285
   M5             1700017        691715           40.69%             0 /  3 / 104
   M6             1155879        319363           27.63%             4 /  0 / 381
   M7             1107048        273705           24.72%             0 /  2 / 65
   Total          9218058       3438785           37.30%            10 /  8 / 956
   [INFO GRT-0018] Total wirelength: 2260492 um
   worst slack max -163.5
   worst slack min -100.3
   tns max -24519.9

The layers are 37% used on average, so the overflow is local. The congestion
report lists 924 units of overflow (the log's total counts 956). Binned by
20 um (x from the west edge, y from the south edge), 775 of them lie between
x = 80 and 100 um, and 617 of those between y = 200 and 240 um::

   y \ x    60   80  100  120  140  160
   240       0   13    0    0    0    0
   220       1  359    0    0    0    0
   200       0  258    0    0    0    0
   180       0   24   28    0    7    0
   100       0   60    0    0   40    0

That is the tag array of bank 1 (x 85.7 to 94.1 um, y 208.4 to 236.4 um) and
its neighbourhood. Most overflowed edges have a horizontal capacity of 6,
which is what is left over a macro once M1 to M4 are blocked and the grid
takes its share of M6. The read-return buffer column is open between
y = 99.7 and 229 um, so the port 0 logic in the west column reaches east
through that gap at full density, and at y = 208 to 229 um it runs straight
into bank 1's tag array. Bank 2's tag array (y 118 to 146 um) sees the same
on a smaller scale.

Timing with global-route parasitics is -163.5 ps setup and -100.3 ps hold,
against -89.5 ps and +2.0 ps on placement estimates in run 012, so the
repair that the stage runs after global routing has real work to do.

Detailed routing was not started, because it is only worth running with no
overflow. No GDS, SPEF or sign-off run on a routed layout exists yet.

Next: move the tracker banks so that the horizontal gaps between them line up
with the open stretch of the read-return buffer column (or leave a gap in the
tracker column at that height), keep the placer's density down in the notch
beside each narrow tag array with a soft blockage, and check the M6 grid share
over the macro columns, where the buses cross. Then global route again before
any detailed routing.
