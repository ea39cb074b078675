Implementation flow
===================

The block is built by our own Yosys and OpenROAD scripts in ``flow/scripts``,
one script per stage. Each stage reads the database of the stage before it and
writes its own under ``build/lsu_early``. ``flow/flow.mk`` drives the stages
and holds their settings, grouped by stage. Timing figures from these stages
are estimates, because the three SRAM shapes have a typical-corner Liberty
only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
   * - ``kit``
     - ``scripts/kit_memories.py``
     - ``build/kit``
     - Run-time copy of the kit's fakeram LEF, Liberty and Verilog, without
       the withdrawn ``fakeram_256x128``
   * - ``synth``
     - ``synth.tcl``
     - ``1_synth.v``
     - Elaboration with read_slang, flattening, flop and logic mapping at the
       slow corner
   * - ``floorplan``
     - ``floorplan.tcl``, ``scan_swap.tcl``
     - ``2_floorplan.odb``
     - Scan flop swap, outline, macros, pins, rows, taps and channel
       blockages
   * - ``pdn``
     - ``pdn.tcl``
     - ``2_pdn.odb``
     - Power grid and its connectivity check
   * - ``place``
     - ``place.tcl``, ``mirror.tcl``, ``images.py``
     - ``3_place.odb``
     - Timing-driven global placement, tie cells, port buffers, electrical
       and setup repair, detailed placement, reports and pictures
   * - ``scan``
     - ``scan.tcl``, ``spares.tcl``, ``mirror.tcl``,
       ``scripts/scan_stitch.tcl``
     - ``3_scan.odb``, ``3_scan.v``, ``spares.txt``
     - Spare-cell clusters, scan chains stitched by placement, legalization
       and electrical repair
   * - ``cts``
     - ``cts.tcl``, ``mirror.tcl``
     - ``4_cts.odb``
     - Clock trees, SRAM clock taps, leaf buffers for flops over the clock
       slew target at TT, setup repair at the slow corner and hold repair at
       the fast corner
   * - ``grt``
     - ``grt.tcl``
     - ``5_grt.odb``
     - Global routing, then setup and hold repair on global-route parasitics
       with the touched nets routed again
   * - ``route``
     - ``route.tcl``, ``markers.py``
     - ``5_route.odb``
     - Global routing of the repaired database, antenna check, detailed
       routing, fill, and a picture of the markers left
   * - ``eco``
     - ``extract.tcl``, ``eco.tcl``, ``eco_procs.tcl``, ``eco_route.tcl``
     - ``5_route.spef``, ``5_eco.odb``
     - Rounds of extraction in a session of their own, then leaf buffers
       for flops over the clock slew target at TT, slew, setup and hold
       repair on those parasitics with every unchanged cell locked, and
       detailed routing again, until the margins hold. With ``ECO=0`` the
       final views come from ``5_route.odb`` instead
   * - ``final``
     - ``final.tcl``, ``typical.tcl``, ``stream.py``, ``render.py``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.sdc``, ``.gds``
     - Final views, extraction, timing at both corners, clock slew at the
       typical corner, GDS and a picture of the layout with the macros
       outlined and named, the cells and the signal routing

The flow reads macros only from ``build/kit``. The stages up to ``scan`` run
at the slow corner (SS, 0.63 V, 100 C) with all three flavours loaded. From
``cts`` on they load the slow and the fast (FF) corner, with the SRAMs'
typical view in both, and the tree and the ECO load the typical corner too. All stages read
``flow/constraints/lsu_early_func.sdc`` with ``::scan_en_free`` set, so that
scan_en is not held and shift paths are timed and repaired with the rest.
Sign-off reads the two mode files, which hold scan_en at 0 (``func``) and at 1
(``shift``).

A stage is run again only when the content of one of its inputs changes. Each
stage has a stamp in ``build/lsu_early/stamps`` that holds the SHA-256 of its
input files and the values of its settings. The stamp file is rewritten only
when that text differs, so a rebuilt but identical netlist or database does
not start the stages after it. ``THREADS`` (default 7) sets the OpenROAD
thread count, and ``ROUTE_THREADS`` (default 12) that of detailed routing.
Results repeat exactly only at the same counts, so the defaults are those of
the release run, and a plain ``make signoff`` rebuilds the release (DR-18).
Runs before release 1.3 named their counts on the command line. Pictures are drawn in rules of their own and are not
stage inputs. ``make signoff`` builds every stage and then runs the whole sign-off
into ``build/signoff/full``.

Constraints
-----------

The two mode files share their layout: clocks, mode, port electricals,
derates, then the port delays by edge and the clock domain crossing.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - clk / hclk (ps)
     - scan_en
     - Scan port delays
   * - func
     - ``lsu_early_func.sdc``
     - 1,176 / 2,500
     - 0 by case analysis, free in the flow's reading
     - 470 ps
   * - shift
     - ``lsu_early_shift.sdc``
     - 10,000 / 10,000
     - 1 by case analysis
     - 4,000 ps

The functional ports carry the same budgets in both modes, taken from the
mean clock arrival through ``at_mean_arrival``. Every port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. Cells and nets carry 5% early and
late derates, and the three SRAM shapes 10%. The ``clk`` and ``hclk``
crossings are bounded by ``set_max_delay -ignore_clock_latency`` of 1,176 ps
with their hold checks removed. After the clock tree is built, the files are
read again with ``::clock_tree_built`` set, which makes the clocks propagated
and references the port delays to the register nearest the mean arrival.

Synthesis
---------

- Flops keep their RTL names: ``splitnets`` and ``rename -wire`` run before
  flop mapping, so each flop is named after the register bit it drives.
- Every flop maps to ``DFFHQNx1``, the only flop with a scan twin
  (``SDFHx1``). The other flops, latches, clock gates and the platform's small
  ``xp`` cells are excluded.
- The clock gates are instances of ``ICGx1_ASAP7_75t_R`` inside
  ``lsu_clock_gate`` and pass through untouched.
- ABC maps for delay against the 1,176 ps period with the SS Liberty of RVT,
  LVT and SLVT. RVT is listed first and carries the flops, ties and fixed
  buffers.
- The build fails if ``scripts/check_withdrawn.py`` finds an instance of
  ``fakeram_256x128`` in the netlist.

Floorplan
---------

The outline is fixed at that of the frozen RTL (commit 33f2aeb): core
204.336 x 100.440 um and die 206.496 x 102.600 um, which held its cells,
with each ``DFFHQNx1`` already swapped for the larger ``SDFHx1``, at a
starting utilization of 53.0% and an aspect of 2.03. It no longer follows
the cell area, so that an RTL change for timing keeps the floorplan, and
``check_floorplan`` holds the utilization measured at floorplan to 53%
within one point. The base starts at 53.17% and the 950 MHz grade, whose
synthesis is larger, at 53.98% (run ``2026-12-23-checks``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 6,330.2 um2
     - 8 x 16.72 x 42.0 + 4 x 14.63 x 6.0 + 16.72 x 21.6
   * - Core area
     - 20,523.5 um2
     - (cells + macros) / 0.53 for the frozen RTL
   * - Core height
     - 100.440 um
     - about sqrt(area / 2) in whole row pairs (0.54 um), with the north
       bank row on the M4 track grid (0.048 um)
   * - Core width
     - 204.336 um
     - area / height, a multiple of 0.432 um (8 sites, 9 M5 tracks)
   * - Die margin
     - 1.08 um on every side
     - two rows, room for pins outside the core
   * - Macro halo
     - 1.0 um
     - rows are cut this far from every macro
   * - Bank column pitch
     - max(120 / 224 x W / 4, 16.72 + 13)
     - the plan's x = 55 to 175 um of a 224 um core, scaled, with a west
       channel of at least 13 um for the 139 bank pins

The macros are found by master and by a pattern on their instance names, and
placed with ``place_macro``, which puts their M4 pins on tracks.

- The data banks of way w sit in column w, starting at 55/224 of the core
  width. The even bank is flush with the north core edge in orientation N and
  the odd bank flush with the south edge in FS, so both have ``rd_out`` at the
  centre band and address and clock pins at the die edge.
- The tag macro of way w sits in the centre band, at the x of its way's banks,
  with its pins facing the same channel.
- The predictor sits at x = 20/224 of the width and y = 70/112 of the height,
  behind the window registers, in orientation N so that its pins face west.
- A soft placement blockage 3 um wide covers the strip beside every bank's
  west edge, outside the halo, for the fan-out of its pins. The rest of the
  channel takes cells. With the whole channel blocked, the centre band and
  the east block were packed at the placement density of 0.62 while the
  channels stood empty, and the first detailed-routing iteration left its
  markers there.
- Taps and end caps are ``TAPCELL_ASAP7_75t_R`` every 25 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span
   * - West
     - ``win_``, ``iss_``, ``trn_``, ``rst_n``; ``clk`` within 1 um of the
       centre
     - M4, M6
     - whole edge
   * - East
     - ``res_``, ``early_``, ``wb_``
     - M4, M6
     - whole edge
   * - North
     - ``miss_``, ``fill_``, ``vic_``
     - M5, M7
     - from the first bank column to the east corner, above the array and
       the east block
   * - South
     - ``hclk``, ``hresetn``, AHB-Lite and ``scan_``
     - M5, M7
     - west of the first bank column

North pins use M5 and M7 so that their nets reach the logic over the banks,
which block M1 to M4 only. The pins are placed twice: at floorplan, against
unplaced logic, and again in the placement stage after a first global
placement without pins, so that each pin lands next to its logic within its
span.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 5.4
     - straps over the whole core, also across every SRAM, where they drop
       onto its M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps that join M6 to M8
   * - M8
     - 1.6
     - 10.8
     - straps, block supply pins
   * - M9
     - 1.6
     - 21.6
     - straps, block supply pins

M6 and M8 both run west to east, so the M7 straps join them. M6 to M7 vias
are built with a cut pitch of 0.078 um, and M7 to M8 and M8 to M9 with
0.114 um, because the default via arrays break the cut spacing rules. An
earlier grid dropped M8 onto the M5 straps through via stacks, which blocked
M6 at every crossing. Over the banks, which block M2 and M4, that left rows
with no horizontal track, where global routing kept overflow (run
``2026-12-20-cts``). The flow gives M8 and M9 the resistance
of the extraction rules, which the kit leaves out. ``check_power_grid`` runs on
VDD and VSS at the end of the stage.

Scan
----

At floorplan every ``DFFHQNx1`` is rebuilt as the ``SDFHx1`` of its flavour
under its own name, with SE on ``scan_en`` and SI on a tie-low cell shared by
8 flops. Placement keeps these tie cells out of tie repair.

The ``scan`` stage stitches eight chains on the placed database with
``scripts/scan_stitch.tcl``. Each flop is assigned to ``clk`` or ``hclk`` by
tracing its clock pin back through the clock gates to a port. The 6,860
``clk`` flops, clock-gated ones included, are cut into seven stripes of equal
count from west to east, and the 105 ``hclk`` flops form chain 7. Inside a
stripe the chain runs north through the west half and south through the east
half, in 2.16 um bands of alternating direction, so that it starts and ends
near the scan pins on the south edge.

- ``scan_in[i]`` drives a new port buffer at its pin, which drives the first
  SI. Each QN then drives the next SI, so every chain inverts. The last QN
  takes over the input of the ``scan_out[i]`` port buffer, whose tie-low cell
  from the RTL is removed.
- No chain ends on a synchronizer's first stage (``stage1_q``). The stage is
  moved one place up the chain if it falls last.
- The SI tie cells are removed. Detailed placement and ``repair_design`` then
  handle the port buffers and the longer scan nets.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk``
     - 980
   * - 7
     - ``hclk``
     - 105

Spare cells
-----------

A late change to the signed-off layout is made in metal only, on spare cells
that the base layers already hold. ``spares.tcl`` places them in clusters in
the ``scan`` stage, after global placement and before the chains are
stitched, so that their flops join the chains and the tree.

We plan about 1% of the logic cells, about 250 against the 24,916 logic cells
of release 1.2. ASAP7's 7.5-track library has no multiplexer and no flop with
enable or reset (DR-21), so the mix is built for the changes that late
control fixes need:

- a new or changed register bit needs a scan flop and its hold, write and
  reset select (``AOI221x1`` with an ``INVx2``),
- a select between two conditions needs ``NOR2x1``, ``AOI21x1`` and
  ``AO22x1`` or ``AOI22x1``,
- a read-back term needs ``OAI21x1``, ``NAND2x1`` and an inverter, and a
  compare or a parity term ``XOR2x1``,
- timing after the change needs ``BUFx4`` and the hold delay cells
  ``HB1xp67`` and ``HB2xp67``, since no cell can be added or resized.

.. list-table:: Clusters
   :header-rows: 1

   * - Kind
     - Found by
     - Pitch
     - Mix
   * - ``ahb``: AHB registers and counters, south-west
     - the middle 80% of the ``u_ctrl`` cells in x and y
     - 12 um
     - control mix, a ``clk`` and an ``hclk`` flop
   * - ``predictor``: predictor decision, west
     - the middle 80% of the ``u_pred`` cells
     - 12 um
     - control mix, a ``clk`` flop
   * - ``check``: check queue and validation, centre band
     - the band between the two bank rows, from the first bank column to
       the last
     - 15 um
     - control mix, a ``clk`` flop
   * - ``result``: result drive, east
     - the strip east of the last bank column, over the rows of the cells
       that drive ``res_*`` through their port buffers
     - 28 um
     - control mix, a ``clk`` flop
   * - ``fabric``: everywhere else
     - a 4 um grid over the core, taken in order, at least 24 um in x or y
       from every cluster already chosen
     - 24 um
     - ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``BUFx4``, ``HB1xp67``

The control mix is two ``INVx2``, a ``NAND2x1``, two ``NOR2x1``, an
``AO22x1``, an ``AOI22x1``, two ``AOI21x1``, an ``AOI221x1``, an
``OAI21x1``, an ``XOR2x1``, a ``BUFx4`` and an ``HB2xp67``, all RVT. A
region gets one site for each pitch of its width and height, at the centre
of its share, and a site is dropped if it falls within 3 um of a macro or
2 um of the core edge. On the placement of release 1.2 this gave 4 ``ahb``
sites, 3 ``predictor`` sites (the fourth lies on the predictor macro), the 3
``check`` sites between the tag macros, 3 ``result`` sites and 12
``fabric`` sites, which reach the bank channels: 13 control clusters of 14
gates, 17 flops and 60 fabric gates, 259 cells or 1.04% of the logic cells.
The base run's own figures are in its record.

Every cluster has its own ``TIELOx1`` on each gate input and on each flop's
D. Gates, ties and tie nets are set untouchable, so no repair, buffer
removal or ECO round resizes, swaps or removes them, and they have no load.
The flops are left free, because the tree builder stops on an untouchable
sink. Each flop's clock pin joins the clock port's net of its domain before
the tree is built, so the tree of that domain reaches it, SE goes to
``scan_en``, and ``scan_stitch.tcl`` links it into a chain of its own clock.
The ``ahb`` clusters hold a flop of each clock, since the control registers
there are ``clk`` registers among ``hclk`` logic (DR-19). The cells are put
in two rows at the site and legalised with the stitched chains.

``spares.tcl`` writes ``spares.txt`` (instance, master and cluster kind).
``scripts/check_spares.py`` holds a netlist to it: every listed cell must be
there with its master, every gate input on a tie cell, no gate output
loaded, and every flop's clock, SE and SI connected. The final stage runs it
on ``6_final.v`` and stops on a failure, ``make check_spares`` runs it on any
netlist, and ``make check_spares_fault`` shows that it fails on a copy with
one spare removed. Both run in CI on ``3_scan.v`` and in ``make signoff`` on
``6_final.v``.

The ``CTRL.PRED_STRICT`` change of release 1.4 fits the nearest clusters.
The bit register takes an ``ahb`` cluster's ``clk`` flop, its ``AOI221x1``
and an ``INVx2``, and its read-back that cluster's ``OAI21x1`` and second
``INVx2``. Each predictor way needs two ``NOR2x1`` and an ``AO22x1``, so way
0 and way 1 take one ``predictor`` cluster each, and the third is left.

Clock tree
----------

``clock_tree_synthesis`` builds a tree for ``clk`` from the west-centre pin and
a small one for ``hclk`` from the south edge, with ``BUFx12_ASAP7_75t_R`` at the
root and ``BUFx4``, ``BUFx8`` and ``BUFx12`` (RVT) in the tree. Clock wires are
estimated on M5 (``set_wire_rc -clock``), whose resistance is less than half
of the kit's clock default, and are routed on M4 to M7.

The 13 SRAM clock pins are taken off ``clk`` before the tree is built and
hung on it afterwards, so that the SRAMs are clocked ``MACRO_CLOCK_EARLY``
(60 ps) before the mean arrival at the flops, at the fast corner, where
their hold binds. Each SRAM
gets a ``BUFx12_ASAP7_75t_R`` of its own, set beside a buffer of the ungated
``clk`` tree and fed from that buffer's input net, so that the tree sees one
small pin and the new buffer drives the wire towards the SRAM. That wire is
up to 80 um long, because the tree's buffers sit in the centre band, and
with the 25 fF clock pin at its end the SRAM clock pins reached 60.7 to
96.9 ps at the typical corner (11 of 13 over 60 ps in run
``2026-12-21-signoff``). A ``MACRO_CLOCK_PIN_BUFFER``
(``BUFx8_ASAP7_75t_R``) beside each SRAM clock pin, just outside the halo on
the pin's side, therefore drives the pin, and the long wire ends at its
input. For each SRAM the eight candidate taps whose estimated fast latency,
through both buffers, lies closest to the target are tried in turn, and the
one whose measured latency came closest is kept. The target of each SRAM is
``MACRO_CLOCK_EARLY`` before the mean fast latency of the flops that launch
into it, as DR-1 measures the lead, and not before the mean of all flops.
The second buffer adds about 20 ps, so the taps move up the tree, most of
them to the first two levels. On the scan database of commit ef46569 the
pin buffers brought the estimated typical slew at the SRAM clock pins from
74 to 141 ps down to 29 ps, and the fast-corner lead came out at 48.0 to
73.7 ps, within the band of DR-1 (60 ps, +18/-12). The taps are few, so a
lead cannot be set finer than the latency step between two tree levels.

Sign-off holds flop clock pins to 60 ps at the typical corner, which the
tree builder does not look at. In run ``2026-12-21-release-repeat`` the
detailed route's extraction read 79.8 ps on 46 flops of 7 leaves, gated
leaves whose buffer sits at one end of a 50 um spread of flops, and only the
ECO's leaf buffers brought them under. The tree stage now loads the typical
corner too, and after the SRAM taps every flop clock pin over
``CTS_CLOCK_SLEW`` (45 ps) on the tree's estimate is moved, with the other
such flops of its leaf within 20 um, to a ``BUFx8_ASAP7_75t_R`` of their own
at the flop nearest their centre (``split_slow_leaves`` in ``corners.tcl``,
which the ECO uses too). On the tree of release 1.2 the estimate read
74.7 ps where the route's extraction read 79.8 ps, so 45 ps leaves room for
that rise under the ECO's 55 ps. In run ``2026-12-22-release-1.3`` this
moved 91 flops of 12 leaves, up to 74.2 ps on the estimate, to 13 buffers.

The SDC is then read again with ``::clock_tree_built`` set, and
``4_cts_macro_clock.rpt`` records the fast-corner hold slack at every SRAM
input before hold repair, with each SRAM's clock latency less that of the
flops that launch into it. ``repair_timing`` works on setup at the slow corner
and on hold at the fast corner with a margin of ``HOLD_MARGIN`` (10 ps), for
the change from estimated to routed parasitics. In release 1.2, repaired to
5 ps here and at global routing, the routed database read -5.1 ps of hold at
FF, so the route took about 10 ps. On the routed database the flow's hold
figure equals sign-off's, so no margin is needed for a difference between
the two, and the ECO repairs what routing moves. With 15 ps, hold repair added
3,612 cells at the tree and 4,129 by the end, 2,504 of them straight in front
of a scan input. The median scan link without a hold cell had 25 ps of
slack, so most links that got one were within the margin, not failing. Hold repair may use the
kit's delay buffers (``HB1xp67`` to ``HB4xp67``), which the don't-use list
otherwise bars with the other xp cells, and may add buffers up to half the
instance count, because nearly every scan link between neighbouring flops
needs a hold cell at the fast corner. The report
``4_cts_clock.rpt`` gives the latency spread of the flops of each clock and
that of the registers on port paths against the mean.

The stage ends with ``optimize_mirroring`` in a session of its own
(``mirror.tcl``), which reads the tree's database and writes
``4_cts.odb``, so the stage's reports show the placement before mirroring.
The placement and scan stages end the same way, since they too create nets
before they mirror.
The command visits its nets in an order that follows their addresses, ties
in wire length kept as they come. At the end of the tree's session its
result followed the session's allocation history. Of three clean runs of
the same content, two ended at 281,624.9 um of HPWL and one at 281,625.1 um,
and every later stage differed. Runs of ``cts.tcl`` on one scan database
split the same way by clone folder and environment, while the input to the
mirroring was the same byte for byte. Turning off address-space
randomisation (``setarch -R``) changed nothing, since a shift of the whole
heap keeps the order, and a fixed environment moved the split to other
folders without removing it. The mirroring alone, in a fresh session on the
database written before it, gave one result in every folder tried.

Two clean runs with that fix wrote the same DEF, netlist and reports at
every stage through global routing, but their databases differ in about
1,000 bytes from the placement stage on. The bytes belong to the block's
table of instance headers, whose slots follow the order in which masters
are first used and last freed, and ``repair_timing`` once swapped cells to
another flavour in another order with the same result
(runs/2026-12-21-cts-repeat.rst). DEF does not carry that table, so the
runs are compared by their DEFs and netlists. Carried on through the ECO
and the final stage at a6606d7, the two runs wrote the same final netlist
and DEF byte for byte and a GDS equal apart from its date stamps, with
their final databases still 1,059 bytes apart in that table, and the
flow's ``6_final.sdc`` naming two SRAM derate lines in another order
(runs/2026-12-21-release-repeat.rst). Of the three clean runs that reached
detailed routing, the other two wrote byte-identical databases at every
stage.

Routing and final views
-----------------------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with the
capacity adjustments of ``ROUTING_ADJUSTMENT``: 0.50 on M2, 0.30 on M3, 0.15
on M4 and 0.10 above. A flat 0.10 routed without overflow but left M2, where
the pins are, so full that the first detailed-routing iteration left 16,051
markers, and 0.25 everywhere overflowed in the centre band (run
``2026-12-20-signoff``). M8 and M9 carry the supplies only. The global
router's own verdict stops the stage before detailed routing: without
``-allow_congestion`` it ends with an error if overflow is left after its
iterations. Its report file (``5_grt_congestion.rpt``, drawn by
``make congestion_picture``) also lists gcells that were over while it
iterated. In run ``2026-12-22-release-1.3`` it named one gcell above tag
macro w1 (capacity 15, usage 16) after every repair round while the final
table read no overflow, and a fresh route of that database agreed, so the
size of the file no longer decides.

Setup and hold are repaired on global-route parasitics in two rounds. Each
round repairs inside an incremental global route and then routes the whole
database again, because the incremental router takes the repaired nets the
short way: in run ``2026-12-20-signoff`` it reported -52 ps after repair,
where a fresh global route of the same database gave -147 ps and the routed
extraction -170 ps. Per endpoint, the fresh global route and the routed
extraction differ by 7 ps on average over the failing endpoints and by at
most 42 ps.

``repair_antennas`` runs only if the check finds a violation, since the
kit's technology LEF has no antenna rules. Detailed routing runs until no
marker is left, and ``DR_END_ITER`` (20) only stops a run whose markers no
longer fall. Markers left do not stop the stage, so that sign-off judges the
layout, and ``5_route_drc.png`` draws them over the floorplan. The routed
database is saved before fill, and the rows are then filled with the
filler and decap cells of every flavour, because the filler placer matches
each gap to the implant of the cells beside it.

The ``final`` stage writes the database, DEF, netlist (without fill and
taps) and SDC before extraction, which drops the router's patches. OpenRCX
extracts with the kit's rules, whose SPEF serves every corner.
``typical.tcl`` reports the clock pin slew at the typical corner, in a
session with the TT Liberty only.

Timing one corner and one mode a session
----------------------------------------

The final timing report, ``6_final_timing.rpt``, and the ECO's margin check
come from six sessions of one thread that run side by side
(``corner_timing.tcl``): the functional and shift modes at SS, FF and TT.
Each reads the corner's Liberty, the database, the SPEF and then the mode's
SDC, with ``scan_en`` held by case analysis, and reads the SPEF again after
the SDC, because the timer keeps each net's reduced model once the SDC has
asked for clock arrivals. Clocks are propagated, with on-chip variation and
recovery, removal and gated-clock checks on. ``margins.py`` tables the six,
adds each session's report, and gives the verdict against the margins;
a session that fails or leaves no figures stops the stage, and
``make check_margins_fault`` shows the reader failing on a missing session
and on a figure it cannot parse (in ``make ci``).

One corner a session matters because the SDC's ``at_mean_arrival`` picks the
register whose clock arrival lies nearest the mean over the corners loaded
when the SDC is read, and every port delay is set against that register.
The two-corner session that the final stage ran before, which read the SDC
ahead of the SPEF, took another register at FF (clock arrival 207.4 ps,
against sign-off's 206.3 ps) and read +5.5 ps of hold where sign-off read
+5.1 ps on the same database (run ``2026-12-21-release``). The kit's clock
gates carry their clock-to-GCLK arcs under the condition
``(ENA) + (!ENA * SE)``, under which OpenSTA passes no clock edge through a
gate whose ENA or SE is held at 1. The sessions read the sequential
Liberty from copies in the flow folder without that condition on those
arcs; the pulse-width checks and power groups keep it. On the final
database of run ``2026-12-21-release`` the six sessions gave sign-off's
twelve slack figures to the femtosecond (``tests/cases/margins``). ``stream.py`` streams the GDS with the
KLayout module and the platform's layer map. It lists the LEF files with
full paths, because the platform's ``.lyt`` names them relative to the DEF,
and takes the standard cells from the kit's GDS as instances. The SRAMs have
a LEF only and stay empty cells (black boxes).

ECO on the routed database
--------------------------

A metal-only change to a signed-off base must end with setup and hold slack
of at least ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` (5 ps each) on the
extraction of its wires, and it can add no buffer and swap no Vt to get
there. Its route may take what a full route of a repaired database took
(below, up to 8.0 ps of setup and 2.9 ps of hold), so the base keeps that
allowance in hand (DR-17): ``BASE_SETUP_MARGIN`` is 13 ps and
``BASE_HOLD_MARGIN`` 8 ps.

The ECO holds the extraction of the wires that sign-off reads to the base
margins: setup and hold slack of at least ``BASE_SETUP_MARGIN`` and
``BASE_HOLD_MARGIN`` at every corner, flop clock pins at most
``ECO_CLOCK_SLEW`` (55 ps) at the typical corner, against sign-off's 60 ps,
and no pin over 320 ps. Each round starts from a routed database and the
parasitics that OpenRCX extracted from it in a session of its own, and
judges the margins by the six sessions above, which read the database as
sign-off does. If the margins hold, that database becomes ``5_eco.odb``.
Otherwise the round repairs, routes the database again and extracts it, and
the next round starts from there. The first round reads ``5_route.odb``.
After ``ECO_ROUNDS`` (2) repairs, the last extraction is judged, and a miss
is written to ``5_eco.missed`` and printed, while the stage goes on so that
sign-off judges the layout. Each round's table goes to
``5_eco_timing.rpt``.

The repair needs the slow, fast and typical corners in one session
(``eco.tcl``). There ``at_mean_arrival`` picks its register over all three
corners, and the SDC is read before the parasitics, so the repair sees
other port delays than sign-off: on the release database of version 1.2 it
read +5.5 ps of hold at FF where sign-off read +5.1 ps. The hold allowance
below covers that difference along with the route's.

Every flop whose clock pin is over ``ECO_CLOCK_SLEW`` less
``ECO_CLOCK_ALLOWANCE`` on the extraction gets a leaf buffer as in the tree
stage. Since the tree stage splits slow leaves itself, this is left for
what the route adds.

``repair_design`` then holds every pin to 320 ps with 5% to spare, and
``repair_timing`` repairs setup to ``BASE_SETUP_MARGIN`` plus
``ECO_SETUP_ALLOWANCE`` and hold to ``BASE_HOLD_MARGIN`` plus
``ECO_HOLD_ALLOWANCE``, with the kit's delay buffers allowed. Nets that the
repair changes are estimated from placement and every other net keeps its
extracted values. Every cell that keeps its place and master is locked
while the new and resized cells are legalised, and the touched nets lose
their wires and get new guides from an incremental global route.

With ``ECO_ROUTE=full``, the default, every signal wire is then removed and
the whole database routed again from its guides, in a session of its own
(``eco_route.tcl``) at ``ROUTE_THREADS``, and filled. Every net then takes a
new path, which the repair did not see, so the repair aims beyond the
margins by what that route took away in earlier runs:

.. list-table:: Repair estimate against the extraction after the full route
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold at FF (ps)
     - Flop clock slew at TT (ps)
   * - ``2026-12-21-signoff``
     - +12.6, then +8.0
     - +5.0, then +2.8
     - 55 or less, then 58.0
   * - ``2026-12-20-release``, full route by hand
     - +17.2, then +9.2
     - +2.6, then +3.6
     - 53.0, then 52.4
   * - ``2026-12-21-release`` and ``2026-12-21-release-repeat``, with the
       allowances
     - +14.2, then +13.8
     - +8.0, then +5.1 (+5.5 in the repair session's reading)
     - 50 or less, then 49.2
   * - ``2026-12-22-release-1.3``, first try, allowance 8 ps
     - +21.1, then +10.0
     - +14.0, then +12.5
     - 50 or less, then 42.9
   * - ``2026-12-22-release-1.3``, allowance 12 ps (release 1.3)
     - +26.4, then +22.9
     - +14.0, then +13.2
     - 50 or less, then 42.5

The figures after the route are sign-off's in the first, third and last rows.
The route took up to 8.0 ps of setup and 2.9 ps of hold and added up to
3.0 ps of clock slew. The allowances were set from the first two rows, and
release 1.2 (third row), repaired to 8 ps of hold, met its 5 ps margin by
0.07 ps. The repair session reads port paths against the SDC's reference
registers, chosen before the parasitics over all three corners, while
sign-off takes the register nearest each corner's own mean. On the routed
base of run ``2026-12-22-release-1.3`` one input (``wb_reg[13]``) read
+5.7 ps of hold at FF in the repair session and -7.1 ps in sign-off's
reading. The repair session now also times every port against each
corner's own register (PORT REFERENCES in ``eco.tcl``), which read
-8.5 ps at FF and -3.7 ps at SS there, where sign-off read -7.1 and
-6.8 ps. The hold allowance is therefore 6 ps: the route's 2.9 ps and the
3.1 ps by which the repair still reads that input higher at SS.
``ECO_CLOCK_ALLOWANCE`` stays 5 ps. The first try of run
``2026-12-22-release-1.3`` repaired to 21.1 ps of setup at the slow corner
with an 8 ps allowance, and its full route left 10.0 ps: the repaired
endpoint ``u_pipe.u_store_buffer.data_q[116]`` was reached by another
start point, ``lookup_tag[29]``, through two ``AO21x1`` gates that drive
8 fF of new wire at 126 to 138 ps of slew. The route thus took 11.1 ps, and
``ECO_SETUP_ALLOWANCE`` is 12 ps, the largest loss seen, rounded up.
``ECO_ROUNDS`` is 2, so that a route that takes more is repaired once more
on its own extraction. With the base margins the repair aims at 25 ps of
setup, 14 ps of hold and 50 ps of clock slew, and the check after the route
holds the result to 13 and 8 ps. The margins before routing were
raised with them: ``GRT_SETUP_MARGIN`` is 15 ps, since release 1.2 left
global routing at 0 ps and the route took it to -4.2 ps, and
``HOLD_MARGIN`` is 10 ps (Clock tree). Run ``2026-12-21-release-repeat``
repaired and routed the routed database of release 1.2 again at a6606d7,
whose check reads one corner a session, and wrote a ``5_eco.odb`` byte for
byte equal to that of ``2026-12-21-release``.

``ECO_ROUTE=incremental`` keeps the wires of every untouched net and routes
only the touched ones, with every net read as an ordinary routed net, so
that every spacing rule, corner spacing included, is checked between old
and new wires. Its first three passes route only the nets without a wire.
On the routed database of a development build (the clock tree of 653fbd6),
after a repair that touched 247 nets, its first pass over the whole die had
reached 90% after 33 minutes at 12 threads, beside other runs, with 722
markers, and was stopped. A full route takes about an hour, so the flow
does not use it by default.

Before these rounds the ECO routed the touched nets with the untouched nets
shown to the router as special wiring, which left corner-spacing markers
(M2.S.6 and M3.S.6) between rerouted and held nets, 24 of them in the
release run of version 1.0 (runs/2026-12-20-release.rst), because the router
does not check that rule against special wiring.

Metal-only change (release 1.4)
-------------------------------

Release 1.4 adds ``CTRL.PRED_STRICT`` to the signed-off base of release 1.3
in metal only (``mk/patch.mk``). The base is built in ``build/lsu_early``
from its own RTL, kept in ``base/1.3/rtl``, at the committed thread counts,
and ``scripts/base_hash.py`` stops the build unless its ``6_final.def`` and
``6_final.v`` match ``flow/base-1.3.sha256`` (DR-18). The patch and the
views of release 1.4 are built in ``build/lsu_early_1p4``.

Later work shares this tree, so the inputs of that build are held by hash
too. ``flow/release-1.4-inputs.sha256`` lists the SHA-256 of every committed
file that the base build, the patch and the final and hand-off views of
release 1.4 read. These are the RTL in ``base/1.3/rtl`` and ``rtl`` with
``design.json``, both mode SDCs, ``flow/flow.mk`` with its settings and
thread counts, ``mk/patch.mk``, ``mk/checks.mk`` and ``mk/handoff.mk``, the
scripts of those stages and the files they source or import,
``flow/base-1.3.sha256`` and the sign-off configuration. A change to one of
the base's inputs, even one that leaves its function alone, such as another
adder mapping in ``synth.tcl`` or a port delay rounded differently, moves
the base DEF off its committed SHA-256 and stops ``make signoff`` before
the patch (DR-22). The 950 MHz grade therefore keeps its settings, scripts
and constraints in files of its own. ``make release_inputs_check`` runs in
CI and fails on any listed file that differs or is missing, and
``make release_inputs_check_fault`` expects it to fail at ``flow/flow.mk``
alone on a copy with ``THREADS`` changed. ``make release_inputs_hash``
writes the list from ``RELEASE_INPUTS`` in ``mk/release_inputs.mk``.

**The patch** (``metal_patch.py``, ``make patch``) reads the base DEF in
``openroad -python`` and finds what it reads and cuts by function, not by
name: ``netsim.py`` evaluates the netlist with the kit's Liberty functions
on 4,096 random patterns of the registers, the SRAM outputs and the ports,
in which a compare (the CTRL word, each predictor way's tag) sees a match
in a quarter of the patterns and a match but for one bit in another, so
that a net that compares only some of the bits is told apart. Random
patterns only find candidates: a net of the CTRL side is taken only if the
registers it reads are among those of its function (at most 14) and it
equals the function on every one of their values. In a development build a
net that matched "reset" on all 4,096 random patterns was also high for a
CTRL write to word 7, and sign-off's equivalence proof found it. The patch
is written by hand at a cut point (DR-20), in the library's complex gates
(DR-21):

- ``PRED_STRICT`` is a ``clk`` spare flop on a ``clk`` chain (DR-19),
  beside the predictor's decision, which it feeds on the block's tightest
  paths: the decision ends at the entries' clock gates, whose clock is
  about 200 ps earlier than the flops'. Its ``QN`` is the inverse of the
  bit, and a spare ``BUFx4`` of its cluster drives it to the CTRL gates of
  an ``ahb`` cluster, whose paths take a whole cycle. ``D`` is
  ``AOI221(A1 = write, A2 = ~wdata[4], B1 = ~write, B2 = QN, C = reset)``:
  0 while ``core_rst_n`` is low, ``held_wdata_q[4]`` on a CTRL write, held
  otherwise, where ``write`` is an ``INVx2`` of the net that computes the
  inverse of the core's CTRL write.
- The read-back: ``t = NAND2(load, word 0)``, and the next state of
  ``read_data_q[4]`` becomes ``OAI21(A1 = t, A2 = QN, B = INV(D4))``,
  where ``D4`` is its old next state and ``load`` a served read.
- The predictor: synthesis spreads each way's tag compare over several
  nets, so no net holds one way's decision. The script finds the nets that
  hold the decision of both ways, and the gates of their cone. The counter
  reaches that decision only as "both counter bits set", so the counter
  pins inside the cone are moved to
  ``x = OAI21(A1 = QN, A2 = NOR2(c1, c0), B = NAND2(c1, c0))``, which is
  "counter is 3, or strict and not 0": the cone then decides with the new
  limit, whatever its inner structure, and the bit passes one gate on its
  way to the decision. The script stops if a gate behind those pins feeds
  anything but the decision.

The first builds (run ``2026-12-22-patch-trial``) placed the flop in the
``ahb`` cluster, where its ``QN`` drove 20 fF at 320 ps of slew and the
decision missed setup by 139 ps, and then computed each limit as
``AO22(c1, c0, k, k)`` with ``k = NOR2(QN, NOR2(c1, c0))``, two gates
after the flop, which missed by 9.6 ps. The plan's count, two ``NOR2x1``
and an ``AO22x1`` a way, became a ``NOR2x1``, a ``NAND2x1`` and an
``OAI21x1``, from the same control mix.

The flop takes the register's instance name from the resynthesized
netlist (``pred_strict$_SDFFE_PN0P_``), since equivalence partners
registers by name and an unused spare flop behaves like the new bit until a
CTRL write sets it; ``7_renamed.txt`` records the change, which is on no
mask, and ``[frozen]`` lists both names under ``except``.

Among nets of the same function it reads the one near the cluster with the
fewest pins, since a net that gains a load is routed again whole. It then
simulates the patched netlist on the same patterns and stops unless the
bit, its read-back, both ways' limits and every net of the old decision
compute the new function. Sign-off's equivalence proof against the
resynthesized RTL is the full check. Used spares leave ``spares.txt``, and
the nets whose pins changed lose their wires.

**The route** (``metal_route.py``): the detailed router moves neighbours
and clock trunks even when they are marked fixed, so in a scratch session
read from the patched DEF every other routed net is made special, with its
wires and vias as special shapes, which the routers only avoid. The changed
nets are routed globally and in detail on ``PATCH_LAYERS`` (M2 to M4), and
their entries alone are spliced into the DEF: every other net keeps the
text of the base DEF. ``metal_db.tcl`` reads the result as ``7_metal.odb``
and checks it with the detailed router's own rule check over the box of
the changed nets' pins, 3 um wider (over the whole die it ran out of
memory beside a detailed route), since the router does not check corner
spacing against special wiring (release 1.0 left 24 such markers). A marker that the same check
on the base DEF over the same box lacks (``new_markers.py``; the check
finds 148 markers in that box on the signed-off base itself, on its
database and its DEF alike, in run ``2026-12-22-patch-trial``) becomes a keep-out on its layer, and the changed nets are
routed again around the keep-outs of every earlier round, at most
``PATCH_DRC_ROUNDS`` (3) times. ``scripts/def_layer_diff.py``
then shows that every DEF section but the nets is unchanged and lists the
layers that the old and new wiring of the changed nets use: those are the
masks that change.

**The final views** come from the flow's own final stage, run in
``build/lsu_early_1p4`` with ``FINAL_SOURCE=7_metal``, which adds no fill
and repairs nothing, and its timing is judged against ``ECO_SETUP_MARGIN``,
``ECO_HOLD_MARGIN`` and ``ECO_CLOCK_SLEW``. The resynthesized netlist of the
new RTL is ``build/lsu_early_1p4/1_synth.v``, sign-off's ``files.synth``.
Sign-off's ``[frozen]`` starts from the base DEF and keeps the ports, pins
and their order, the outline, the clock tree, the placement and the base
layers, with every layer above M4 unchanged. ``make patch_paths`` reports
the worst setup (SS) and hold (FF) slack through every changed net on the
base and on the patched database, one corner a session.

Placement
---------

A first global placement without pins places the logic for the pin placer.
The final global placement is timing- and routability-driven at a target
density of ``PLACE_DENSITY``, with one site of padding on each side of every
cell, which the legaliser keeps too. Tie cells are then split per load, every port gets a buffer, and
``repair_design`` fixes slew, capacitance and a fanout of 32, which keeps the
scan_en and reset trees shallow. ``repair_timing`` then works on setup at the
slow corner before the final detailed placement. Reports go to
``build/lsu_early/reports``: worst slack, TNS and the 20 worst paths with the
scan flops, clock gates, derates and uncertainty of the SDC, cell counts by
flavour, a placement picture and RUDY and density maps in 2 um tiles.
``images.py`` draws them from the database. RUDY spreads the half-perimeter of
every signal net evenly over its bounding box and is given as a share of all
M2 to M7 tracks (about 128 um of wire per um2), without the macro blockages,
so it is a relative measure.

Checks
------

- The synthesis, scan and final stages run the withdrawn-shape check on the
  netlist that each writes and fail on it. ``make check_withdrawn`` runs it
  on every netlist in the build folder, and
  ``make check_withdrawn_fixture`` shows that it fails on
  ``tests/fixtures/withdrawn_netlist.v``.
- ``make check_floorplan`` runs ``scripts/check_floorplan.py`` on the placed
  database. It reads the SDC in the flow's reading and in each mode, and fails
  on a name that matches nothing or an unconstrained endpoint. It also holds
  the utilization measured on the floorplan database (cell and macro area
  over the core, taps left out) to 53% within one point and the outline to
  2:1 within 5%, the macros to their
  rows, columns and orientations, the halos and channel blockages, each pin to
  its edge and layers, every supply pin to its net, the signal layers to M7
  and the scan flops to ``scan_en``. It walks each chain from ``scan_out``
  back to ``scan_in``. The make target checks ``3_scan.odb``, the last
  database before the tree and the routes. With ``SCAN_STITCHED=0`` it checks
  ``3_place.odb`` with ``--unstitched-ok``, and the chain item reads SKIP.
- ``make check_floorplan_fault`` turns one bank by 180 degrees in a copy of
  the placed database and expects the check to fail.
- ``make check_floorplan_utilization_fault`` adds unplaced decap cells to a
  copy of the floorplan database up to 54.2% and expects the utilization
  item to fail. CI runs it on the base.
- ``make check_floorplan_chain_fault`` leaves one SI undriven in a copy of the
  stitched database and expects the chain item to fail.
- ``make check_spares`` holds a netlist's spare cells to ``spares.txt``
  (Spare cells), and ``make check_spares_fault`` expects it to fail on a copy
  without the first listed spare. The final stage runs the check on
  ``6_final.v``.
- ``make base_hash`` writes the SHA-256 of ``6_final.def`` and ``6_final.v``
  to ``flow/base-1.3.sha256``, ``make base_check`` compares a build with it,
  and ``make base_check_fault`` expects the DEF's mismatch, with the
  netlist matching, on a copy of the DEF with one coordinate changed; any
  other failure, a missing hash file among them, fails it.

In the shift reading, scan_en at 1 turns off the D checks of every scan flop,
so the check holds only scan inputs and outputs to being constrained there,
and leaves the rest to the other two readings. OpenSTA passes no clock edge
through a clock gate whose SE is held at 1, so the worker releases SE on the
60 gates for this reading, and the flops behind them are clocked.

950 MHz grade (release 2.0)
---------------------------

The grade runs the same stage scripts as release 1.4 in
``build/lsu_early_950``. ``make grade_TARGET`` runs the flow's ``TARGET``
with ``GRADE_SETTINGS=flow/lsu_early_950.mk``, which make reads before
``flow/flow.mk``, so that its values take the place of the flow's defaults:
the 1.052 ns period, the grade's SDC by mode, its design file, thread counts
of 6 and 8, and its own folders for sign-off, checks and hand-off views.
Only synthesis has a script of its own, ``synth_speed.tcl``. Its library
and elaboration steps repeat those of ``synth.tcl``, which is an input of
release 1.4 and stays as it is. ``mk/grade.mk`` writes the grade's netlist
first and then runs the flow with ``-o`` on it, so that the flow's own
synthesis rule is never used there.

Synthesis for 1.052 ns
~~~~~~~~~~~~~~~~~~~~~~

At 1.176 ns the worst placed path was the A-stage address add, from
``u_pipe.head_q`` through a ripple of twelve ``MAJx2`` cells into
``event_valid``, ``a_inorder_q`` and ``event_fail``. ABC's default script
recovers area, and it turned Yosys's Brent-Kung carry trees into such
ripples. The grade's synthesis maps every carry chain as a Kogge-Stone tree
(``synth -extra-map +/choices/kogge-stone.v``) and maps with
``abc_speed.script``, which balances the AIG for delay (``&if -g``) twice
before the mapping against the period. The netlist holds 15 ``MAJx2``
cells where the base's held 49, and 27,844 cells where the base's held
26,302 (10,346 against 10,180 um2 with the macros).

RVT stays the first flavour, so the flops, ties and the tree stay RVT. A
trial with LVT first placed at +2.4 ps against +6.5 ps and made 38% of the
cells LVT, so it was not kept (run ``2026-12-23-grade-place``).

Hold before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 left global routing at +6.4 ps of hold at FF, and its detailed
route's extraction read -7.1 ps, so its ECO added 558 hold buffers on the
routed database. The grade repairs hold at the tree and at global route to
``HOLD_MARGIN`` = 22 ps, the 8 ps that the grade must end with plus the
14 ps that the route took from release 1.3, so that the routed ECO has
little hold left to mend.

SRAM clock lead at 1.052 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead is set at the fast corner, where the SRAM inputs need their hold,
and hold does not depend on the period, so ``MACRO_CLOCK_EARLY`` stays at
60 ps. At the slow corner the same taps lead by more. On the grade's tree
(run ``2026-12-23-grade-place``, build C) the fast lead came out at 53.1 to
68.2 ps and the slow one at 124.4 to 151.7 ps, and every one of the 805
SRAM inputs held at least +34.3 ps at FF before hold repair. The slow lead
is taken from M, which still has about 1,052 - 152 - 35 - 55 = 810 ps for
its 250 ps path, and given to H.

Pins of release 1.4
~~~~~~~~~~~~~~~~~~~

The grade drops into the slot of release 1.4, so every pin must keep its
place, layer and size. The pin placer puts pins next to the logic that they
serve, and a new placement moves them: the grade's first placement had 943
of 994 pin shapes elsewhere than in release 1.4. ``flow/pins-1.4.txt`` lists
the 955 signal pins of the release 1.4 database (``make pin_list``, by
``scripts/pin_list.tcl``). The grade runs the floorplan and placement
scripts through ``fixed_pins.tcl``, which replaces the pin placer's two
commands for that session, so that each call of ``place_io`` puts every pin
back where the list has it and fails on a port that the list lacks. Fixing
the pins first and letting the placer work around them is not possible,
since ``place_pins`` stops on a fixed pin that a pin constraint names
(an assertion in its Hungarian matching, and PPL-0107 with only some of
them fixed). The supply pins come from the power grid, which is the same
script on the same floorplan. Sign-off's ``[frozen]`` check compares the
pins, their order and the outline with the release 1.4 DEF.
