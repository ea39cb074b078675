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

Release 1.1 (commit 1a5344c) is **signed off**. `make signoff THREADS=10
ROUTE_THREADS=12`, run from a clean clone of that commit beside the project
folder, ended in **SIGNOFF PASS** with 28 checks passed and every own script
and the hand-off check passing (run `2026-12-21-signoff`, RTL 109d14a,
runs/2026-12-21-signoff.rst). The figures below come from that run unless
the row names another.

The commits after it change the flow for release 1.2, with the RTL
unchanged: a buffer beside every SRAM clock pin, each SRAM's clock lead set
against the flops that launch into it, `optimize_mirroring` in a session of
its own (runs/2026-12-21-cts-repeat.rst), an ECO that repairs beyond the
margins and checks them on the extraction of the final route, Liberty
models with supply pins and a min library, and a testbench that is valid at
every seed. No `make signoff` of these commits has finished yet, so they are
not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | +8.0 ps routed and extracted, TNS 0 | 2026-12-21-signoff (1a5344c) |
| Hold | 8 ps uncertainty | +2.8 ps at FF, +9.0 ps at SS, +8.4 ps at TT | 2026-12-21-signoff (1a5344c) |
| Slew | 0.32 ns | no pin over at any corner | 2026-12-21-signoff (1a5344c) |
| Clock slew, TT | 60 ps | 58.0 ps at worst, 0 of 7,037 flop clock pins over | 2026-12-21-signoff (1a5344c) |
| DRC, LVS | no error beyond a stock block's | 0 router markers, 0 deck errors in the windows checked, LVS passes | 2026-12-21-signoff (1a5344c) |
| Power, IR drop | 2.5% drop | 58.04 mW on the workload at TT; drop 2.06% VDD, 2.03% VSS | 2026-12-21-signoff (1a5344c) |
| Equivalence, gate simulation, crossings | pass | pass on the final netlist | 2026-12-21-signoff (1a5344c) |
| Load-to-use | at most 5 cycles | 5 | 2026-12-21-signoff (1a5344c), bench |
| Loads per cycle | 1.0 | 1.00 | 2026-12-21-signoff (1a5344c), bench |
| Coverage | 90% of lines and branches | 98.8% lines, 98.4% branches | 2026-12-21-signoff (1a5344c) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 2026-12-21-signoff (1a5344c) |
| Planned size | 52,000 cells (limits) | 26,289 synthesized, 24,916 logic cells, 31,988 placed at the end (5,240.2 um2) | 2026-12-21-signoff (1a5344c) |
| Outline | die at most 21,200 um2, about 2:1, 53% starting utilization | core 204.336 x 100.440 um fixed, die 21,186 um2; 53.2% at floorplan, 57.0% at the end | 2026-12-21-signoff (1a5344c) |
| Port registers | within 5% of the period of the mean clock arrival | 38.1 ps off the mean at the slow corner, 20.2 ps at the fast (limit 58.8) | 2026-12-21-signoff (1a5344c) |
| SLVT share | at most 28% | 6.2% | 2026-12-21-signoff (1a5344c) |
| Layers | signals M1 to M7 | M2 to M7, no global-routing overflow | 2026-12-21-signoff (1a5344c) |
| Withdrawn `fakeram_256x128` | never instantiated | passes on 1_synth.v, 3_scan.v, 6_final.v and the hand-off netlist, fails on the fixture | 2026-12-21-signoff (1a5344c) |

## Release

Version 1.1 is commit 1a5344c, the database of run `2026-12-21-signoff`.
Its `make signoff THREADS=10 ROUTE_THREADS=12`, from a clean clone beside
the project folder, gave the figures above and built the hand-off views with
`make handoff`: the GDS with fill and decap cells, an abstract LEF, Liberty
models of the functional mode at SS and FF, the netlist, the SPEF and the
SDC of both modes, all of which `check_handoff.py` passed (24 of 24).
`make release` (`signoff run --release`, nothing may be open) on the same
database reads SIGNOFF PASS with 29 checks passed. doc/integration.rst holds what the core
integration needs to place four copies, with the bank mapping.

Version 1.0 (5386b16, run `2026-12-20-release`) was not signed off. Its ECO
rerouted only the nets it touched, and 24 corner-spacing markers stayed
(runs/2026-12-20-release.rst).

## Open

- Release 1.2 has no finished `make signoff` run, so none of the changes
  since 1a5344c is signed off, and the figures above are those of 1.1.
- Release 1.1 closes setup with 8.0 ps at SS, hold with 2.8 ps at FF and
  the flop clock pins at 58.0 ps of 60 ps at TT, below the flow's margins
  of 5 ps, 5 ps and 55 ps. The ECO now aims beyond the margins by
  allowances taken from two runs and checks them after its full route, but
  two runs are a thin base for those allowances (doc/flow.rst).
- Routing only the nets that the ECO touches, with the other nets kept as
  routed, took over half an hour for the router's first pass on this block,
  so the ECO routes the whole database again after its repair.
- The clock-tree stage did not repeat between clean runs, because
  `optimize_mirroring` visits nets in an order that follows their
  addresses. It now runs in a session of its own. Two clean runs of
  d301ed3 then wrote identical DEFs and netlists at every stage through
  global routing, but their databases differ in 1,057 to 1,387 bytes from
  the placement stage on. Those bytes are the slots of OpenROAD's table of
  instance headers, which followed the order in which `repair_timing`
  swapped five cells to SLVT in one of the runs, with the same cells in the
  end. The flow cannot set that order, so `4_cts.odb` is not byte-identical
  between clean runs. The pair was stopped during detailed routing and has
  not been compared through the final netlist and DEF
  (runs/2026-12-21-cts-repeat.rst).
- The 13 SRAM clock pins of release 1.1 read up to 96.9 ps at TT, 11 of them
  over 60 ps. With the pin buffers they read 28.7 ps on the routed
  extraction of a development build; the release figure is still to come.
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
