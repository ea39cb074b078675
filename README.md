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

![Routed layout with the macros outlined and named, logic cells and signal routing](runs/2026-12-21-signoff.png)

## Status

Release 1.2 is **signed off**. `make signoff` ran in a clean clone beside
the project folder and ended in **SIGNOFF PASS** with 28 checks passed and
every own script and the hand-off check passing (run `2026-12-21-release`,
RTL 109d14a, runs/2026-12-21-release.rst). The run started at commit
d301ed3 and, after it was stopped during detailed routing, went on at
commit b342d78 with `THREADS=7 ROUTE_THREADS=12`. The stages it kept from
d301ed3 have the same stamps at b342d78, so its figures are those of
b342d78. `make release` on the same database reads SIGNOFF PASS.
`signoff/pending` is empty. Later commits change only README.md, doc/ and
runs/. The figures below come from that run unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | +13.8 ps routed and extracted, TNS 0 | 2026-12-21-release (b342d78) |
| Hold | 8 ps uncertainty | +5.1 ps at FF, +13.4 ps at SS, +9.2 ps at TT | 2026-12-21-release (b342d78) |
| Slew | 0.32 ns | no pin over at any corner | 2026-12-21-release (b342d78) |
| Clock slew, TT | 60 ps | flops 49.2 ps at worst, SRAM clock pins 28.7 ps | 2026-12-21-release (b342d78) |
| DRC, LVS | no error beyond a stock block's | 0 router markers, 0 deck errors in the windows checked, LVS passes | 2026-12-21-release (b342d78) |
| Power, IR drop | 2.5% drop | 58.08 mW on the workload at TT; drop 2.06% | 2026-12-21-release (b342d78) |
| Equivalence, gate simulation, crossings | pass | pass on the final netlist | 2026-12-21-release (b342d78) |
| Load-to-use | at most 5 cycles | 5 | 2026-12-21-release (b342d78), bench |
| Loads per cycle | 1.0 | 1.00 | 2026-12-21-release (b342d78), bench |
| Coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | 2026-12-21-release (b342d78) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 2026-12-21-release (b342d78) |
| Planned size | 52,000 cells (limits) | 26,289 synthesized, 24,916 logic cells, 32,275 placed at the end (5,271.7 um2) | 2026-12-21-release (b342d78) |
| Outline | die at most 21,200 um2, about 2:1, 53% starting utilization | core 204.336 x 100.440 um fixed, die 21,186 um2; 57.1% at the end | 2026-12-21-release (b342d78) |
| Port registers | within 5% of the period of the mean clock arrival | 35.8 ps off the mean (limit 58.8) | 2026-12-21-release (b342d78) |
| SLVT share | at most 28% | 6.1% | 2026-12-21-release (b342d78) |
| Layers | signals M1 to M7 | M2 to M7, no global-routing overflow | 2026-12-21-release (b342d78) |
| Withdrawn `fakeram_256x128` | never instantiated | passes on 1_synth.v, 3_scan.v, 6_final.v and the hand-off netlist, fails on the fixture | 2026-12-21-release (b342d78) |
| Bench seeds | valid at every seed | 1,200 runs at seeds 1 to 100 and 3,600 at 101 to 400 pass | make seed_sweep and bench_seeds (65d4c3d) |

## Release

Version 1.2 is commit b342d78, the database of run `2026-12-21-release`.
Against 1.1 it gains a buffer beside every SRAM clock pin, with each SRAM's
clock lead set against the flops that launch into it, `optimize_mirroring`
in a session of its own, an ECO that repairs beyond the flow's margins and
checks them on the extraction of its final route (setup +13.8 ps, hold
+5.5 ps at FF in the flow, flop clock slew 49.2 ps at TT), Liberty models
with supply pins and a min library, and a testbench that is valid at every
seed. `make handoff` built the GDS with fill and decap cells, an abstract
LEF, Liberty models of the functional mode at SS and FF with their min
libraries, the netlist, the SPEF and the SDC of both modes, which
`check_handoff.py` passed (38 of 38). On their own terms the models match
the block within 0.3 ps at every port group measured. `make release`
(`signoff run --release`, nothing may be open) on the same database reads
SIGNOFF PASS with 29 checks passed. doc/integration.rst holds what the core
integration needs to place four copies, with the bank mapping.

Version 1.1 (1a5344c, run `2026-12-21-signoff`) was signed off with setup
+8.0 ps, hold +2.8 ps at FF and 58.0 ps of flop clock slew at TT, below the
flow's own margins. Version 1.0 (5386b16, run `2026-12-20-release`) was not
signed off: its ECO rerouted only the nets it touched, and 24
corner-spacing markers stayed (runs/2026-12-20-release.rst).

## Open

- On the final database the flow reports +5.5 ps of hold at FF and
  sign-off +5.1 ps. Sign-off's worst hold path runs from the input port
  `wb_reg[10]` to its input register, and its input delay comes from the
  SDC's `at_mean_arrival`, which picks the register whose clock arrival
  lies nearest the mean over every corner loaded. The flow's final stage
  loads two corners and reads the SDC before the SPEF, so it picks another
  register (207.4 ps against sign-off's 206.3 ps at FF) and times that path
  at +6.2 ps. With three corners and the SDC read after the SPEF, a hand
  session picks sign-off's endpoint and reports +4.8 ps, 0.2 ps below
  sign-off and below the 5 ps margin. The flow's final report therefore
  equals sign-off's for setup (+13.8 ps) and clock slew (49.2 ps) but not
  for hold, and the ECO's margin check reads the SDC the way the final
  stage does.
- The ECO's allowances (8, 3 and 5 ps) rest on two earlier runs, and the
  release run used 2.5 of the 3 ps of hold allowance (doc/flow.rst).
- Routing only the nets that the ECO touches, with the other nets kept as
  routed, took over half an hour for the router's first pass on this block,
  so the ECO routes the whole database again after its repair.
- `optimize_mirroring` visits nets in an order that follows their
  addresses, which made the clock-tree stage differ between clean runs. It
  now runs in a session of its own. Two clean runs of d301ed3 then wrote
  identical DEFs and netlists at every stage through global routing, and
  the release run's detailed route equals that of a development build in
  another folder. Their databases differ in 1,057 to 1,387 bytes from the
  placement stage on: the slots of OpenROAD's table of instance headers,
  which followed the order in which `repair_timing` swapped five cells to
  SLVT in one run, with the same cells in the end. The flow cannot set that
  order, so `4_cts.odb` is not byte-identical between clean runs, and no
  pair of clean runs has been compared through the final netlist and DEF
  (runs/2026-12-21-cts-repeat.rst).
- The hand-off models give each output's earliest clock-to-output in a
  separate min library, because OpenSTA keeps only the first of two
  clock-to-output groups; the top must read both (doc/integration.rst).
- Two control mutants survive: the replay queue's refill branch, which no
  port sequence reaches (doc/verification.rst), and a reset of
  `a_victim_read_q` that only a reset shorter than four edges shows.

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
make bench_seeds SEEDS="3 13"  # every bench run at each seed (CI runs ten)
make seed_sweep     # every bench run at seeds 1 to 100, outside CI
make place          # synthesis, floorplan, power grid, placement
make early          # signoff --early on the placed database
make check_floorplan
make cts            # scan stitching, clock tree, repair at both corners
make grt            # global route and repair on its parasitics
make route          # detailed route and fill
make eco            # extraction, repair beyond the margins, a full reroute and a check of the margins
make final          # final views, GDS and the layout picture (ECO=0 takes them from 5_route)
make signoff        # everything to GDS, signoff run, the own checks and the hand-off views
make handoff        # hand-off views of the final database in build/handoff
make release        # signoff run --release on the final database
make signoff ECO_ROUTE=incremental  # the ECO reroutes only the touched nets among the routed ones
make scan_sim       # scan shift through every chain of the stitched netlist
make xprop_rtl      # four-state reset run in Icarus
make model          # Murphi models, outside CI (needs rumur)
```

Results repeat only at the same thread counts, so a run names both. Run
`2026-12-21-signoff` did not repeat run `2026-12-20-release` past the clock
tree, which runs/2026-12-21-cts-repeat.rst traces to `optimize_mirroring`.

Tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA (`sta`, for the hand-off models), Verilator,
Icarus Verilog, Python 3, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and the flow makes
a run-time copy of its memory set without the withdrawn shape in
`build/kit`.
