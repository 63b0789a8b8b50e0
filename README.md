# Foggia-BRG

Foggia-BRG is the CXL.mem interleave bridge of a dual-port memory expander.
It takes M2S Req and RwD messages from two x8 CXL ports, decodes them with
the host-programmed HDM decoder, tracks every 64-byte line in flight in a
banked tracker, and issues them to four DDR5 channel controllers. It is one
flat block on ASAP7 with M8 and M9 removed, at 900 MHz, with 24 SRAM macros.
The design is not signed off.

![Layout of run 014 after the clock tree and hold repair: macros red, standard cells blue](doc/layout_placed.png)

The picture is drawn by `scripts/layout_picture.py` from the clock tree
database of run 014.

## Status

The RTL is frozen at the commit that declares it (see "RTL freeze" in
`doc/spec.rst`): 17,540 um2 of standard cells and 17,211 um2 of macros after
placement, which at 50% utilization and a 1.4 height-to-width ratio give a
core of 222.8 um by 311.9 um (die 227.1 um by 316.2 um). The layout still uses
the 232 um by 324.8 um core on which placement was closed.

Figures name the run that made them; runs are recorded in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, placed | WNS no worse than -55 ps at placement | WNS -16.2 ps, TNS -0.02 ns after repair_timing (one endpoint) | run 014 placement |
| core_clk after the clock tree | met at sign-off | WNS -4.2 ps (one endpoint) after setup repair, -45.3 ps (TNS -0.17 ns) after 6,594 hold cells, estimated wires | run 014 clock tree |
| Macro clock ahead of its registers at FF | at least 35 ps (DR12) | 33.9 to 55.9 ps (missed by 1.1 ps on bank 4's payload array; 41.4 to 72.2 in run 012) | run 014, `make backend-clock-check` |
| Port registers against the mean clock arrival | within 55.5 ps (5% of the period) | worst clock net 19.7 ps at SS, estimated wires | run 014 clock tree stage |
| Issue latency without contention | at most 7 cycles | 6 | bench `+test=latency` |
| M2S Req accepts per 1,000 cycles | at least 1,996 | 2,000 | bench `+test=accepts` |
| DRS lines per 1,000 cycles | at least 998 | 735 (missed) | bench `+test=workload` |
| Bench runs (ten) | pass | pass | `signoff run --only bench` |
| Line and branch coverage | 90% each | 100% and 100% (two exclusions with reasons) | `make ci` |
| Mutants | 26 of 30 overall, 14 of 20 in control | pass, 29 of 30 and 20 of 20 (one survivor: a write buffer arbiter's reset order) | `make ci` |
| Four-state reset check | no unknown control output | pass | `make xcheck` |
| Constraints, both modes | sdc, constrained, exceptions | pass | `signoff run --early` on the global placement |
| Standard cells | about 50,000 planned | 111,599 (14,207 um2) after synthesis | run 012 synthesis |
| Utilization | 50% | 46.2% after placement at 232 um by 324.8 um | floorplan check, run 012 |
| Grid share of M6 and M7 tracks | at most 30% | M6 26.2% (1,330 of 5,071 tracks), M7 26.6% (966 of 3,625) | floorplan check, run 012 |
| SLVT share | at most 32% | 0.8% of 122,209 placed cells | floorplan check, run 012 |
| Scan shift through all 16 chains | every chain shifts | pass on the clock-tree netlist of run 012 | `make scan-sim` |
| Global route | no overflow, timing nearly met before detailed routing | no overflow after 50 iterations (956 edges in run 013, before the banks were stacked); setup -46.6 ps (TNS -0.29 ns), hold -2.1 ps after repair on global-route parasitics | run 014 global route stage |
| Detailed routing, IR drop, DRC, LVS, GDS layers | per specification | not reached: detailed routing of run 014's global route has not been run | run 014 |

Open items are listed in `signoff/pending`. The read workload misses its
target because the bench's members return ready responses in random order,
so a member's line for one port blocks its lines for the other port while
each read-return buffer only drains at its egress rate. Three structures were
tried (`signoff/pending` gives their figures).
Timing closes at placement and nearly after the clock tree, but hold repair
at the fast corner puts delay cells on the member response inputs and costs
up to 45 ps of setup at SS (run 014). Global routing left 956 overflowed edges, nearly all
where the open stretch of the read-return buffer column met the tag array of
bank 1 (run 013). With the tracker banks stacked at the column ends like the
buffer pairs, global routing ends with no overflow and -46.6 ps of setup after
repair (run 014), but detailed routing has not been run yet. There is no GDS,
no extracted timing and no sign-off run of the layout checks, IR drop, DRC
or LVS yet. The netlist is still about twice the planned
size.

Every own check was seen to fail on its bad input with `make check-cases`:
the GDS layer check on an M8 shape, the clock tree check on a late macro and
on a slew limit no pin meets, the floorplan check on six faults from
`tests/cases/floorplan_faults.tcl` (SLVT share, grid share, utilization, a
flop without scan, a scan enable off `scan_en`, a pin on the wrong edge) and
the scan simulation on a cut chain. The issue latency is a bench figure that
the sign-off command holds to its limit. Clock skew and insertion are
reported by `scripts/check_clock_tree.tcl`, which fails only on the macro
offset and a clock slew limit, since the specification sets no other bound
on them.

Known weaknesses of the tests: the bench's pair and waiter cases assume eight
banks, its commit case allows 24 cycles for the request to cross (an estimate,
not a figure of the specification), the mutant that inverts the reset order
of a write buffer's arbiter survives, because the specification sets no rule for
how members share a write buffer, and the scan simulation uses its own models
of the scan flop and clock gate, because the kit's models ran every chain at
about half its length in Verilator's zero-delay clock tree. The shift test
cannot see two flops of one chain swapped, since length and polarity stay.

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
| `doc/` | specification, interface, design review, protocol models |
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
routing, hand-off views, and the clock tree, GDS layer and layout checks on
the result), `make scan-sim` (the shift simulation of the final netlist),
`make check-cases` (every own check on its bad inputs, each expected to fail),
`make power-sources` (rewrites the M7 feed points in
`signoff/foggia_brg.power.toml`) and `make signoff` (the whole back end, the
scan and four-state simulations and the sign-off run).

`build/` holds every output and is not committed.
