Shift SDC with core_rst_n held high, from the clock tree (run 040)
==================================================================

Run: ``make signoff FLOW_THREADS=12 BACKEND_THREADS=12 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` at commit 247d1b3, in a fresh clone whose build
folder was a copy of run 039's. The shift SDC of this commit holds
core_rst_n high in the shift mode, and the clock tree stage reads it for its
shift-mode hold repair, so the stage ran again (1,111 s). No shift-mode hold
path started at core_rst_n, so the repair did the same work as before and
the stage wrote a database equal to run 037's. Every later stage kept its
result by its input hashes, and the layout is run 039's.

Own checks
----------

The tree stage's clock check failed as in runs 037 and 039, on bank 5's
arrays (31.4 and 34.0 ps ahead of their registers at FF against 35). The
check on the final layout passed, as did the GDS layer check, the layout
check, the scan shift simulation of all 16 chains, the four-state check
and every hand-off view check.

Sign-off
--------

The sign-off run took 3 h 15 min. Verdict:

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 2676 s
           fail setup/func/SS: -0.008197 ns (at least 0), member0.response_read_pointer_reg/QN to
                read_buffer0.beat0_ram.ram/wd_in[201]; 1 of 47623 endpoints miss [open: ... run 039 ...]
   PASS  clocks       16 of 16 items passed, 10105 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN foggia_brg (not signed off): 26 passed; open: slack, goals

Every miss now sits under a pending row. The shift mode's setup and
recovery, which failed on core_rst_n in runs 038 and 039 (-4.87 and
-4.51 ns at SS), pass: setup +662.96 ps at SS (``commit_decoder[10]_reg``
to ``tracker.way_select[3]_reg/D``), recovery +4.74 ns and removal
+141.8 ps at SS, both on fabric_rst_n. Hold is unchanged from run 039
(+1.5 ps at SS, +2.7 ps at FF). The clocks check passed with no pending
row: clock slew 36.4 ps at TT, port registers within 40.2 ps of the mean
at SS. The make target failed only on the tree stage's clock check.
