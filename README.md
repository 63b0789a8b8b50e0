# Foggia-BRG

Foggia-BRG is the CXL.mem interleave bridge of a dual-port memory expander.
It takes M2S Req and RwD messages from two x8 CXL ports, decodes them with
the host-programmed HDM decoder, tracks every 64-byte line in flight in a
banked tracker, and issues them to four DDR5 channel controllers. It is one
flat block on ASAP7 with M8 and M9 removed, at 900 MHz, with 24 SRAM macros.
The design is not signed off.

![Routed layout of run 032 after both ECO rounds, without fill and tap cells: macros red, standard cells blue](doc/layout_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the DEF of run
032's final database.

## Status

The RTL is frozen at the commit that declares it (see "RTL freeze" in the
specification), with one change since: the tracker banks read their
completion head's payload whenever the port is free, which took the worst
setup path of run 023 out of the design. From run 024 the layout takes the
outline derived at the freeze, a core of 222.8 um by 311.9 um (die 227.1 um
by 316.2 um, 71,824 um2), 49.8% full at placement.

The latest complete run is run 032 (commit c18d4de), a `make signoff` in a
build folder that held run 030, whose stages through the detailed route had
the same input hashes and were kept. It ran both ECO rounds again, every own
check, the hand-off views and the whole sign-off run, recorded in
`runs/signoff.csv`. It is not a run from an empty build folder. The figures
below come from that run and from the project's own checks on the same
database, unless a row names another run. The run ended in SIGNOFF FAIL.
24 checks passed, slack, clocks and electrical failed, and goals stayed
open on the read-return figure. The removal and capacitance misses of run
030 are gone, so their pending rows failed as stale and have been taken
out of the list.

Main has moved on since c18d4de, and no run of main has gone from an empty
build folder through sign-off. The threshold swap stage that now follows
the ECO rounds met setup at sign-off on run 032's database (run 033, slack
and electrical checks only). The tree stage no longer moves a buffer that
drives other clock buffers, and the global route stage times on raised
capacitance (run 034, a trial through the detailed route). Figures name the
run that made them; runs are recorded in `runs/`, and `signoff/pending`
lists every miss with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | met at sign-off | -20.6 ps, 25 of 46,700 endpoints (TNS -0.16 ns), all into read_buffer0's write data; +0.2 ps after the threshold swap stage | run 032 sign-off slack check; run 033 sign-off slack check |
| Hold, both modes | met at sign-off | -2.4 ps at FF, 4 of 46,698 endpoints, worst from the port cxl1_m2s_rwd_data[1]; met at TT and SS; -3.3 ps at FF on 2 endpoints after the swap stage | run 032 sign-off slack check; run 033 |
| Removal in the shift mode | met | met | run 032 sign-off slack check |
| Slew and capacitance | Liberty and SDC limits | slew: 2 pins at 320.6 ps against 320 ps at SS, both modes, met at TT and FF; capacitance met | run 032 sign-off electrical check |
| Clock slew | sign-off's limit, 60 ps at TT | the sign-off clocks check fails on one pin, ingress1.buffer_write_data[177]_reg/CLK at 60.5 ps at TT in both modes; the own check reads register clock pins at most 60.5 ps at TT (66.0 ps at SS, the one register on a level-6 tree net), 59.1 ps at TT after the swap stage, and macro clock pins 79.7 ps at TT | run 032 sign-off clocks check and `scripts/check_clock_tree.tcl` with the extracted SPEF; run 033 |
| Macro clock ahead of its registers at FF | at least 35 ps (DR12) | 35.7 to 59.7 ps on the final layout (55.5 to 135.5 ps at SS) | run 032 `scripts/check_clock_tree.tcl`, extracted |
| Port registers against the mean clock arrival | within 55.5 ps (5% of the period) | worst clock net 24.1 ps at SS, estimated wires | run 030 clock tree stage, kept in run 032 |
| Issue latency without contention | at most 7 cycles | 6 | run 032 sign-off goals (`+test=latency`) |
| M2S Req accepts per 1,000 cycles | at least 1,996 | 2,000 | run 032 sign-off goals |
| DRS lines per 1,000 cycles | at least 998 | 735 (missed; four structures tried, cause counted) | run 032 sign-off goals; counts from run 025 |
| Bench, coverage, mutants | pass | bench 14 of 14, coverage 5 of 5, mutants 5 of 5 | run 032 sign-off checks |
| Proofs, crossings, gate-level runs | pass | equiv and rtl 6 of 6 each, structure 7 of 7, crossings 8 of 8, gatesim 20 of 20 on the routed netlist | run 032 sign-off checks |
| Protocol models | pass | every model passes and every rule taken out gives its counterexample | `make model` at 898b6b7 |
| Standard cells | about 50,000 planned | 121,452 placed, 137,374 after both ECO rounds | run 030 placement (kept in run 032), run 032 layout check |
| Utilization | 50% at placement | 50% placed, 53.0% after both ECO rounds (fill left out) | run 030 placement, run 032 layout check |
| SLVT share | at most 32% | 1.9% of 137,374 cells | run 032 layout check |
| Die area | at most 71,900 um2 | 71,824 um2 | run 032 sign-off goals |
| Grid share of M6 and M7 tracks | at most 30% | M6 26.3% (1,280 of 4,873 tracks), M7 26.6% (924 of 3,480) | run 032 layout check |
| No geometry above M7 | none | none in 1,691,593 shapes | run 032 GDS layer check |
| Global and detailed routing | no overflow, no violation | 0 overflow and 0 violations after each ECO round; sign-off routing check passes | run 032 |
| DRC | no class beyond a stock block's | pass | run 032 sign-off drc check |
| LVS | pins on their nets | pass (metal traced to cell pins; the kit has no device deck) | run 032 sign-off lvs check |
| Placement, grid, parasitics, corners | pass | pass | run 032 sign-off checks |
| Macros | pass | pass | run 032 sign-off macros check |
| Hand-off views | GDS, LEF on M1 to M7, Liberty, netlist, SPEF, SDC | every view check passes; the Liberty models time every port within +1.6 ps setup and -1.4 ps hold of the flat block at SS and FF (tolerance 5 ps) | run 032 `make views` |
| Power | figure for the IR check | 195.7 mW at TT on the bench's workload | run 032 sign-off power check |
| Static IR drop | within 3% per rail | VDD 1.77% (12.4 mV), VSS 1.81% (12.7 mV), with the feed points of the derived outline | run 032 sign-off ir check |

Open items are listed in `signoff/pending`. The read workload misses its
target because the read-return buffers' fixed phase gives each port one
write slot per line time, its DRS rate, and the members, which take a new
line only every four cycles and offer only their oldest line, leave 21% and
32% of those slots unused (counted with `make read-counts`, run 025). Four
structures were tried; the best within the area that the outline leaves
reached 798 lines per 1,000 cycles, and none entered the design.

Run 032 went after the causes of run 030's misses, which its record lists
with their figures. What it left has these causes. Every setup miss ends at
read_buffer0's write data, from the members' response read pointers
through seven wire repeaters across the block. That macro's branch is held
against its earliest feeding register, which sits about 30 ps before the
mean of its 2,114 feeders at FF (run 030), while the worst paths start near
the mean. At SS its clock stands 116 ps ahead of the earliest feeder, and
further ahead of the registers that launch the worst paths. The hold
misses are port inputs into registers under the level-6 tree buffer that
the tree stage's port step had moved onto a later net. The two slew pins
are 0.6 ps over after a repair with a 10% margin. Main has a fix at each
cause since, none of them yet through a run from an empty build folder:
the swap stage (setup met at sign-off in run 033), the tree stage that no
longer moves such a buffer (run 034), and margins of 20% for slew and 5 ps
for hold in the ECO.

The timing ECO runs twice, each round on the routed and filled database of
the one before, and a threshold swap stage follows. A round times on the
SPEF of the routed database, with placement estimates for the nets it
changes at 1.2 times the platform's wire capacitance, the median gap to
extraction on run 030's nets of 60 to 200 um. It splits buffered tie nets,
adds the reset delay cells of both reset synchronizers and the port input
buffers, and brings each macro branch to 36 to 43 ps ahead at FF with delay
cells (in SLVT where LVT overshoots) or a move to an earlier tap of the
register tree. It then moves the loads of setup-failing paths ahead of hold
cells that their hold slack does not need, repairs slew with the scan
ports' case analysis lifted, repairs setup with a 10 ps margin and then
hold, puts HB1 delay cells ahead of the hold endpoints that repair leaves,
and repairs slew again. The first round routes every net again, globally
and in detail. The second keeps the global route of every net that it
leaves alone, and in run 032 it lost 14 ps between its estimates and the
route, where run 030's second round lost 51 ps. The database is written
before extraction, and a fill stage swaps the branch buffers of branches
under 35.5 ps to SLVT. The swap stage takes the better round by setup WNS
and swaps cells between LVT and SLVT, which share a footprint, so no net
is routed again: the clock driver of a register over 55 ps of clock slew
at SS, cells on failing setup paths to SLVT and cells on failing hold paths
to LVT. The earlier ECO, which timed on an incremental global route,
stopped on run 024's database (EST-0005).

The macro branch wires carry BUFx12 repeaters at most 50 um apart, and the
clock tree stage moves port registers' clock drivers only onto tree nets
without register loads, which the global router keeps on M4 and M5 as the
stages estimate them. On run 024's routed layout, without either, the macro
offsets at FF spread from 21 to 88 ps, and member 3's response registers
were clocked 107 ps after the mean. On run 029's they spread from 34.9 to
61.7 ps before its ECO.

Every own check was seen to fail on its bad input with `make check-cases`:
the GDS layer check on an M8 shape, the clock tree check on a late macro and
on a slew limit no pin meets, the floorplan check on seven faults from
`tests/cases/floorplan_faults.tcl` (SLVT share, grid share, utilization, an
outline other than the derived one, run by hand with the same commands on
run 024's placed database, a flop without scan, a scan enable off
`scan_en`, a pin on the wrong edge) and the scan simulation on a cut chain.
`make views-check-cases` shows each hand-off view check failing on its bad
input, and `make read-counts-case` the read-return count on a shifted
window. The floorplan check holds the core to the derived size and placement
utilization to 48.5 to 51.5% (46.5 to 51.5% after global placement, 48.5 to
56% on the routed layout, since buffers come later). Clock skew, insertion
and the worst clock slew at SS, TT and FF are reported by
`scripts/check_clock_tree.tcl`, which fails on the macro offset and on a
clock slew limit that the SDC sets. The issue latency is a bench figure that
the sign-off command holds to its limit.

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
routing, two rounds of the timing ECO on extracted parasitics, the
threshold swap stage, the hand-off views and the project's layout checks), `make backend-eco` (the back end
through both ECO rounds), `make views` (hand-off views and their checks),
`make read-counts` (idle DRS cycles of the read workload by reason),
`make scan-sim` (the shift simulation of the final
netlist), `make check-cases` (every own check on its bad inputs, each
expected to fail), `make power-sources` (rewrites the bump feed points in
`signoff/foggia_brg.power.toml`) and `make signoff` (the whole back end, every
own check and the sign-off run; it runs all of them even after a failure and
then fails if any did).

The hand-off views are written by `make views` into `build/views/` from
the final database: the GDS, a LEF abstract on M1 to M7, the netlist without
fill and tap cells, slow and fast SPEF, Liberty models at SS and FF with
their hold views (one session a corner, without the SDC's driving cell and
load), and the hand-off SDC of both modes. Each view has its own check,
and `make signoff` builds and checks them among the own checks. The
technology script is `scripts/make_platform.py`. The integration notes in
`doc/` give the outline, pins, clock insertion, port budgets, scan and the
bump pads that the chip must provide.

`build/` holds every output and is not committed.
