Bump pads as feed points
========================

Run: ``make power-sources`` at commit 7f266af, then
``signoff run --only power,ir -j 3`` on the final database of run 019. The
layout is that of run 019, and only the feed points changed.

Cause
-----

Run 019 dropped 4.6% on VDD at bank 4's tag array and 3.7% on VSS at
bank 3's. Each bump was one feed point on the nearest M7 strap, so all of a
bump's current entered one 0.544 um strap at one node and spread from
there. In OpenROAD's own analysis of the placed database of run 018, no
grid change inside the 30% share moved the worst point by more than 0.3
points.

A bump does not land on one point. Its pad covers three or four M7 straps
of its rail, and the via array under it joins each of them over the pad's
height. The script now writes, for each bump of the 40 um arrays, a feed
point every 2 um along every strap of the rail under a 16 um pad. That is
1,280 points for VDD and 1,216 for VSS, from 48 bumps each. The integration
notes state the pad as a requirement on the chip's bump plan.

Result
------

::

   PASS  power        4 of 4 items passed, 524 s
   drop/VDD  2.3311 % (at most 3), 16.3 mV at tracker.bank_slice[4].tracker_bank.tag_array.sram (155.056, 312.576)
   drop/VSS  1.8167 % (at most 3), 12.7 mV at tracker.bank_slice[0].tracker_bank.tag_array.sram (89.878, 312.576)

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 019, one point a bump
     - Run 020, 16 um pads
   * - VDD
     - 4.6%, 32.1 mV at bank 4's tag array
     - 2.3%, 16.3 mV at bank 4's tag array
   * - VSS
     - 3.7%, 25.8 mV at bank 3's tag array
     - 1.8%, 12.7 mV at bank 0's tag array

Power stayed at 195.8 mW at TT. The worst points are still the tag arrays
at the top edge, where the VDD array's last row lies 34.8 um below the
core's edge, so a denser array or an added edge row is where further margin
would come from. The drop limit is the block's whole budget only while it
stands alone, and the chip's own drop comes on top.

Not run: the other sign-off checks on this configuration, which the next
whole run covers.
