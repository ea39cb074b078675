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

![Routed layout with the macros outlined and named, logic cells and signal routing](runs/2026-12-20-final.png)

## Status

The RTL was frozen at commit 33f2aeb, and changed once since for timing
(109d14a, doc/plan.rst, RTL freeze). The block is **not signed off**. The
last full run (`2026-12-20-final` in runs/) was built from a clean clone
beside the project folder, so that signoff compared the lock, and ended in
SIGNOFF FAIL with 22 checks passed: setup and hold, slew, LVS and every
functional check now pass, and what is left is the routing and DRC of the
nets that the ECO rerouted (21 corner-spacing markers) and the clock slew at
the typical corner on 9 clock pins. Those three stand in `signoff/pending`.
Slack, electrical and LVS failed in that run only because their old pending
rows had nothing left to hold, and the rows are gone; `signoff run` on the
same database with the new file reads SIGNOFF OPEN (26 passed, open
routing, drc and clocks). The project's own
scripts all passed. Figures below come from that run (flow and RTL of
049a0cb, the last rows of `runs/signoff.csv`) unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | +17.2 ps routed and extracted, TNS 0; -15.4 ps on a fresh global route after repair | 2026-12-20-final |
| Hold | 8 ps uncertainty | +4.6 ps at FF, +14.6 ps at SS, +8.4 ps at TT | 2026-12-20-final |
| Slew | 0.32 ns | no pin over at any corner | 2026-12-20-final |
| Clock slew, TT | 60 ps | 9 of 7,037 clock pins over, worst 89.7 ps | 2026-12-20-final |
| DRC, LVS | no error beyond a stock block's | LVS passes; detailed route ended with 0 markers, the ECO left 21 corner-spacing markers and 7 deck errors (M2.S.6, M3.S.6) in the windows checked | 2026-12-20-final |
| Power, IR drop | 2.5% drop | 58.0 mW on the workload, IR check passes | 2026-12-20-final |
| Equivalence, gate simulation, crossings | pass | pass on the final netlist | 2026-12-20-final |
| Load-to-use | at most 5 cycles | 5 | `make function` (workload) |
| Loads per cycle | 1.0 | 1.00 | `make function` (workload) |
| Coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | `make function` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `make function` |
| Planned size | 52,000 cells (limits) | 26,289 synthesized, 29,507 placed, 31,984 routed (5,241.1 um2) | 2026-12-20-final |
| Outline | die at most 21,200 um2, about 2:1, 53% starting utilization | core 204.336 x 100.440 um fixed, die 21,186 um2; 53.2% at floorplan for 109d14a | 2026-12-20-final |
| Port registers | within 5% of the period of the mean clock arrival | 37.0 ps off the mean at the slow corner, 21.2 ps at the fast (limit 58.8) | 2026-12-20-final |
| SLVT share | at most 28% | 6.3% | 2026-12-20-final |
| Layers | signals M1 to M7 | M2 to M7, no global-routing overflow | 2026-12-20-final |
| Withdrawn `fakeram_256x128` | never instantiated | passes on 1_synth.v, 3_scan.v and 6_final.v, fails on the fixture | 2026-12-20-final |

## Open

- Routing and DRC: the ECO shows every net it keeps to the detailed router
  as special wiring, so that it routes only the touched nets (199 in 131 s),
  and the router does not check corner spacing against special wiring. The
  21 corner-spacing markers and the M2.S.6 and M3.S.6 deck errors each pair
  a rerouted net with a held one. A detailed-routing pass on the ECO's
  result with the held nets restored, or a check of it, is the next step.
- Clock slew at TT: no stage repairs clock pins to 60 ps at the typical
  corner. The flow's own report lists 20 clock pins over, the worst at an
  SRAM clock pin, which sign-off leaves out.
- The ECO's delay cells in front of failing scan inputs re-estimate
  parasitics from placement after each pass, which replaces the extracted
  values for the rest of the stage. Nothing was inserted there in the run.
- The run was built in two steps: to the routed database at 44a028d, then
  the ECO and sign-off at 049a0cb, whose only flow change is the ECO. The
  stamps kept every earlier stage, but the run is not one `make signoff`
  from a single commit.
- Two control mutants survive: the replay queue's refill branch, which no
  port sequence reaches (doc/verification.rst), and a reset of
  `a_victim_read_q` that only a reset shorter than four edges shows.
- The testbench's own traffic writes x1 to x7 out of program order at some
  seeds other than 1 and 2 (doc/verification.rst).

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, and simulation models of the SRAMs and clock gate in `tb/models/` |
| `model/` | Python reference model and vector generator, Murphi models in `model/murphi/` |
| `tests/cases/` | vectors generated by the model, `tests/fixtures/` a netlist with the withdrawn macro |
| `flow/` | constraints by mode in `flow/constraints/`, Yosys and OpenROAD stage scripts, `flow/flow.mk` |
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
make eco            # extraction, repair and reroute on the routed database
make final          # final views, GDS and the layout picture (ECO=0 takes them from 5_route)
make signoff        # everything to GDS, signoff run and the own checks
make scan_sim       # scan shift through every chain of the stitched netlist
make xprop_rtl      # four-state reset run in Icarus
make model          # Murphi models, outside CI (needs rumur)
```

Tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3, and rumur for
`make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and the flow makes
a run-time copy of its memory set without the withdrawn shape in
`build/kit`.
