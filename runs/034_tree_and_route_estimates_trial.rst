Tree stage without subtree moves, routed estimates raised
========================================================

Run: the clock tree, global route and detailed route stages of the working
tree between 6aa304c and the commit that raised the routed estimates, run
one after another outside ``make`` on run 030's scan-chain database, at 4
threads (tree and global route) and 8 threads (detailed route), beside run
032's sign-off run. The detailed route was then extracted and timed with
both corners in one session, as the ECO does. No ECO round, sign-off or
own check was run on it.

Two changes were judged here before the next run from an empty build
folder:

- The tree stage's port register step no longer moves a buffer that drives
  other clock buffers. In run 030 a port register on the net of
  ``clkbuf_6_28_0_core_clk_regs`` took that level-6 buffer onto a later
  net, and its 14 leaf nets were clocked about 90 ps late at FF. Here the
  port step converged as before (worst port net 24.3 ps at SS, 0 of 192 over
  40 ps), and the latest register clock pin at FF after the tree was
  348.7 ps on estimated wires, where run 030's was 364.9 ps.
- The global route stage times on 1.15 times the platform's layer
  capacitance (extraction against global-route estimates on run 030's
  final layout: medians 1.07 to 1.22 for nets of 30 um and more, growing
  with length). Its repair then found 1,242 slew misses (2,264 buffers,
  against 1,367 in run 030), resized 1,342 cells (1,117 to SLVT) and added
  1,282 hold buffers, and the stage ended with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - This trial
   * - Setup at SS after the tree (WNS, TNS), estimated
     - -104.7 ps, -7.21 ns
     - -104.7 ps, -1.43 ns
   * - Setup at SS at the end of the global route stage
     - -78.4 ps, -1.96 ns (platform estimates)
     - -78.3 ps, -4.97 ns (raised estimates)
   * - Setup at SS after the detailed route, extracted
     - -80.2 ps, -13.6 ns
     - -99.2 ps, -3.66 ns
   * - Hold at FF after the detailed route, extracted
     - -47.5 ps
     - -21.8 ps
   * - Detailed route
     - 0 violations, 2,085 s at 14 threads
     - 0 violations, 3,968 s at 8 threads beside other runs

After the detailed route, TNS came out at a quarter of run 030's and the
worst hold miss at under half, while the worst setup path lost 19 ps. That
path now ends at bank 7's tag array write data (-99.2 ps), which the ECO's
branch step and repair reach. As in every run before the ECO, the tie nets
that placement buffered read several ns of slew (5,891 ps worst); the
first ECO round's tie step splits them.
