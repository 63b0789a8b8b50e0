Read-return counts and the fourth attempt
=========================================

Run: ``tb/run_read_counts.sh`` at commit 181cbdb (the bench with
``tb/read_return_monitor.sv`` bound in, ``+test=workload``, seed 1), then
the same script on two trial branches of the RTL for the fourth attempt.
The bench and its figures are unchanged by the monitor, which the script
checks: the monitor's line count over its window gives the bench's 735.

Counts
------

The monitor judges each DRS pin cycle of cycles 403 to 4402 (the window of
the workload figure) at the egress decision that feeds it, and samples
where the port's lines are at that cycle::

   IDLE port0 no_drs_credit 0
   IDLE port0 response_upstream 614
   IDLE port0 incomplete_line_only 66
   IDLE port0 buffer_empty 160
   IDLE port0 total 840
   IDLE port1 response_upstream 824
   IDLE port1 incomplete_line_only 118
   IDLE port1 buffer_empty 332
   IDLE port1 total 1274
   SLOT port0 no_request 420
   SEEN port0 line_for_other_port members 2.44 in 420 slots
   SLOT port1 no_request 636
   SEEN port1 line_for_other_port members 2.53 in 636 slots

No idle cycle comes from credits, NDRs or a full read-return buffer, which
holds 1.5 and 1.2 complete lines on average while its port idles. The
unused write slots account for the idle cycles (420 x 2 = 840 and
636 x 2 = 1,272 of 1,274), because the buffer's fixed phase gives each port
one write slot per line time, equal to its DRS rate. In those slots 2.4 to
2.5 members on average held a complete line for the other port. Each member
spent 723 to 745 of its slots taking its next line, so the four members
return at most one line per cycle. The specification's read-return section
now gives the table and this cause.

Fourth attempt
--------------

Two structures went at the counted cause, each with the bench, coverage and
mutant checks run on it (all passed, accepts 2,000 and issue latency 6):

.. list-table::
   :header-rows: 1

   * - Structure
     - Lines per 1,000 cycles
     - Cells after synthesis (um2)
   * - Frozen RTL
     - 735
     - 14,191
   * - Three-beat response skid, scheduler grant a cycle earlier
     - 798
     - 14,721 (+529)
   * - Flop line per port in the read-return buffer, earlier grant
     - 897
     - 15,347 (+1,156)

Neither reaches 998, and the flop line is above the 800 um2 that the frozen
outline leaves for a change, so neither entered the design. With the
skid, members always hold a complete line, and the loss is order alone:
in an unused slot all four members held lines for the other port. The
figures are in ``signoff/pending``.

Not run on the trial structures: timing, equivalence, gate-level runs and
any seed but 1. The early grant adds a one-cycle path from a member's offer
through the scheduler to that member's ready flop, whose timing was not
measured.
