# Foggia-BRG

Foggia-BRG is the CXL.mem interleave bridge of a dual-port memory expander.
It takes M2S Req and RwD messages from two x8 CXL ports, decodes them with
the host-programmed HDM decoder, tracks every 64-byte line in flight in a
banked tracker, and issues them to four DDR5 channel controllers. It is one
flat block on ASAP7 with M8 and M9 removed, at 900 MHz, with 24 SRAM macros.
The design is not signed off.

![Routed layout of run 019 without fill and tap cells: macros red, standard cells blue](doc/layout_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the final DEF of
run 019.

## Status

The RTL is frozen at the commit that declares it (see "RTL freeze" in the
specification): 17,540 um2 of standard cells and 17,211 um2 of macros after
placement, which at 50% utilization and a 1.4 height-to-width ratio give a
core of 222.8 um by 311.9 um (die 227.1 um by 316.2 um). The layout still uses
the 232 um by 324.8 um core on which placement was closed.

The latest database is that of run 019 (commit b5af792), which `make` built
from an empty build folder through the timing ECO to the hand-off views. The
sign-off command has not yet given a whole-run verdict on it: the checks in
the table were run with `signoff run --only`. The last whole run (run 016, on
run 015's database before the ECO) stopped before its report after about
five hours. Figures name the run that made them; runs are recorded in
`runs/`, and `signoff/pending` lists every miss with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | met at sign-off | -28.0 ps, 45 of 46,700 endpoints (TNS -0.36 ns), into bank 0's payload array | run 019 sign-off slack check, after the ECO |
| Hold, both modes | met at sign-off | -14.6 ps at FF (95 endpoints), -12.4 ps at SS (22), all on member response inputs | run 019 sign-off slack check |
| Removal in the shift mode | met | met (delay cells ahead of the core reset synchronizer) | run 019 sign-off slack check |
| Output budget, member ready | met | met | run 019 sign-off slack check |
| Slew and capacitance | Liberty and SDC limits | slew: 429 pins over 320 ps at SS (worst 421 ps), 6 at TT, 3 at FF; capacitance met | run 019 sign-off electrical check |
| Macro clock ahead of its registers at FF | at least 35 ps (DR12) | 39.4 to 55.6 ps on the final layout (33.9 ps after the tree on estimated wires) | run 019, `scripts/check_clock_tree.tcl` with the extracted SPEF |
| Port registers against the mean clock arrival | within 55.5 ps (5% of the period) | worst clock net 19.7 ps at SS, estimated wires | run 014 clock tree stage |
| Issue latency without contention | at most 7 cycles | 6 | bench `+test=latency` |
| M2S Req accepts per 1,000 cycles | at least 1,996 | 2,000 | bench `+test=accepts` |
| DRS lines per 1,000 cycles | at least 998 | 735 (missed) | bench `+test=workload` |
| Bench, gate-level runs, proofs | pass | bench 14 of 14, gatesim 20 of 20 on the routed netlist, equiv and rtl 6 of 6 each, crossings 8 of 8, structure 7 of 7 | run 015 sign-off (before the ECO) |
| Line and branch coverage | 90% each | 100% and 100% (two exclusions with reasons) | run 015 sign-off |
| Mutants | 26 of 30 overall, 14 of 20 in control | pass (one survivor: a write buffer arbiter's reset order) | run 015 sign-off |
| Four-state reset check | no unknown control output | pass | `make xcheck` |
| Standard cells | about 50,000 planned | 111,599 (14,207 um2) after synthesis; size check passes | run 012 synthesis, run 015 sign-off |
| Utilization | 50% | 46.2% after placement at 232 um by 324.8 um | floorplan check, run 012 |
| Grid share of M6 and M7 tracks | at most 30% | M6 26.2% (1,330 of 5,071 tracks), M7 26.6% (966 of 3,625) | layout check, run 019 |
| SLVT share | at most 32% | 2.5% of 135,004 cells | layout check, run 019 |
| No geometry above M7 | none | none in 1,542,994 shapes | GDS layer check, run 019 |
| Scan shift through all 16 chains | every chain shifts | pass on the final netlist (16 chains over 1,671 cycles) | `make scan-sim`, run 019 |
| Detailed routing | no violation | 0 after the ECO's route, 1.94 m of wire, no antenna violation | run 019 ECO route |
| DRC | no class beyond a stock block's | pass (159 of 792 windows; 114,310 markers in 13 rules that stock blocks break too) | run 015 sign-off (before the ECO) |
| LVS | pins on their nets | pass (metal traced to cell pins; the kit has no device deck) | run 015 sign-off (before the ECO) |
| Power | figure for the IR check | 195.8 mW at TT on the bench's workload | runs 019 and 020 sign-off power check |
| Static IR drop | within 3% per rail | VDD 2.3% and VSS 1.8%, both at tag arrays, with each bump fed over its 16 um pad (4.6% and 3.7% with one point a bump, run 019) | run 020 sign-off ir check on run 019's layout |

Open items are listed in `signoff/pending`. The read workload misses its
target because the bench's members return ready responses in random order,
so a member's line for one port blocks its lines for the other port while
each read-return buffer only drains at its egress rate. Three structures were
tried (`signoff/pending` gives their figures).

The ECO now brings every macro branch into the window of DR12 on the
routed wires. The tree stage judges the branches on wires estimated at M5,
and the router later puts some of them on M3 to M5, so they move by up to
50 ps. The ECO measures them again on the routed wires, adds delay cells to
those more than 50 ps ahead and swaps the branch buffers of those under
38 ps to SLVT. Its setup repair stops 28 ps short on paths into the tracker
arrays, and its hold repair 15 ps short on the member response inputs. In
run 018 the ECO had read the SDC, and with it the registers' mean clock
arrival from which the port budgets count, before its SPEF, so its hold
repair saw a fifth of the miss. The slew misses lie on long signal nets at
SS, and no repair_design runs on the routed database yet (RSZ-0074). The
static IR drop of run 016 peaked in the first row above the lower buffer
pairs, whose rail had no via stack to the M5 straps. The grid now stops
1 um from the macros, half the placement halo, and the peak moved to the
tag arrays. There the drop came from feeding each bump into one M7 strap at
one point. Fed over its 16 um pad, on every strap of its rail beneath it,
the same layout drops 2.3% (run 020), and the integration notes require that
pad of the chip's bump plan. The netlist is still
about twice the planned size.

Every own check was seen to fail on its bad input with `make check-cases`:
the GDS layer check on an M8 shape, the clock tree check on a late macro and
on a slew limit no pin meets, the floorplan check on six faults from
`tests/cases/floorplan_faults.tcl` (SLVT share, grid share, utilization, a
flop without scan, a scan enable off `scan_en`, a pin on the wrong edge) and
the scan simulation on a cut chain. The issue latency is a bench figure that
the sign-off command holds to its limit. Clock skew and insertion are
reported by `scripts/check_clock_tree.tcl`, which fails only on the macro
offset and a clock slew limit, since the specification sets no other bound
on them. On the final layout of run 019 the GDS layer check, the clock tree check
and the layout check of `scripts/check_floorplan.tcl` pass (utilization
48.6% without fill, SLVT 2.5% of 135,004 cells), and so does the scan shift
simulation of its netlist. The clock tree check after the tree, on estimated
wires, fails (bank 4's payload array 33.9 ps ahead at FF).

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
routing, the timing ECO on extracted parasitics, the hand-off views and the
project's layout checks), `make backend-eco` (the back end up to the ECO's
routed database), `make scan-sim` (the shift simulation of the final netlist),
`make check-cases` (every own check on its bad inputs, each expected to fail),
`make power-sources` (rewrites the M7 feed points in
`signoff/foggia_brg.power.toml`) and `make signoff` (the whole back end, every
own check and the sign-off run; it runs all of them even after a failure and
then fails if any did).

The hand-off views are in `build/backend/`: `final.gds`, `final.lef` (M1 to
M7), `final.v`, `final_slow.spef` and `final_fast.spef`,
`foggia_brg_slow.lib` and `foggia_brg_fast.lib` (timing models, one session
per corner, written without the SDC's input driving cell), `final.sdc` (the functional constraints as the flow read them)
and `final.odb`. The technology script is `scripts/make_platform.py`.

`build/` holds every output and is not committed.
