Third ECO round with the global route guides kept
=================================================

Run: a trial version of ``flow/eco.tcl`` (not on main), one round on a copy
of run 030's second-round database (after its fill stage), with that
round's extracted SPEF, 8 threads, outside ``make``. The aim was to see how
much of the estimate-to-route gap of every round comes from the full global
reroute, which gives every net new guides.

What changed in the trial
-------------------------

The routed database keeps the global route guides of every net (140,887
of 141,233 nets, all that have wires). The trial starts an incremental
global route before the edits and ends it after the legalization, so that
only the nets that the edits touched are routed globally, around the
existing wires (GRT-0009, rerouting 1,062 nets, 0 overflow). Every wire is
then removed as before, and the detailed route starts from the old guides
of the other 139,800 nets. The edits themselves are those of the script on
main.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 2 on main (full reroute)
     - Trial round 3 (guides kept)
   * - Setup at SS on the round's estimates
     - +5.1 ps, TNS 0
     - +0.2 ps, TNS 0
   * - Setup at SS after the route, extracted
     - -45.8 ps, TNS -2.70 ns
     - -37.1 ps, TNS -0.93 ns
   * - Hold at FF on the round's estimates
     - -16.4 ps
     - -26.6 ps
   * - Hold at FF after the route, extracted
     - -19.2 ps
     - -7.6 ps
   * - Detailed route
     - 0 violations after 9 iterations, 2,841 s at 14 threads
     - 0 violations after 9 iterations, 4,847 s at 8 threads

Both rounds ended their edits at a TNS of 0 on their estimates, so the
TNS after the route is what each lost in routing: 2.70 ns with new guides
for every net, 0.93 ns with the guides kept. The trial started from round
2's result, so this is one comparison on a later database, not a repeat.
Hold came out better after the route than on the estimates. The worst
setup endpoint still lost 37 ps against its estimate (51 ps in round 2). It is
the same path as in round 2, member 0's response read pointer to
read_buffer0's beat-0 write data (bit 212 here), with the same seven wire
repeaters and the macro clock 197 ps before the launching register at SS.
The repairs estimate every net they touch from its placement, and on this
path those estimates stand for long wires, so a margin taken from the
measured gap is still needed. The detailed route took as long as a full
one, since every wire is removed.

The fill stage stopped on check_placement (DPL-0033): the branch step had
put ``core_clk_macro_delay_7_eco0`` on top of ``core_clk_macro_delay_7_0``,
and the legalization had not moved it. The earlier rounds had not met
this. The slack above comes from the same reports as the fill stage's, run
on the routed database without the fill.

Not done: sign-off on the trial database, and any change to main's ECO.
