# Foggia-BRG

Foggia-BRG is the CXL.mem interleave bridge of a dual-port memory expander.
It takes M2S Req and RwD messages from two x8 CXL ports, decodes them with
the host-programmed HDM decoder, tracks every 64-byte line in flight in a
banked tracker, and issues them to four DDR5 channel controllers. It is one
flat block on ASAP7 with M8 and M9 removed, at 900 MHz, with 24 SRAM macros.
The design is not signed off.

![Routed layout of run 023 without fill and tap cells: macros red, standard cells blue](doc/layout_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the final DEF of
run 023.

## Status

The RTL is frozen at the commit that declares it (see "RTL freeze" in the
specification): 17,540 um2 of standard cells and 17,211 um2 of macros after
placement, which at 50% utilization and a 1.4 height-to-width ratio give a
core of 222.8 um by 311.9 um (die 227.1 um by 316.2 um). The layout still uses
the 232 um by 324.8 um core on which placement was closed.

The latest database is that of run 023 (commit 4845c20): run 019's routed
design through two rounds of the timing ECO to the hand-off views. The last
whole sign-off run, `make signoff` in run 021 on run 019's database (commit
48627de), ended in SIGNOFF FAIL with routing, DRC, LVS and clocks failed and
slack, electrical, IR and goals open. Its routing, DRC and LVS failures came
from the ECO route writing its database after extraction, which dropped the
router's patches, and its IR miss from one feed point a bump. Both are fixed,
and the layout checks were then run on run 023 with `signoff run --only`.
Figures name the run that made them; runs are recorded in `runs/`, and
`signoff/pending` lists every miss with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | met at sign-off | -81.9 ps, 18 of 46,700 endpoints (TNS -0.17 ns), into bank 1's payload array | run 023 sign-off slack check |
| Hold, both modes | met at sign-off | met at SS, TT and FF | run 023 sign-off slack check |
| Removal in the shift mode, output budgets | met | met | run 023 sign-off slack check |
| Slew and capacitance | Liberty and SDC limits | slew: 13 pins over 320 ps at SS (worst 333 ps), none at TT and FF; capacitance met | run 023 sign-off electrical check |
| Clock slew | sign-off's limit, 60 ps | 60.124 ps at TT at one fabric_clk register (missed) | run 021 sign-off clocks check, run 019's database |
| Macro clock ahead of its registers at FF | at least 35 ps (DR12) | 38.2 to 51.8 ps on the final layout (33.9 ps after the tree on estimated wires) | run 023, `scripts/check_clock_tree.tcl` with the extracted SPEF |
| Port registers against the mean clock arrival | within 55.5 ps (5% of the period) | worst clock net 19.7 ps at SS, estimated wires | run 014 clock tree stage |
| Issue latency without contention | at most 7 cycles | 6 | run 021 sign-off bench check (`+test=latency`) |
| M2S Req accepts per 1,000 cycles | at least 1,996 | 2,000 | run 021 sign-off bench check |
| DRS lines per 1,000 cycles | at least 998 | 735 (missed) | run 021 sign-off goals check |
| Bench, proofs, crossings | pass | bench 14 of 14, equiv and rtl 6 of 6 each, crossings 8 of 8, structure 7 of 7, sdc, constrained and exceptions pass | run 021 sign-off |
| Gate-level runs of the final netlist | pass | 20 of 20 | run 023 sign-off gatesim check |
| Line and branch coverage | 90% each | pass (two exclusions with reasons) | run 021 sign-off |
| Mutants | 26 of 30 overall, 14 of 20 in control | pass (one survivor: a write buffer arbiter's reset order) | run 021 sign-off |
| Four-state reset check | no unknown control output | pass | `make xcheck`, run 021 |
| Standard cells | about 50,000 planned | 111,575 after synthesis; size check passes | run 021 sign-off |
| Utilization | 50% | 48.7% of the core with 135,618 cells, fill left out | layout check, run 023 |
| Grid share of M6 and M7 tracks | at most 30% | M6 26.2% (1,330 of 5,071 tracks), M7 26.6% (966 of 3,625) | layout check, run 023 |
| SLVT share | at most 32% | 2.5% of 135,618 cells | layout check, run 023 |
| No geometry above M7 | none | none in 1,690,492 shapes | GDS layer check, run 023 |
| Scan shift through all 16 chains | every chain shifts | pass on the final netlist (16 chains over 1,671 cycles) | `make scan-sim`, run 023 |
| Detailed routing | no violation | 0 after both ECO routes, 1.94 m of wire, no antenna violation; sign-off routing check passes | run 023 ECO route and sign-off routing check |
| DRC | no class beyond a stock block's | pass | run 023 sign-off drc check |
| LVS | pins on their nets | pass (metal traced to cell pins; the kit has no device deck) | run 023 sign-off lvs check |
| Power | figure for the IR check | 196 mW at TT on the bench's workload | run 023 sign-off power check |
| Static IR drop | within 3% per rail | VDD 2.3% (16.3 mV at bank 4's tag array), VSS 1.8%, each bump fed over its 16 um pad | run 023 sign-off ir check |

Open items are listed in `signoff/pending`. The read workload misses its
target because the bench's members return ready responses in random order,
so a member's line for one port blocks its lines for the other port while
each read-return buffer only drains at its egress rate. Three structures were
tried (`signoff/pending` gives their figures).

The timing ECO runs twice, each round on the routed and filled database of
the one before. A round measures the macro branches on the routed wires and
adds delay cells to those more than 45 ps ahead at FF, runs repair_design
for slew on placement estimates, repairs setup and then hold, and puts HB1
delay cells ahead of the hold endpoints that repair leaves. Every net is
then routed again from its guides, the database is written before
extraction, and a fill stage swaps the branch buffers of branches under
38 ps to SLVT. Two rounds met hold and cut the slew misses from 429 pins
to 13. Setup is still missed at bank 1's payload chip enable, which each
round met on estimated wires and missed after the reroute, because a
resized driver's net is estimated from the global route with far less wire
than the detailed route gives it. The static IR drop came from feeding each
bump into one M7 strap at one point. Fed over its 16 um pad, on every strap
of its rail beneath it, the layout drops 2.3% and 1.8% (runs 020 and 023),
and the integration notes require that pad of the chip's bump plan. The
netlist is still about twice the planned size.

Every own check was seen to fail on its bad input with `make check-cases`:
the GDS layer check on an M8 shape, the clock tree check on a late macro and
on a slew limit no pin meets, the floorplan check on six faults from
`tests/cases/floorplan_faults.tcl` (SLVT share, grid share, utilization, a
flop without scan, a scan enable off `scan_en`, a pin on the wrong edge) and
the scan simulation on a cut chain. The issue latency is a bench figure that
the sign-off command holds to its limit. Clock skew and insertion are
reported by `scripts/check_clock_tree.tcl`, which fails only on the macro
offset and a clock slew limit, since the specification sets no other bound
on them. On the final layout of run 023 the GDS layer check, the clock tree
check and the layout check of `scripts/check_floorplan.tcl` pass, and so
does the scan shift simulation of its netlist. The clock tree check after
the tree, on estimated wires, fails (bank 4's payload array 33.9 ps ahead at
FF).

Known weaknesses of the tests: the bench's pair and waiter cases assume eight
banks, its commit case allows 24 cycles for the request to cross (an estimate,
not a figure of the specification), the mutant that inverts the reset order
of a write buffer's arbiter survives, because the specification sets no rule for
how members share a write buffer, and the scan simulation uses its own models
of the scan flop and clock gate, because the kit's models ran every chain at
about half its length in Verilator's zero-delay clock tree. The shift test
cannot see two flops of one chain swapped, since length and polarity stay.
The bench drives every input pin from its own process, because Verilator
does not wake combinational logic after a write made inside a class
function; before that the gate-level runs of the scan netlist failed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `foggia_brg` |
| `sram/` | behavioural models of the three macros |
| `tb/` | self-checking top-level bench, four-state reset check in `tb/xcheck/`, scan shift bench in `tb/scan/` |
| `model/` | transaction-level reference model (Python), Murphi protocol models in `model/murphi/` |
| `tests/cases/` | bench vectors generated by `model/gen_cases.py`, bad inputs for the clock tree, GDS layer, floorplan and scan checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | Yosys and OpenROAD stage scripts, the seven-metal technology script, CI checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, all installed on
the build machine, with the ASAP7 platform under `$FLOW_HOME`. `make model`
needs `rumur` (Debian package) and a C compiler.

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks (lock, design, bench, coverage, mutants), the flow through global
placement with its stage and floorplan checks, `signoff run --early` on the
placed database and the four-state check. Other targets: `make flow-place`
(placement with repair), `make model` (Murphi models, outside CI, about eight
minutes), `make backend` (scan chains, clock tree, global and detailed
routing, two rounds of the timing ECO on extracted parasitics, the hand-off
views and the project's layout checks), `make backend-eco` (the back end
through both ECO rounds), `make scan-sim` (the shift simulation of the final
netlist), `make check-cases` (every own check on its bad inputs, each
expected to fail), `make power-sources` (rewrites the bump feed points in
`signoff/foggia_brg.power.toml`) and `make signoff` (the whole back end, every
own check and the sign-off run; it runs all of them even after a failure and
then fails if any did).

The hand-off views are in `build/backend/`: `final.gds`, `final.lef` (M1 to
M7), `final.v`, `final_slow.spef` and `final_fast.spef`,
`foggia_brg_slow.lib` and `foggia_brg_fast.lib` (timing models, one session
per corner, written without the SDC's input driving cell), `final.sdc` (the
functional constraints as the flow read them) and `final.odb`. The technology
script is `scripts/make_platform.py`. The integration notes in `doc/` give
the outline, pins, clock insertion, port budgets, scan and the bump pads
that the chip must provide.

`build/` holds every output and is not committed.
