Foggia-BRG integration notes
============================

Foggia-BRG is delivered as one flat hard block for the seven-metal ASAP7
stack (M1 to M7). This note gives the chip team what it needs to place,
supply, clock and time the block. The ports themselves are described in
*Foggia-BRG interface*, and the design in *Foggia-BRG specification*.

Hand-off views
--------------

``make backend`` builds every view from the repository into
``build/backend/``. The technology script ``scripts/make_platform.py`` makes
the seven-metal technology LEF from the installed kit at build time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``final.gds``
     - Layout, with the standard cells merged from the kit. The three SRAM
       macros have no layout in the kit and stay empty cells of their own
       name, so the chip's stream-out must place the memory compiler's GDS
       under them.
   * - ``final.lef``
     - Abstract with pins and obstructions on M1 to M7 only
   * - ``final.v``
     - Netlist with scan chains and clock tree, fill and tap cells included
   * - ``final_slow.spef``, ``final_fast.spef``
     - Extracted parasitics
   * - ``foggia_brg_slow.lib``, ``foggia_brg_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF
   * - ``final.sdc``
     - Functional constraints as the flow read them
   * - ``final.odb``
     - OpenROAD database of the final layout

Each Liberty model is written in an OpenROAD session of its own with only
its corner loaded, because with both corners loaded the fast model took the
slow clock-to-output and would hide hold misses at the top. The models are
written from the SDC without its ``set_driving_cell`` line, so that the
driver of the clock port is not counted into every arc. The macros have a
typical view only, so every figure that passes through them is an
estimate.

Outline and pins
----------------

The die is 236.32 um wide and 329.12 um tall, with the core inset by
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
The insertion delays below are those of the final layout of run 023 with
its extracted parasitics, from the clock port to the clock pins, rising
edge.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - FF (ps)
     - SS (ps)
     - Registers that feed the macros, average
   * - core_clk
     - 227 to 364
     - 325 to 566
     - 275 ps at FF, 488 ps at SS
   * - fabric_clk
     - 62 to 101
     - 97 to 157
     -

The macros are clocked from an earlier branch of core_clk, 38 to 52 ps
ahead of the registers that feed them at FF. That offset is inside the
block, and the chip does not see it.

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
``test_mode`` passes the reset pins straight to the registers.

Power
-----

VDD and VSS enter through bumps on a 40 um array for each rail, with the
VSS array half a pitch off the VDD one, 48 bumps per rail. Each bump needs a
pad of at least 16 um square joined to every M7 strap of its rail beneath
it. The bump centres are those of ``signoff/foggia_brg.power.toml``, where
each pad shows as its feed points along the straps. On the bench's workload
the block draws 195.8 mW at TT (run 020). The SRAM macros take 144.8 mW of
it, their Liberty power plus the specification's full-load figures of 3, 2
and 3 mW per tag, payload and buffer macro.

The static drop inside the block is 2.3% on VDD and 1.8% on VSS with those
pads (run 020). The chip's share of the drop budget is what is left of the
3% after these figures, since the drops of the levels add.

Not signed off
--------------

The block is not yet signed off. The open items, each with its figure, are
listed in ``signoff/pending`` and summarized in the README. The chip team
should expect setup misses of up to 82 ps into the tracker's payload arrays
and the read-return buffers at SS, and 13 pins over the slew limit at SS,
until they are closed. Hold is met at every corner.
