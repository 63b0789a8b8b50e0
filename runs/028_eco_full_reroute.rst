ECO with a full global reroute on run 024's database
====================================================

Run: ``flow/eco.tcl``, ``flow/eco_route.tcl`` and ``flow/eco_fill.tcl`` at
commit a902f8d, one round, on a copy of run 024's routed database (commit
658f9cc, derived outline, stacked macros two halos apart) and its extracted
SPEF. The stages ran by hand with the flow's settings (6, 7 and 4 threads),
outside ``make``. The aim was an ECO that gets through the derived outline,
where the incremental global route of the earlier ECO had stopped twice
(EST-0005, run 024).

What changed in the ECO
-----------------------

The earlier ECO timed its repairs on the incremental global route. On run
024's database that route missed the pins of the buffered scan-enable nets
(EST-0026), ended congested after repair_design and then dropped every
route. The ECO now times every repair on the SPEF of the routed database,
with placement estimates for the nets it changes, and keeps the global
router out until the edits are done. It then removes every wire and routes
every net globally, so that the detailed route starts from guides that a
full route has balanced.

A first try kept the wires. The global router left out every net that had
wires and routed the 1,245 new nets on an empty grid (0.44% usage), so the
wires now go first.

Two new steps ran here for the first time: a macro branch under 38 ps
moves to an earlier tap net with repeaters on its wire, and a delay cell
on a setup-failing path goes where the endpoint's FF hold slack allows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 routed, before the ECO
     - After this round (extracted, flow's own report)
   * - Setup at SS, worst
     - -85.5 ps
     - -81.7 ps, into ``tracker.bank_payload_free[4]_reg``
   * - Setup at SS, TNS
     - -17.6 ns
     - -1.25 ns
   * - Hold at FF, worst
     - -26.3 ps
     - -27.4 ps, into ``ingress1.rwd_queue`` entries
   * - Global route
     - 0 overflow
     - 0 overflow, 140,650 nets in 4 min
   * - Detailed route
     - 0 violations
     - 0 violations after ten iterations (69,227, 17,914, 16,899, 1,509,
       323, 48, 10, 9, 9, 0) in 79 min, 22.4 GB

The ECO stage took 17 min (6.8 GB). Repair found 52 slew misses (79
buffers), 191 setup endpoints (130 cells resized, 93 of them to SLVT) and
1,034 hold endpoints. On estimates it ended at +0.1 ps setup and -46.5 ps
hold, the latter at member 3's response inputs, whose registers were
clocked 107 ps after the mean at FF (see run 029). Five delay cells went:
four on ``lookup_id`` and one on a member 2 response input.

Macro branches at FF, in ps ahead of their registers:

.. list-table::
   :header-rows: 1

   * - Branch
     - Before
     - Edit
     - ECO estimate
     - After the reroute
   * - 0, read_buffer0
     - 85.9
     - five BUFx2
     - 39.1
     - 21.0 (31.9 with SLVT)
   * - 1, read_buffer1
     - 32.3
     - earlier tap, 2 repeaters
     - 50.0
     - 37.5 (43.9 with SLVT)
   * - 2, bank 0
     - 32.9
     - two tap moves, 3 repeaters
     - 47.0
     - 25.5 (35.7 with SLVT)
   * - 4, bank 2
     - 19.1
     - earlier tap
     - 62.2
     - 64.6
   * - 6, bank 4
     - 65.9
     - two BUFx2
     - 46.7
     - 67.6
   * - 8, 9, 10, untouched
     - 44.6, 43.2, 40.6
     - none
     - \-
     - 42.8, 47.7, 37.6

Branches left alone moved by at most 4.5 ps in the reroute. The edited ones
missed their estimates by up to 21 ps either way. The ECO had estimated
again, from placement, every tap net that it loaded, which replaced the
extracted parasitics of those tree nets. Commit de94803 keeps the tap nets'
SPEF and estimates only the branch's own nets.

Findings and fixes
------------------

- The full reroute works at the derived outline, and it took TNS from
  -17.6 to -1.25 ns in one round. The worst setup and hold changed little,
  because the reroute moves paths by some tens of ps against the estimates.
- Bank 2's branch went from 19.1 to 62.2 ps in one tap move and was left
  there, since the branch loop only looked below 38 ps after its delays.
  Commit 50cc9ec edits a branch until it lies within 38 to 45 ps.
- Removing a delay cell judged by one endpoint's hold slack is unsafe when
  the cell also feeds other endpoints. Commit df30a0b moves the failing
  path's load ahead of the cell instead, judged by the worst hold slack
  through that load, and skips loads that reach a scan input.

Not run: a second round, finish, the views and the sign-off run on this
database. It is not on main's flow, which builds run 029.
