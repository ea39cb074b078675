# lsu_early

`lsu_early` is the load early-issue backend of an efficiency core: a
readiness predictor, a speculative queue, a preload result buffer, a check
queue and a 16 KB four-way L1 data cache, rebanked onto eight
`fakeram_256x64` macros, with four `fakeram7_64x28` tag macros and one
`fakeram7_128x64` predictor macro. It takes loads and stores from the
in-order issue stage on the west, returns results to the integer cluster on
the east, exchanges lines with the L2 on the north and has its controls and
counters on a 32-bit AHB-Lite slave on the south. It is built for ASAP7 at
850 MHz.

![Routed layout with the macros outlined and named, logic cells and signal routing](runs/2026-12-20-release.png)

## Status

The block is **not signed off**. Release 1.0 (below) went out from the best
routed database, that of run `2026-12-20-release` (flow 5386b16, RTL
109d14a), whose `make signoff` ended in SIGNOFF OPEN with 26 checks passed.
Two checks stay open, both on one cause: the ECO reroutes only the nets it
touches and shows every other net to the detailed router as special wiring,
against which the router does not check corner spacing. Its result has 24
corner-spacing markers (11 on M2, 12 on M3, 1 on M4), each between a
rerouted net and a held one, and the deck finds 8 of them as M2.S.6 and
M3.S.6 errors. The detailed route before the ECO ended with no marker.
`ECO_ROUTE=full`, the default since the release, routes every signal net
again after the ECO, and `signoff/pending` is empty for it; `make signoff`
has not yet run at that default. Every other check, the project's own
scripts and the hand-off check passed. Figures below come from that run
unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | +17.2 ps routed and extracted, TNS 0 | 2026-12-20-release (5386b16) |
| Hold | 8 ps uncertainty | +2.6 ps at FF, +14.6 ps at SS, +8.4 ps at TT | 2026-12-20-release (5386b16) |
| Slew | 0.32 ns | no pin over at any corner | 2026-12-20-release (5386b16) |
| Clock slew, TT | 60 ps | 53.0 ps at worst, 0 of 7,037 flop clock pins over | 2026-12-20-release (5386b16) |
| DRC, LVS | no error beyond a stock block's | LVS passes; 24 corner-spacing markers after the ECO (0 after detailed routing), 8 deck errors (M2.S.6, M3.S.6) in the windows checked | 2026-12-20-release (5386b16) |
| Power, IR drop | 2.5% drop | 58.05 mW on the workload at TT; drop 2.06% VDD, 2.03% VSS | 2026-12-20-release (5386b16) |
| Equivalence, gate simulation, crossings | pass | pass on the final netlist | 2026-12-20-release (5386b16) |
| Load-to-use | at most 5 cycles | 5 | 2026-12-20-release (5386b16), bench |
| Loads per cycle | 1.0 | 1.00 | 2026-12-20-release (5386b16), bench |
| Coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | 2026-12-20-release (5386b16) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 2026-12-20-release (5386b16) |
| Planned size | 52,000 cells (limits) | 26,289 synthesized, 24,916 logic cells, 31,995 placed at the end (5,242.5 um2) | 2026-12-20-release (5386b16) |
| Outline | die at most 21,200 um2, about 2:1, 53% starting utilization | core 204.336 x 100.440 um fixed, die 21,186 um2; 53.2% at floorplan, 57.0% at the end | 2026-12-20-release (5386b16) |
| Port registers | within 5% of the period of the mean clock arrival | 37.1 ps off the mean at the slow corner, 21.3 ps at the fast (limit 58.8) | 2026-12-20-release (5386b16) |
| SLVT share | at most 28% | 6.3% | 2026-12-20-release (5386b16) |
| Layers | signals M1 to M7 | M2 to M7, no global-routing overflow | 2026-12-20-release (5386b16) |
| Withdrawn `fakeram_256x128` | never instantiated | passes on 1_synth.v, 3_scan.v, 6_final.v and the hand-off netlist, fails on the fixture | 2026-12-20-release (5386b16) |

## Release

Version 1.0 is commit 5386b16. Its `make signoff THREADS=10
ROUTE_THREADS=12`, from a clean clone beside the project folder, gave the
figures above and built the hand-off views with `make handoff`: the GDS with
fill and decap cells, an abstract LEF, Liberty models of the functional mode
at SS and FF, the netlist, the SPEF and the SDC of both modes, all of which
`check_handoff.py` passed. The clone was built to the detailed route at
8c41fe5 and moved to 5386b16 for the rest. The changes between the two touch
only the ECO's scripts, `signoff/pending` and documents, so the stamps kept
the earlier stages, as runs/2026-12-20-release.rst records.
`make release` (`signoff run --release`) on the same database reads
SIGNOFF FAIL, 27 passed, failed routing and drc, because the release bars
leave nothing open. doc/integration.rst holds what the core
integration needs to place four copies, with the bank mapping.

## Open

- Routing and DRC after the ECO, as above. The attempts so far: per-layer
  routing adjustments, then opened bank channels, padding kept through
  legalisation, a lower density and routing to convergence (0 markers
  before the ECO), then an ECO that reroutes only the touched nets, and in
  this release a check after the ECO's routing with a second round that
  routes both nets of every marker as signal nets (21 to 23 of 25 left).
  A fifth attempt closes the class: the release run's ECO database, with
  every signal net routed again from its guides in a session of its own
  (74 minutes, 0 markers), reads **SIGNOFF PASS** (29 passed; setup
  +9.2 ps, hold +3.6 ps, clock slew 52.4 ps at TT). It was built by hand and
  checked in a scratch clone, not by `make signoff`
  (runs/2026-12-20-eco-rounds.rst). `ECO_ROUTE=full`, now the default, runs the
  same route inside the ECO stage; `make signoff` has not yet been run with
  it.
- The 13 SRAM clock pins read 60.7 to 99.0 ps at TT. They are not flop pins,
  sign-off leaves them out of its clock check, and their Liberty allows
  227 ps.
- Two control mutants survive: the replay queue's refill branch, which no
  port sequence reaches (doc/verification.rst), and a reset of
  `a_victim_read_q` that only a reset shorter than four edges shows.
- The testbench's own traffic writes x1 to x7 out of program order at some
  seeds other than 1 and 2 (doc/verification.rst).
- The Liberty models name `VDD` and `VSS` as plain pins without arcs, not
  as supply pins.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, and simulation models of the SRAMs and clock gate in `tb/models/` |
| `model/` | Python reference model and vector generator, Murphi models in `model/murphi/` |
| `tests/cases/` | vectors generated by the model, `tests/fixtures/` a netlist with the withdrawn macro |
| `flow/` | constraints by mode in `flow/constraints/`, Yosys and OpenROAD stage scripts, `flow/flow.mk` |
| `mk/` | make rules of the own checks and of the hand-off views |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, models, flow, verification, integration |
| `runs/` | run table and records |

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the
committed vectors against the model, runs signoff's lock, design, bench,
coverage and mutants checks, runs the testbench with RTL assertions on and
the four-state reset run on the RTL, builds the flow through placement, and
runs `signoff run --early` on the placed database and the floorplan check.

```
make bench          # signoff lock, design and bench on the RTL
make bench_assert   # the testbench with RTL assertions on
make place          # synthesis, floorplan, power grid, placement
make early          # signoff --early on the placed database
make check_floorplan
make cts            # scan stitching, clock tree, repair at both corners
make grt            # global route and repair on its parasitics
make route          # detailed route and fill
make eco            # extraction, clock leaf buffers, repair and reroute on the routed database
make final          # final views, GDS and the layout picture (ECO=0 takes them from 5_route)
make signoff        # everything to GDS, signoff run, the own checks and the hand-off views
make handoff        # hand-off views of the final database in build/handoff
make release        # signoff run --release on the final database
make signoff ECO_ROUTE=held  # the ECO reroutes only the touched nets against held wires
make scan_sim       # scan shift through every chain of the stitched netlist
make xprop_rtl      # four-state reset run in Icarus
make model          # Murphi models, outside CI (needs rumur)
```

Results repeat exactly only at the same thread counts. The release run used
`THREADS=10 ROUTE_THREADS=12`.

Tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3, and rumur for
`make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and the flow makes
a run-time copy of its memory set without the withdrawn shape in
`build/kit`.
