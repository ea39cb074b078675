# lsu_early

`lsu_early` is the load early-issue backend of an efficiency core: a
readiness predictor, a speculative queue, a preload result buffer, a check
queue and a 16 KB four-way L1 data cache, rebanked onto eight
`fakeram_256x64` macros, with four `fakeram7_64x28` tag macros and one
`fakeram7_128x64` predictor macro. It takes loads and stores from the
in-order issue stage on the west, returns results to the integer cluster on
the east, exchanges lines with the L2 on the north and has its controls and
counters on a 32-bit AHB-Lite slave on the south. It is built for ASAP7 in
two grades for the same slot of the chip: release 1.4 at 850 MHz and
release 2.0 at 950 MHz, with the same function, pins and outline.

![Routed layout of the 950 MHz grade with the macros outlined and named, logic cells and signal routing](runs/2026-12-23-release-2.0.png)

## Status

Release 2.0, the 950 MHz grade, is **signed off**: run
`2026-12-23-release-2.0` (commit ec4eede, runs/2026-12-23-release-2.0.rst),
a clean clone beside the project folder at one commit, rebuilt release 1.4
from its committed inputs, matched `flow/base-1.3.sha256` and signed 1.4
off again with the lock compared, then built the grade, which read
**SIGNOFF PASS** in both modes at every corner, passed its release bars
(`make grade_release`, 30 checks) and every own check and hand-off check
(`make grade_signoff`: every step passed). A first clean clone of 2b6f7e1
built the same grade database byte for byte and passed all of it but the
grade's four-state RTL run, whose script could not read the grade's design
file; ec4eede fixed that. `tb/pending` is empty.

Release 1.4 stays **signed off** (run `2026-12-23-release-1.4`, commit
b500106 with a79ae2b), and both clones repeated its sign-off from the same
committed inputs. CI holds those inputs to
`flow/release-1.4-inputs.sha256`.

Run `2026-12-23-checks` (commits aeb809e and c76f968,
runs/2026-12-23-checks.rst) rebuilt both releases on a new machine, the
base to `flow/base-1.3.sha256` and the grade to the DEF and netlist of
release 2.0, and signed both off again (SIGNOFF PASS 29 each, lock
compared, `make signoff` and `make grade_signoff` every step passed,
release bars SIGNOFF PASS 30 each). Their
hand-off views now carry stand-alone SDCs, one for each mode and corner
(`lsu_early_func_slow.sdc` and so on), written by the timer from the
signed-off database with every port delay a number. `check_handoff.py`
read each with the hand-off netlist and SPEF in `sta` and found every port
slack as closed (50 of 50 items for each release), and the new fault case
failed. `check_floorplan` now holds the measured utilization at floorplan
to 53% within one point: the base starts at 53.17% and the grade at
53.98%, and a floorplan grown to 54.2% fails (in CI).

| Target | 850 MHz, release 1.4 (b500106) | Measured | 950 MHz, release 2.0 (ec4eede) | Measured |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | +22.9 ps routed and extracted, TNS 0 (estimate) | 1.052 ns | +19.6 ps routed and extracted, TNS 0 (estimate) |
| Route allowance of a metal-only change | 13 ps setup, 8 ps hold | met (+22.9, +13.2, estimates) | 13 ps setup, 8 ps hold | met (+19.6, +15.2, estimates) |
| Hold | 8 ps uncertainty | +13.2 ps at FF (estimate) | 8 ps uncertainty | +15.2 ps at FF, +22.6 at SS, +29.1 at TT (estimates) |
| Slew | 0.32 ns | no pin over | 0.32 ns | no pin over |
| Clock slew, TT | 60 ps | flops 42.5 ps, SRAM clock pins 28.7 ps | 60 ps | flops 49.0 ps, SRAM clock pins 28.7 ps (48.4 and 28.7 ps on the route, before the ECO) |
| Port budgets | west 470, east 470/530, north 640 ps | met | west 421, east 421/475, north 591 ps | met |
| DRC, LVS | no error beyond a stock block's | 0 router markers, 0 deck errors, LVS passes | the same | 0 router markers, 0 deck errors, LVS passes |
| Power, IR drop | 2.5% drop | 58.13 mW at TT, 2.06% (estimates) | 2.5% drop, macros 2.24/0.68/1.35 mW | 64.98 mW at TT, 2.31% VDD, 2.28% VSS (estimates) |
| Equivalence, gate simulation, crossings | pass | pass | pass | pass |
| Pins and outline | die 206.496 x 102.600 um | as release 1.3 | those of release 1.4 | `[frozen]` ports, pins, pin order and outline pass against the 1.4 DEF |
| Load-to-use, loads per cycle | at most 5, at least 1.0 | 5, 1.00 | the same | 5, 1.00 (bench at 1.052 ns) |
| Coverage | 90% of lines and branches | 98.8%, 98.4% | the same | 99.0%, 98.7% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; 12 of 12 hand mutants | the same | 30 of 30, 18 of 20 |
| Planned size | 52,000 cells | 33,462 placed | 52,000 cells | 27,831 synthesized, 36,327 placed (5,695.6 um2) |
| Utilization | 53% at the start | 53.17% at floorplan, 57.8% at the end | the same outline | 53.98% at floorplan, 58.6% at the end |
| Port registers | within 5% of the period of the mean arrival | 42.4 ps (limit 58.8) | the same | 40.9 ps in sign-off, 42.0 ps in `physical_checks` (limit 52.6) |
| SLVT share | at most 28% | 6.8% | at most 28% | 7.8% |
| Layers | signals M1 to M7 | M2 to M7, 1.4 changes M1 to M4 only | signals M1 to M7 | M2 to M7, no global-routing overflow |
| Withdrawn `fakeram_256x128` | never instantiated | passes on every netlist, fails on the fixture | the same | passes on every netlist of the grade |
| Four-state reset run | no unknown control output | passes on RTL and netlist | the same | passes on the RTL and the final netlist |
| Bench seeds | valid at every seed | seeds 1 to 400 pass (65d4c3d) | the same bench | as release 1.4 |

Setup, hold, power and IR drop are estimates, because the SRAMs have a
typical-only Liberty model. Every SRAM path is timed at typical under a 10%
derate, and power and IR drop count the SRAMs at their stated figures
(doc/integration.rst).

## Release

Version 2.0 is commit ec4eede, the database of run
`2026-12-23-release-2.0` (the same database as its first clone at 2b6f7e1), a new layout of the release 1.4 RTL closed at
1.052 ns for cores that run at 950 MHz, in the same slot. It is built by
`make grade_final` in `build/lsu_early_950` from its own settings
(`flow/lsu_early_950.mk`), synthesis and SDC, with every other stage the
flow's own script. Synthesis maps carry chains as Kogge-Stone trees and
balances the logic for delay, which took the A-stage address add from
-10.7 ps placed at 1.176 ns to +77 ps placed at 1.052 ns, so no RTL change
was needed (runs/2026-12-23-grade-place.rst, doc/plan.rst). The pins come
from `flow/pins-1.4.txt`, hold is repaired to 22 ps before detailed
routing, and the routed ECO added no cell. `make grade_signoff` runs
release 1.4 for the `[frozen]` start, the grade's sign-off, its own checks
and its hand-off views in `build/handoff_950`, and `make grade_release`
the release bars. doc/integration.rst gives the grade's budgets, arcs,
power and IR drop.

Version 1.4 is commit b500106 (with a79ae2b, which only corrects an own
check's reading of the DEF), the database of run `2026-12-23-release-1.4`.
Against 1.3 it adds `CTRL.PRED_STRICT` (doc/interface.rst): the RTL, model
and bench of the change, and a metal-only layout made by `mk/patch.mk` from
the 1.3 base, which a clean clone rebuilds from `base/1.3/rtl` and holds to
`flow/base-1.3.sha256`. `metal_patch.py` finds the nets it reads by
simulation and proves the CTRL-side ones over all values of the registers
they read, and rewires 13 spares: the bit on a `clk` spare flop beside the
predictor's decision, renamed to the register's name, with a `BUFx4` to
the CTRL gates, its hold, write and reset select (`AOI221x1`, `INVx2`), its
read-back (`NAND2x1`, `INVx2`, `OAI21x1`), and on each predictor way the
limit "counter is 3, or strict and not 0" (`NOR2x1`, `NAND2x1`,
`OAI21x1`) on the counter pins inside the decision's cone.
`metal_route.py` routes the 26 changed nets on M2 to M4 with every other
wire held, and the router's rule check against the base's turned 7 corner
spacings into keep-outs over three rounds. Only M1 to M4 and V1 to V3
change (doc/integration.rst lists the spares left and the masks).
`make handoff` rebuilt the views from the 1.4 database, and `make release`
reads SIGNOFF PASS.

Version 1.3 is commit 12fcc24, the database of run
`2026-12-22-release-1.3`. Against 1.2 it adds 259 spare cells in 25
clusters placed by `spares.tcl` after global placement (control clusters
with scan flops of `clk`, and of `hclk` in the south-west, and fabric
clusters of buffers and simple gates), held to their list in `6_final.v`
by `check_spares`; a clock tree that splits leaves over 45 ps at TT, so
that the route read 52.4 ps before any ECO where 1.2 read 79.8 ps; and an
ECO that holds the final extraction to 13 ps of setup and 8 ps of hold
(setup +22.9 ps, hold +13.2 ps at FF), the allowance of a metal-only change.
The release thread counts are the flow's defaults, and
`flow/base-1.3.sha256` holds the hashes of the base DEF and netlist.
`make handoff` rebuilt the views, which `check_handoff.py` passed (38 of
38), and `make release` reads SIGNOFF PASS with 29 checks passed.

Version 1.2 (a6606d7) is the database of run
`2026-12-21-release-repeat`, equal byte for byte to that of run
`2026-12-21-release` at b342d78. Against 1.1 it gains a buffer beside every
SRAM clock pin, with each SRAM's clock lead set against the flops that
launch into it, `optimize_mirroring` in a session of its own, an ECO that
repairs beyond the flow's margins and checks them on the extraction of its
final route, read one corner and one mode a session as sign-off reads it
(setup +13.8 ps, hold +5.1 ps at FF, flop clock slew 49.2 ps at TT),
Liberty models with supply pins and a min library, and a testbench that is
valid at every seed. `make handoff` built the GDS with fill and decap
cells, an abstract LEF, Liberty models of the functional mode at SS and FF
with their min libraries, the netlist, the SPEF and the SDC of both modes,
which `check_handoff.py` passed (38 of 38). On their own terms the models
match the block within 0.3 ps at every port group measured. `make release`
(`signoff run --release`, nothing may be open) on the same database reads
SIGNOFF PASS with 29 checks passed. doc/integration.rst holds what the core
integration needs to place four copies, with the bank mapping.

Version 1.1 (1a5344c, run `2026-12-21-signoff`) was signed off with setup
+8.0 ps, hold +2.8 ps at FF and 58.0 ps of flop clock slew at TT, below the
flow's own margins. Version 1.0 (5386b16, run `2026-12-20-release`) was not
signed off: its ECO rerouted only the nets it touched, and 24
corner-spacing markers stayed (runs/2026-12-20-release.rst).

## Open

- The grade keeps the pins of release 1.4 by replacing the pin placer's two
  commands in its floorplan and placement sessions with a placement from
  `flow/pins-1.4.txt` (`fixed_pins.tcl`), because `place_pins` stops on a
  fixed pin that a pin constraint names. The list is generated from the
  release 1.4 database and committed; a change of the 1.4 pins would need
  `make pin_list` again.
- The grade's IR drop is 2.31% of `VDD` on the grid of release 1.4, which
  leaves the grid above the block 0.19% of the 2.5% per rail, against 0.44%
  at 850 MHz (doc/integration.rst).
- Sign-off holds flop clock pins to 60 ps at TT but not the clock pins of
  the 60 clock gates. In the grade four of them reach 71.0 to 103.6 ps at TT
  (`u_entries.g_entry[7].u_data_gate`), against 58.6 ps at worst in release
  1.4 (`6_final_clock_slew.rpt`); their timing is checked, their slew is
  not repaired.
- The grade repairs hold to 22 ps before detailed routing, so that its
  routed ECO has almost nothing to mend (no cell added in run
  `2026-12-23-grade-place`), at the price of about 4,900 hold cells at the
  tree where the 1.3 base inserted 2,585 at 10 ps.
- The grade's synthesis script repeats the library and elaboration steps
  of `synth.tcl`, which is an input of release 1.4 and stays as it is.
- The grade starts 0.98 points above the planned 53% utilization at
  floorplan, 0.02 points inside the bound, because its synthesis is larger
  than the base's on the same outline.
- `flow/scripts/liberty_copy.tcl`, which reads the clock gates' Liberty
  without their condition for the hand-off SDC writer, repeats the same
  procedure of `corner_timing.tcl`, an input of release 1.4 that stays as
  it is.
- Only OpenSTA has read the hand-off SDCs. They name the kit's
  `BUFx2_ASAP7_75t_R` as the input driver and each SRAM's Liberty library
  and cell in its derate, and in shift mode they time as closed only with
  the clock gates read without their condition (doc/integration.rst).
- CI runs beside no `../shared`, so sign-off's `lock` check reads N/A
  there; only a run beside the project folder, as the release runs are,
  compares the locked limits and testbench.
- Three detailed routes at once need more than the machine's 47 GB (about
  17 GB each): a development ECO route was killed by the kernel when it
  ran beside both builds of the release clone.
- The `CTRL.PRED_STRICT` bench catches a design one edge late only at the
  clock phases where that moves the write's edge past a bound (5 of 12
  writes), and the edge at which a `TRAIN_EN` write reaches training
  reports is not tested (doc/verification.rst).
- The patch script proves its CTRL-side nets over all values of the
  registers they read, but finds the predictor's decision and its counter
  pins by 4,096 random patterns with near misses; only sign-off's
  equivalence proof holds that part. A net found by random patterns alone
  was wrong once (run `2026-12-22-patch-trial`).
- The metal-only route holds every other wire as special wiring, against
  which the router checks no corner spacing. Its own rule check is compared
  with the same check on the base, which finds 148 markers in the changed
  nets' box on the signed-off base itself, so only new markers count; over
  the whole die that check ran out of memory beside a detailed route. Each
  of its rounds takes about 8.5 minutes for 26 nets, mostly the router's
  set-up.
- The bit's spare flop is renamed to the register's name so that the
  equivalence proof partners it (an unused spare flop behaves like the bit
  until a CTRL write sets it); `[frozen]` lists the two names under
  `except`.
- The ECO's repair needs every corner in one session, where the SDC's
  `at_mean_arrival` takes another reference register than sign-off takes at
  each corner alone, and it reads the SDC before the parasitics. It now also
  times every port against each corner's own register, and still reads one
  input (`wb_reg[13]`) 3.1 ps higher at SS than sign-off on the 1.3 route.
  The margin check that decides a round reads one corner and one mode a
  session, as sign-off does, and the hold allowance covers the difference.
- The ECO's allowances (12, 6 and 5 ps) rest on five full routes. A route
  took from 0.4 to 11.1 ps of setup from the repair's estimate (11.1 ps in
  the first try of run `2026-12-22-release-1.3`, which then missed the
  13 ps base margin at +10.0 ps) and up to 2.9 ps of hold. A second ECO
  round is allowed but has not been run.
- Routing only the nets that the ECO touches, with the other nets kept as
  routed, took over half an hour for the router's first pass on this block,
  so the ECO routes the whole database again after its repair.
- Clean runs repeat their netlists, DEFs and layout but not every byte of
  their databases. `optimize_mirroring` visits nets in an order that
  follows their addresses, which made the clock-tree stage differ between
  clean runs; it now runs in a session of its own. Of three clean runs
  through detailed routing (two clones of d301ed3 and a development build),
  two wrote byte-identical databases at every stage, and the third differs
  in 1,055 to 1,387 bytes from the placement stage on (`4_cts.odb`: 1,057
  bytes): the slots of OpenROAD's table of instance headers, which followed
  the order in which `repair_timing` swapped five cells to SLVT in that
  run, with the same cells in the end. The flow has no setting for that
  order; placement's repair at one thread, or a database rebuilt from its
  DEF after each stage, has not been tried.
  Carried on at a6606d7 with `THREADS=7 ROUTE_THREADS=12`, the odd run and
  one of the others wrote byte-identical `6_final.v` and `6_final.def`, a
  GDS equal apart from its date stamps and the same timing report, while
  their `6_final.odb` still differ in 1,059 bytes of those slots and the
  flow's `6_final.sdc` (not part of the hand-off) lists two derate lines in
  another order (runs/2026-12-21-release-repeat.rst).
- The hand-off models give each output's earliest clock-to-output in a
  separate min library, because OpenSTA keeps only the first of two
  clock-to-output groups; the top must read both (doc/integration.rst).
- Two control mutants survive: the replay queue's refill branch, which no
  port sequence reaches (doc/verification.rst), and a reset of
  `a_victim_read_q` that only a reset shorter than four edges shows.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.4, one module per file, from which both grades are built |
| `base/1.3/rtl/` | the RTL of the release 1.3 base (109d14a), from which the base is built |
| `tb/` | top-level testbench (locked as it stands at release 1.4), simulation models of the SRAMs and clock gate in `tb/models/`, and the list of open items, `tb/pending` |
| `model/` | Python reference model and vector generator, Murphi models in `model/murphi/` |
| `tests/cases/` | vectors generated by the model, `tests/fixtures/` a netlist with the withdrawn macro |
| `flow/` | constraints by mode in `flow/constraints/`, Yosys and OpenROAD stage scripts, `flow/flow.mk`; the 950 MHz grade's settings in `flow/lsu_early_950.mk`, its synthesis in `flow/scripts/synth_speed.tcl` and the pins of release 1.4 in `flow/pins-1.4.txt` |
| `designs/` | the grade's design file (`lsu_early_950.json`, `clk` at 1.052 ns) |
| `mk/` | make rules of the own checks, the hand-off views, the hand mutants, the release 1.4 patch (`mk/patch.mk`), the 950 MHz grade (`mk/grade.mk`) and the check of the release 1.4 inputs (`mk/release_inputs.mk`) |
| `scripts/` | the project's own checks and helpers |
| `eco/` | hand mutants of the release 1.4 logic (`CTRL.PRED_STRICT`) |
| `signoff/` | sign-off configurations of both grades and their locked limits |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, models, flow, verification, integration |
| `runs/` | run table and records |

## Use

The test command is `make ci`, which `.ci/run` calls. It checks the
committed vectors against the model, shows the withdrawn-shape check and
the ECO's margin reader failing on their bad inputs
(`check_withdrawn_fixture`, `check_margins_fault`), runs signoff's lock, design, bench,
coverage and mutants checks, runs the testbench with RTL assertions on and
the four-state reset run on the RTL, builds the flow through placement, and
runs `signoff run --early` on the placed database, the floorplan check with
a floorplan grown past the utilization bound as its fault case, the
spare-cell check with its fault case, and runs `make eco_mutants`, the
hand mutants of the `CTRL.PRED_STRICT` logic. The flow stages that CI runs
build the release 1.3 base from `base/1.3/rtl`. CI also holds the inputs of
the release 1.4 build to `flow/release-1.4-inputs.sha256` and shows that
check failing on an altered copy, and runs the 950 MHz grade's bench at
1.052 ns, its flow through scan stitching, `signoff run --early` and the
floorplan and spare checks (`make grade_ci`).

```
make bench          # signoff lock, design and bench on the RTL
make bench_assert   # the testbench with RTL assertions on
make bench_seeds SEEDS="3 13"  # every bench run at each seed (CI runs ten)
make seed_sweep     # every bench run at seeds 1 to 100, outside CI
make place          # synthesis, floorplan, power grid, placement
make early          # signoff --early on the placed database
make check_floorplan  # floorplan and scan targets, utilization at floorplan 53% within one point
make check_floorplan_utilization_fault  # the check must fail on a floorplan grown to 54.2%
make cts            # scan stitching, clock tree, repair at both corners
make grt            # global route and repair on its parasitics
make route          # detailed route and fill
make eco            # extraction, repair beyond the margins, a full reroute and a check of the margins
make final          # the 1.3 base's final views, GDS and picture in build/lsu_early (ECO=0 takes them from 5_route)
make patch          # release 1.4: base hash check, netlist patch on the spares, route of the changed nets
make patch_final    # release 1.4: resynthesized netlist and final views in build/lsu_early_1p4
make patch_layers   # the DEF sections and masks that the patch changed (and patch_layers_fault)
make patch_paths    # worst slack through every changed net, base against patch
make signoff        # everything to the 1.4 GDS, signoff run, the own checks and the hand-off views
make handoff        # hand-off views of a final database in build/handoff (FLOW_DIR), SDCs by mode and corner
make release        # signoff run --release on the 1.4 database
make signoff ECO_ROUTE=incremental  # the ECO reroutes only the touched nets among the routed ones
make scan_sim       # scan shift through every chain of the stitched netlist
make xprop_rtl      # four-state reset run in Icarus
make model          # Murphi models, outside CI (needs rumur)
make check_spares   # spare cells of a netlist against the flow's list (SPARES_NETLIST)
make base_hash      # SHA-256 of the final DEF and netlist into flow/base-1.3.sha256
make base_check     # the build's final DEF and netlist against flow/base-1.3.sha256
make base_check_fault  # base_check must fail on a copy of the base DEF with one coordinate changed
make eco_mutants    # each hand mutant of the PRED_STRICT logic must fail a bench run
make release_inputs_check        # the release 1.4 inputs against flow/release-1.4-inputs.sha256 (and _fault)
make grade_place    # any flow target with grade_ in front runs it for the 950 MHz grade in build/lsu_early_950
make grade_final    # the grade's final database, GDS and picture
make grade_signoff  # release 1.4, the grade's layout, signoff run of signoff/lsu_early_950.toml, own checks and hand-off views
make grade_release  # signoff run --release on the grade's database
make grade_slack_groups SLACK_STAGE=3_place  # worst slack of each endpoint register of the grade
make pin_list       # flow/pins-1.4.txt from the release 1.4 database
```

Results repeat only at the same thread counts. The defaults (`THREADS=7`,
`ROUTE_THREADS=12`) are those of the release 1.4 run, so a plain `make
signoff` rebuilds release 1.4. The grade's own counts (6 and 8) are in
`flow/lsu_early_950.mk`. Run
`2026-12-21-signoff` did not repeat run `2026-12-20-release` past the clock
tree, which runs/2026-12-21-cts-repeat.rst traces to `optimize_mirroring`.

Tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA (`sta`, for the hand-off models), Verilator,
Icarus Verilog, Python 3, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and the flow makes
a run-time copy of its memory set without the withdrawn shape in
`build/kit`.
