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

![Routed layout, signal layers M2 to M7](runs/2026-12-20-signoff.png)

## Status

The RTL is frozen at commit 33f2aeb (doc/plan.rst, RTL freeze). The RTL,
the testbench, the protocol models and the flow from synthesis through
placement, scan stitching, the clock tree, global and detailed routing, an
ECO stage, fill and GDS are in place, and `make ci` passes from a clean
checkout in about 31 minutes. The block is **not signed off**: the first
full run (`2026-12-20-signoff` in runs/), `make signoff` from a clean
checkout, ended in SIGNOFF FAIL with 22 checks passed and slack,
electrical, routing, DRC and LVS failed, and every one of those stands in
`signoff/pending`; with those rows the same database reads SIGNOFF OPEN.
The project's own scripts all passed. Figures below come
from that run (RTL 33f2aeb, flow 333f9b6, the last row of
`runs/signoff.csv`) unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | -170 ps routed and extracted (122 endpoints); -52 ps on global-route parasitics after repair, +2.3 ps after placement | 2026-12-20-signoff |
| Hold, FF | 8 ps uncertainty | -37.9 ps routed and extracted (28 endpoints) | 2026-12-20-signoff |
| Slew | 0.32 ns | 46 pins over at SS, worst 0.444 ns | 2026-12-20-signoff |
| DRC, LVS | no error beyond a stock block's | 1,654 router markers, 38 deck errors in the windows checked, 65 shorts | 2026-12-20-signoff |
| Power, IR drop | 2.5% drop | 57.4 mW on the workload, IR check passes | 2026-12-20-signoff |
| Equivalence, gate simulation, crossings | pass | pass on the final netlist | 2026-12-20-signoff |
| Load-to-use | at most 5 cycles | 5 | `make function` (workload) |
| Loads per cycle | 1.0 | 1.00 | `make function` (workload) |
| Coverage | 90% of lines and branches | 98.7% lines, 98.4% branches | `make function` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `make function` |
| Planned size | about 50,000 instances | 29,234 placed at `EARLY_ENTRIES` = 20, 33,598 after routing (5,376.7 um2) | 2026-12-20-signoff |
| Outline | about 2:1, 53% starting utilization | core 204.336 x 100.440 um, die 206.496 x 102.600 um, 53.0% at floorplan | 2026-12-20-signoff |
| Port registers | within 5% of the period of the mean clock arrival | 48.5 ps off the mean at the slow corner, 35.6 ps at the fast (limit 58.8) | 2026-12-20-signoff |
| SLVT share | at most 28% | 5.8% | 2026-12-20-signoff |
| Layers | signals M1 to M7 | M2 to M7, no global-routing overflow | 2026-12-20-signoff |
| Withdrawn `fakeram_256x128` | never instantiated | check passes, fails on the fixture | `make check_withdrawn` |

## Open

- Setup and hold: -170 ps and -37.9 ps on the routed database, against
  -52 ps and -15 ps on global-route parasitics. The worst paths run from the
  `wb_` port registers through the register check and the validation into
  the tag and bank chip enables, and into the clock-gate enables of the
  store buffer and the replay queue, whose clocks arrive about 250 ps before
  the flops they gate. Closing them needs an RTL change under the freeze
  rule, with the timing report as its reason, and a working ECO.
- The ECO stage's detailed route passes over the whole die, so the full run
  took its final views from the routed database (`ECO=0`). An ECO that
  reroutes only the nets it touched is open.
- Detailed routing is bounded to two iterations (`DR_END_ITER`), because
  each takes about half an hour and the centre band leaves thousands of
  markers after the first. The 1,654 markers left are the routing, DRC and
  LVS misses.
- DR-1: the SRAMs lead their drivers by about 60 ps at the slow corner but
  by -19 to +42 ps at the fast corner, so hold repair still adds cells at
  SRAM inputs (131 of 805 inputs below zero before repair).
- Two mutants survive: an enable of the replay queue's first clock gate that
  no reachable state changes, and a reset of `a_victim_read_q` that only a
  reset shorter than the specified four edges shows. Both are within the
  bars.
- The block is about 40% below the planned 50,000 instances even at the
  largest accepted entry count (doc/plan.rst, Sizes and margins). The
  locked limits plan 100,000 cells, which nothing fails under.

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
