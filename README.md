# Foggia-BRG

Foggia-BRG is the CXL.mem interleave bridge of a dual-port memory expander.
It takes M2S Req and RwD messages from two x8 CXL ports, decodes them with
the host-programmed HDM decoder, tracks every 64-byte line in flight in a
banked tracker, and issues them to four DDR5 channel controllers. It is one
flat block on ASAP7 with M8 and M9 removed, at 900 MHz, with 24 SRAM macros.
The design is not signed off.

![Routed layout of run 041 after both ECO rounds, the swaps, the relocation stage and the launch clock swaps, without fill and tap cells: macros red, standard cells blue](doc/layout_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the DEF of run
041's final database.

## Status

The RTL is frozen at the commit that declares it (see "RTL freeze" in the
specification), with two groups of changes since, both listed there. The
tracker banks read the payload of the completion they offer whenever the
port is free, which took the worst setup path of run 023 out of the design.
Then three defects seen at the ports with legal input were mended: the
tracker's decoder copy is registered from the core's next value, so every
request is decoded with one whole setting; completions whose port's link
withholds S2M credits park in their tracker entries instead of holding the
other port's; and the CREDIT shadows read 0 during a core reset and never
take a snapshot from before a fabric reset. The bench runs decoder_load and
credit_stall,credit_shadows fail without these mends. They add 315 um2 of
cells after synthesis (14,191 to 14,506 um2). From run 024 the layout takes
the outline derived at the freeze, a core of 222.8 um by 311.9 um (die
227.1 um by 316.2 um, 71,824 um2), 50% full at placement.

The mended RTL was laid out by run 037, a `make signoff` of commit 48f8a21
from an empty build folder. Runs 038 to 041 each took the earlier run's
stages by their input hashes and made only what had changed. Run 039 moved
two detour cells in a relocation stage and routed again (setup at SS
-120.8 ps before it, -8.2 ps after). Run 040 ran the clock tree stage again
with the shift SDC that holds core_rst_n high, which wrote the same
database, so every miss of the shift mode went away on the same layout.
Run 041 (commit 5f64b2e) added a launch clock swap stage, which brought the
clock of the last failing path's launching register 6.7 ps earlier at SS,
and ran the own checks, the views and the whole sign-off run: SIGNOFF OPEN,
27 checks passed, with only goals open on the read-return figure under its
pending row. The design is therefore not signed off. The rows below come
from run 041 unless they name another. `make signoff` also fails on the
clock tree stage's own check (bank 5's arrays, see the macro clock row).
Runs are recorded in `runs/`, and `signoff/pending` lists the open item
with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C | met at sign-off | met: +1.9 ps, mem3_rsp_data[39] to member3.response_data[295]_reg (run 039: -8.2 ps on read_buffer0 wd_in[201]; run 038: -120.8 ps on 9 endpoints) | run 041 sign-off slack check |
| Hold, both modes | met at sign-off | met: +1.1 ps at SS, +2.4 ps at TT, +3.0 ps at FF, worst scan_in[12] to mem3_req_data[244]_reg/SI (run 038: -0.084 ps at SS there) | run 041 sign-off slack check |
| Shift mode | met at sign-off | met: setup +663.0 ps at SS, removal +72.1 ps at FF on fabric_rst_n; core_rst_n is held high (run 039 under the earlier shift SDC: setup -4.87 ns and recovery -4.51 ns on core_rst_n's fabric_clk paths) | run 041 sign-off slack check |
| core_rst_n removal | met | timed in no mode (run 039, under the earlier shift SDC: +54.4 ps at FF) | run 039 sign-off slack check |
| Slew and capacitance | Liberty and SDC limits | met: slew at most 281.2 ps at SS against 320 ps, capacitance at most 17.3 fF against 23.0 fF | run 041 sign-off electrical check |
| Clock slew | sign-off's limit, 60 ps at TT | met: 36.4 ps at TT at regs.base[11]_reg/CLK (run 035: 87.0 ps); macro clock pins at most 71.3 ps at TT | run 041 sign-off clocks check; run 041 `scripts/check_clock_tree.tcl` |
| Macro clock ahead of its registers at FF | at least 35 ps (DR12) | 36.5 to 49.8 ps on the final layout (83.8 to 123.2 ps at SS); on the tree stage's database bank 5's arrays stood 31.4 and 34.0 ps ahead, and that check failed | run 041 `scripts/check_clock_tree.tcl`, extracted, and on the tree stage |
| Port registers against the mean clock arrival | within 55.5 ps (5% of the period) | 40.3 ps at SS, worst ingress0.req_boundary[62]_reg | run 041 sign-off clocks check |
| Issue latency without contention | at most 7 cycles | 6 | run 041 sign-off goals (`+test=latency`) |
| M2S Req accepts per 1,000 cycles | at least 1,996 | 2,000 | run 041 sign-off goals |
| DRS lines per 1,000 cycles | at least 998 | 735 (missed; four structures tried, cause counted) | run 041 sign-off goals; counts from run 025 |
| Bench, coverage, mutants | pass | bench 16 of 16, coverage 5 of 5, mutants 5 of 5 (survivors listed under known weaknesses) | run 041 sign-off; `.ci/run` on commit 5f64b2e in a fresh clone with an empty HOME |
| Proofs, crossings, gate-level runs | pass | equiv 6 of 6, rtl 6 of 6, structure 7 of 7, crossings 8 of 8, gatesim 24 of 24 on the routed netlist | run 041 sign-off checks |
| Protocol models | pass | every model passes and every rule taken out gives its counterexample | `make model` at 95125fd |
| Standard cells | about 50,000 planned | 114,100 after synthesis, 145,282 on the final layout | run 037 synthesis; run 041 layout check |
| Utilization | 50% at placement | 50% placed, 54.4% on the final layout (fill left out) | run 037 placement; run 041 layout check |
| SLVT share | at most 32% | 2.6% of 145,282 cells | run 041 layout check |
| Die area | at most 71,900 um2 | 71,824 um2 | run 041 sign-off size check |
| Grid share of M6 and M7 tracks | at most 30% | M6 26.3% (1,280 of 4,873 tracks), M7 26.6% (924 of 3,480) | run 041 layout check |
| No geometry above M7 | none | none in 1,755,759 shapes | run 041 GDS layer check |
| Global and detailed routing | no overflow, no violation | 0 overflow and 0 violations after the first route, each ECO round and the relocation stage's route (the launch clock swaps route nothing) | runs 037 and 039 stage logs |
| DRC | no class beyond a stock block's | pass | run 041 sign-off drc check |
| LVS | pins on their nets | pass (metal traced to cell pins; the kit has no device deck) | run 041 sign-off lvs check |
| Placement, grid, parasitics, corners | pass | pass | run 041 sign-off checks |
| Macros, routing, exceptions, constraints, SDC | pass | pass | run 041 sign-off checks |
| Hand-off views | GDS, LEF on M1 to M7, Liberty, netlist, SPEF, SDC | every view check passes; the Liberty models time every port within +1.7 ps setup and -1.5 ps hold of the flat block at SS and +1.6 and -1.6 ps at FF (tolerance 5 ps) | run 041 `make views` |
| Power | figure for the IR check | 196.7 mW at TT on the bench's workload | run 041 sign-off power check |
| Static IR drop | within 3% per rail | VDD 1.77% (12.4 mV), VSS 1.81% (12.7 mV), with the feed points of the derived outline | run 041 sign-off ir check |

Open items are listed in `signoff/pending`. The read workload (port 0 reads
device lines 0, 2, 4 and so on and port 1 lines 1, 3, 5, in order, at four
ways of 256 B with HDM_TARGET 0x3210, members answering in random order
after 2 to 6 cycles, counted over 4,000 cycles from cycle 300 of the stream)
misses its target because the read-return buffers' fixed phase gives each
port one write slot per line time, its DRS rate, and the members, which take
a new line only every four cycles and offer only their oldest line, leave 21%
and 32% of those slots unused (counted with `make read-counts`, run 025). Four
structures were tried; the best within the area that the outline leaves
reached 798 lines per 1,000 cycles, and none entered the design.

Run 035, the last complete run on the RTL before the mends, met setup, slew
and capacitance at sign-off and missed hold by 3.4 ps at FF and clock slew
(87.0 ps at TT) on one register that the tree builder had hung on a trunk
net. The tree stage now moves such registers to a leaf net, and the ECO
repairs hold with a 10 ps margin: on the mended RTL's layouts clock slew is
32.1 and 36.4 ps at TT (runs 038 and 039), and hold is met in every corner in runs 039
to 041. Run 039 left one write data input of read_buffer0 at -8.2 ps at
SS: member 0's response read pointer selects the data through a mux whose
AO21 drives 21.8 fF over a long wire, then an AOI22 that the relocation
stage left in place because its other inputs had only 58 ps, and seven wire
repeaters to the macro, every cell already SLVT. In run 041 the launch
clock swaps took the read pointer's leaf buffer and the buffer above it to
SLVT, and the path met with 6.5 ps (record 041).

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
hold with a 10 ps margin, puts HB1 delay cells ahead of the hold endpoints
that repair leaves under that margin,
and repairs slew again. The first round routes every net again, globally
and in detail. The second keeps the global route of every net that it
leaves alone; in run 035 it lost 22 ps of setup between its estimates and
the route (14 ps in run 032, 51 ps in run 030's full reroute). The database is written
before extraction, and a fill stage swaps the branch buffers of branches
under 35.5 ps to SLVT. The swap stage takes the better round by setup WNS
and swaps cells between LVT and SLVT, which share a footprint, so no net
is routed again: the clock driver of a register over 55 ps of clock slew
at SS, cells on failing setup paths to SLVT and cells on failing hold paths
to LVT. A relocation stage follows on the swapped database
(`flow/eco_relocate.tcl`, in `build/backend/eco3`): on each path that
misses setup at SS by more than 25 ps on placement estimates, it moves a
cell whose way from its critical driver to its loads is at least 50 um
longer than the straight way, when its other inputs have 250 ps of slack,
feeds those inputs through a buffer left at the cell's old place, searches
again, and then runs the route, fill and swap stages once more. On run 037's
layout every setup miss ran through one such AO21 of bank 7, and the next
ones through bank 6's. Last, a launch clock swap stage
(`flow/eco_skew.tcl`) takes the clock buffers above the launching register
of each setup miss left at SS to SLVT, from the leaf up to three levels,
and keeps a swap only where the setup TNS improves, the hold WNS falls by
no more than 0.05 ps and every macro branch stays 36 ps ahead at FF. The earlier ECO, which timed on an incremental global
route, stopped on run 024's database (EST-0005).

The macro branch wires carry BUFx12 repeaters at most 50 um apart, and the
clock tree stage moves port registers' clock drivers only onto tree nets
without register loads, which the global router keeps on M4 and M5 as the
stages estimate them. For the same reason it moves any register that the
tree builder hangs on a net of clock buffers to the nearest leaf net below
that net. On run 024's routed layout, without either, the macro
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
how members share a write buffer, the mutant that lets an armed park move
a tracker bank's offer turn survives, because it only changes which of two
ready completions of different lines goes first, an order the
specification leaves free, and the scan simulation uses its own models
of the scan flop and clock gate, because the kit's models ran every chain at
about half its length in Verilator's zero-delay clock tree. The shift test
cannot see two flops of one chain swapped, since length and polarity stay.
The bench drives every input pin from its own process, because Verilator
does not wake combinational logic after a write made inside a class
function; before that the gate-level runs of the scan netlist failed.
The decoder_load test finds a mixed decode only when a message reaches the
pins in the cycle of the load, which its sweep of 354 commits at random
fabric phases did in every seed tried, but a change of pipeline timing could
make it miss. credit_shadows watches the credit crossing on a second copy of
``brg_core_ctrl`` and ``brg_regs`` inside the bench, because the bench does
not reach into the design, so that copy must follow their ports, and it
takes a rise of the acknowledge as the shadow load. credit_stall's waiter
case uses one line in one bank, its trickled-credit bound of 300 cycles was
met with 33 cycles to spare over 31 seeds, and its check of one DRS per
credit has not been seen to fail. Main's shift SDC holds core_rst_n high, so
core_rst_n's removal is now timed in no mode (the functional SDC bounds the
reset ports' recovery by a core period and leaves their hold out; run 039's
shift mode read +54.4 ps of removal at FF under the earlier SDC). The
relocation stage chooses its moves on placement estimates, and only the
route after it shows what they gained. The launch clock swaps time at SS and FF only,
and shift each register below a swapped buffer, so a swap can take setup
from paths into those registers that the stage does not weigh beyond the
TNS. The clock tree stage's own check fails on bank 5's arrays (31.4 and
34.0 ps ahead at FF against 35), which the ECO rounds bring to 36.6 and
40.0 ps on the final layout, so `make signoff` fails on that check. The bench's link, member and AHB models
act at edge 3 after a reset release, which *Foggia-BRG specification*
(Resets) now forbids to senders, and pass only because the bench keeps each
reset pin change 50 ps away from every clock edge.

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
(placement with repair), `make model` (Murphi models, outside CI, about eleven
minutes), `make backend` (scan chains, clock tree, global and detailed
routing, two rounds of the timing ECO on extracted parasitics, the
threshold swap stage, the relocation stage with its route, fill and swaps,
the launch clock swaps, the hand-off views and the project's layout checks), `make backend-eco` (the back end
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
