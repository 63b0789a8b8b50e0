Foggia-BRG integration notes
============================

Foggia-BRG is delivered as one flat hard block for the seven-metal ASAP7
stack (M1 to M7). This note gives the chip team what it needs to place,
supply, clock and time the block. The ports themselves are described in
*Foggia-BRG interface*, and the design in *Foggia-BRG specification*.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views/`` from the
final database of the back end, which it builds first if it is out of
date. It then runs one check on each view and fails if any of them fails.
The logs of the checks are kept in ``build/views/checks/``.

The seven-metal technology is built from the installed kit by
``scripts/make_platform.py``, which ``make flow-platform`` runs (by hand,
``python3 scripts/make_platform.py --out build/platform`` with ``FLOW_HOME``
set to the flow's root). It removes V7, M8, V8, M9, V9 and the pad layer from
the kit's technology LEF, and their lines from the track, RC and routing
settings and from the KLayout technology, so that nothing can be drawn
above M7. It also writes the kit's Liberty uncompressed for synthesis.
``scripts/check_platform.py`` then fails if any layer above M7 is left.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File
     - Check
   * - Layout
     - ``foggia_brg.gds``
     - No shape on V7, M8, V8, M9 or V9 in any cell
   * - Abstract
     - ``foggia_brg.lef``
     - Layers M1 to M7 only, size equal to the DEF die, the whole outline
       obstructed on every metal, and every port exactly once with the
       DEF's layer and shape
   * - Netlist
     - ``foggia_brg.v``
     - Links in OpenSTA with the kit's Liberty and the macro views, with no
       fill, decap or tap cell
   * - Parasitics
     - ``foggia_brg_slow.spef``, ``foggia_brg_fast.spef``
     - One record for each net with two or more terminals, none twice, and
       every driver with a load annotated
   * - Timing model
     - ``foggia_brg_slow.lib``, ``foggia_brg_fast.lib`` and their hold
       views ``foggia_brg_slow_min.lib``, ``foggia_brg_fast_min.lib``
     - Setup and hold slack at every port within 5 ps of the flat block
   * - Constraints
     - ``foggia_brg_func.sdc``, ``foggia_brg_shift.sdc``
     - Read with the netlist and both parasitics files without a warning,
       both clocks on their ports, and an external delay on every other
       port unless a path exception times it

The GDS is the stream-out of the back end. The three SRAM macros have no
layout in the kit and stay empty cells of their own name, so the chip's
stream-out must place the memory compiler's GDS under them. The abstract
obstructs M1 to M7 over the whole die, because the block owns those tracks,
and its pins lie on the die edge. The netlist contains the scan chains and
the clock tree. Fill, decap and tap cells are left out, since they have no
Liberty view and no signal pin.

The kit has one set of extraction rules, so the slow and fast parasitics
come from the same extraction and the corners differ in their cell
libraries only. A net with one terminal has no wire and gets no record.
Run 032 has 344 of them, mostly unused inputs and unused macro outputs.

The constraints are written by OpenSTA from each mode's constraints on the
final layout, after its parasitics have been read. Every port budget counts
from the clock pin of the register whose arrival is nearest the mean of its
clock (``-reference_pin``), so these files need the netlist. In functional
mode the two resets have no input delay. They are timed by the crossing
bound (``set_max_delay -ignore_clock_latency``) alone.

Timing model
~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session
that loads its own corner only. With both corners loaded, the fast model
takes the latest clock-to-output delay over both corners and would hide
hold misses at the top. The models are written from the functional
constraints without ``set_driving_cell`` and ``set_load``. With the driver, every arc would include the clock port's
driver, and with the load, every clock-to-output table would count the
output load twice (27 ps at SS in run 023, the last run that measured it).

``write_timing_model`` writes the late clock-to-output delay only, and a
Liberty arc has one delay for setup and hold. The hold view of each corner
is therefore the same model with every clock-to-output table lowered by the
difference between the late and the early arrival at that port. The chip
must read it as the minimum library of the corner, for example::

   read_liberty -corner fast -max foggia_brg_fast.lib
   read_liberty -corner fast -min foggia_brg_fast_min.lib

The model contains the setup and hold checks from every input to core_clk
or fabric_clk, the clock-to-output delays as tables of output load, and the
insertion delay of each clock. It leaves out:

- the derates of the block's sign-off (5% on cells and wires, 10% on the
  macros), which ``write_timing_model`` drops. The chip must derate the
  model like its own cells or cover the difference in its margin.
- the paths from register to register inside the block, which are signed
  off on the flat block.
- the crossing bound on the resets. The model gives them an ordinary setup
  check against their clock, since it cannot hold a bound that ignores
  clock latency, so the chip must keep the bound in its own constraints.
- the inputs that drive nothing (ahb_hburst, ahb_hprot and the member
  ``rsp_last`` inputs among them).
- the input slew, since every check of an input is a single value taken
  with an ideal edge at the port.
- scan shift mode, because the model is written in functional mode.
- a TT model.

The macros have a typical view only, so every figure that passes through
them is an estimate.

The check times the flat block from the netlist and parasitics views, and
the model in a top level of its own, from the same functional constraints.
Both sides count the port budgets from the clock edge at the port, since
the model has no register to refer to, and both leave out the derates. The
worst setup and hold slack of every port is then compared. On run 038 the
models matched the flat block on 3,859 ports within 1.8 ps at SS and
1.6 ps at FF. The resets and the 40 inputs that drive nothing are not
compared.

Outline and pins
----------------

The die is 227.12 um wide and 316.24 um tall (runs 032 and 035), with the core inset by
2.16 um on every side. The block has no I/O cells, and it owns the M1 to
M7 tracks over its whole area. Pins lie on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Pins
     - Layers
   * - West
     - CXL port 0 on the north half, port 1 on the south half, grouped by
       channel
     - M4 and M6
   * - East
     - Members 0 to 3 from north to south
     - M4 and M6
   * - South
     - AHB-Lite, scan, clocks and resets, under the west column
     - M5

Clocks
------

core_clk (1.111 ns) and fabric_clk (2.5 ns) are asynchronous to each
other, and the block has its own tree for each. Both clocks must run during
a reset, because the registers use the synchronized reset synchronously.
The insertion delays below are those of the final layout of run 041, with
its extracted parasitics, from the clock port to the clock pins, rising
edge. The range covers every clock pin, macros included; the mean is taken
over the registers, and it is the arrival from which the port budgets count.
The means are those that sign-off measured on run 041's layout.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - FF (ps)
     - SS (ps)
     - Mean at the registers, FF and SS (ps)
   * - core_clk
     - 254 to 396
     - 387 to 631
     - 340 and 536
   * - fabric_clk
     - 68 to 93
     - 115 to 150
     - 76 and 126

The macros are clocked from an earlier branch of core_clk, 36.5 to 49.8 ps
ahead of the earliest register that feeds each of them at FF (83.8 to
123.2 ps at SS, run 041). That offset is inside the block, and the chip does not see it.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's
registers, so the chip's boundary flops should be balanced to that mean,
as given above for each corner. The budgets are the specification's and
are the external delays in ``final.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Budget outside the block
     - Notes
   * - CXL ports, both directions
     - 500 ps
     - Clocked by core_clk
   * - Member interfaces, both directions
     - 720 ps (65% of the period)
     - The channel controllers own the repeater flops
   * - AHB-Lite, both directions
     - 1.25 ns
     - Clocked by fabric_clk
   * - Scan ports
     - half a core period
     - ``scan_in[0]`` and ``scan_out[0]`` count from fabric_clk

Inputs are timed with a BUFx4 driver and outputs with a 10 fF load. Every
input has a minimum external delay of 0 for hold.

Scan and test
-------------

The block has 16 full-scan chains from ``scan_in[15:0]`` to
``scan_out[15:0]``, shifted at 100 MHz with ``scan_en`` and ``test_mode``
high. Chain 0 holds the fabric_clk registers and the other chains the
core_clk registers. Each scan flop passes its inverted output (QN) to the
next scan input, so the data inverts once per flop, and the pattern
generator must take each chain's length and polarity from the netlist.
``test_mode`` passes the reset pins straight to the registers. The shift
constraints hold ``core_rst_n`` high, so the tester applies and releases
the core reset outside the shift; ``fabric_rst_n`` is timed like data in
the shift mode, with half the shift period outside the block.

Power
-----

VDD and VSS enter through bumps on a 40 um array for each rail, with the
VSS array half a pitch off the VDD one, 48 VDD and 40 VSS bumps on the
derived outline. Each bump needs a
pad of at least 16 um square joined to every M7 strap of its rail beneath
it. The bump centres are those of ``signoff/foggia_brg.power.toml``, where
each pad shows as its feed points along the straps. On the bench's workload
the block draws 196.7 mW at TT (runs 038 to 041). The SRAM macros took 144.8 mW of
it, their Liberty power plus the specification's full-load figures of 3, 2
and 3 mW per tag, payload and buffer macro.

The static drop inside the block is 1.77% on VDD and 1.81% on VSS with those
pads on the derived outline (runs 030, 032, 035 and 038 to 041; 2.3% and 1.8% on the earlier outline,
run 020). The chip's share of the drop budget is what is left of the
3% after these figures, since the drops of the levels add.

Not signed off
--------------

The block is not yet signed off. Its one open item, the read-return figure
(735 lines per 1,000 cycles against 998), is listed with its cause in
``signoff/pending`` and summarized in the README. The latest layout
(run 041) is run 037's, from an empty build folder on the mended RTL, after
both timing ECO rounds, the threshold swaps, the relocation stage with its
route and the launch clock swaps. Every other sign-off check passes on it,
setup and hold in every corner and both modes included.
