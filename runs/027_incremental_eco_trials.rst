Incremental ECO trials
======================

Run: trial versions of ``flow/eco.tcl`` and ``flow/eco_route.tcl`` (not on
main), one ECO round each through ``make``, on a copy of run 022's routed
database and its extracted SPEF. The aim was an ECO that times on extracted
parasitics, repairs with a margin taken from the measured estimate gap, and
routes only the nets it touched. Neither trial finished a round, so the
ECO on main is unchanged: two rounds that route every net again from its
guides.

Margin
------

The first trial took the gap between estimated and extracted setup slack
at the 50 worst endpoints. With placement estimates its mean was 77.2 ps,
almost all of it in the clock tree, which the repairs never touch, and a
margin of 78 ps sent 3,306 endpoints to repair and swapped 984 cells'
threshold flavour. The second trial took the gap per cell, from the two
nets that one resize estimates again (1,454 cells on the 50 worst paths):

.. list-table::
   :header-rows: 1

   * - Gap of one cell's two nets
     - ps
   * - Median
     - 0.0
   * - 90th percentile
     - 4.0
   * - 95th percentile
     - 9.6
   * - 99th percentile
     - 51.6

With the 95th percentile (10 ps) as margin, setup repair took 97 endpoints
and 46 threshold swaps and reached +10.0 ps on estimates from -66.4 ps
extracted. Hold read -32.2 ps at FF on estimates after the repair, which
was not explained.

Incremental route
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Outcome
   * - Touched nets keep guides, others keep wires without guides
     - 1,785 plus 1,463 left without wires by threshold swaps
     - DRT-1231 (pin without access point) on an untouched flop's SE pin
       after 14 minutes, and on another's SI pin in iteration 2 of the retry
   * - Same, with threshold-swapped nets keeping their wires, and nets on
       SDFH SE and SI straps routed again where a wire reaches the strap
       away from its access point
     - 4,892
     - Past both DRT-1231 stops, 57 violations after iteration 6 (28,473,
       2,033, 1,097, 97, 58, 57), then stopped for lack of memory at 23 GB

The cause of DRT-1231 was found: the route stage joins some SE and SI nets
on the flop's M2 strap far from the M1 access point, and a router worker
that holds that end but no access point stops. The 57 left were mostly
shorts on M2 and M3, most likely against untouched nets, whose guides were
cleared so that the router never rips them up. Not run: extraction after
the route, the fill stage and the keep-or-reject decision.
