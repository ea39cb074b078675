Integration notes
=================

``lsu_early`` is a hard block of one level, in two grades for the same
slot: release 1.4 at 850 MHz and release 2.0 at 950 MHz (950 MHz grade,
below). The efficiency-core cluster
places four copies, one beside each core, between the in-order issue stage
on the west and the integer cluster on the east. Each copy has its own
``clk`` and ``hclk`` pins, its own resets and its own supply straps. Port
behaviour is specified in doc/interface.rst and the implementation in
doc/plan.rst.

The block is signed off at release 1.4 (run ``2026-12-23-release-1.4``,
commit b500106, runs/2026-12-23-release-1.4.rst), which ended in SIGNOFF
PASS, with the release bars passed and the project's own scripts and the
hand-off check passed with it (the masks check after a fix of its DEF
reader, a79ae2b, on the same database). Release 1.4 is release 1.3 with
``CTRL.PRED_STRICT`` added in metal only: the same cells in the same places,
pins, power grid, clock tree and fill, with M1 to M4 and V1 to V3 changed
(below). Release 1.3 (run ``2026-12-22-release-1.3``, RTL 109d14a, flow
12fcc24) is release 1.2 with 259 spare cells in its base layers
(doc/flow.rst, Spare cells). The port arcs and the clock means below come from run
``2026-12-22-release-1.3``; release 1.4 rebuilt the hand-off views, which
``check_handoff.py`` passed (38 of 38), but its arcs were not compared with
these tables. Power (58.13 mW) and IR drop (2.06%) read the same in both
runs. The pin map, the supply straps and the
model columns of the clock insertion table come from run
``2026-12-21-signoff`` of release 1.1, whose floorplan, pins and straps the
later releases keep, and each table names its source.

Registers
---------

The AHB register map is specified in doc/interface.rst (Registers). Release
1.4 adds one bit to ``CTRL`` (word 0, offset 0x000):

.. list-table:: ``CTRL`` from release 1.4
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``EARLY_EN``
     - RW
     - 1
     - Window loads may take early entries
   * - 1
     - ``TRAIN_EN``
     - RW
     - 1
     - Training reports are taken
   * - 2
     - ``PRED_FLUSH``
     - RW
     - 0
     - Writing 1 clears every predictor entry; reads 1 until done
   * - 3
     - ``PAR_INJ``
     - RW
     - 0
     - Writing 1 inverts the parity of the next tag write; reads 1 until used
   * - 4
     - ``PRED_STRICT``
     - RW
     - 0 (``rst_n`` only)
     - Window loads are predicted ready only with a failure counter of 0.
       Releases up to 1.3 read 0 here
   * - 31:5
     - reserved
     - RO
     - 0
     - Read 0, writes ignored

``PRED_STRICT`` is reset by ``rst_n`` alone, as the other ``CTRL`` bits
are: an ``hresetn`` on its own keeps it. Window loads captured at edge c-1
or later of a ``CTRL`` write see the new value (doc/interface.rst, Writes
of CTRL).

Spare cells after release 1.4
-----------------------------

Release 1.4 used 13 of the 259 spare cells of release 1.3 (the patch's
cells are listed in its run record); 246 are left, with their inputs tied
and no load, in ``build/lsu_early_1p4/spares.txt``:

.. list-table:: Spare cells left, by cluster
   :header-rows: 1

   * - Clusters
     - Left
     - Used by release 1.4
   * - ``spare_0_ahb``, ``spare_1_ahb``, ``spare_3_ahb``
     - 16 each (a ``clk`` and an ``hclk`` flop each)
     - none
   * - ``spare_2_ahb``
     - 11
     - ``AOI221x1``, two ``INVx2``, ``NAND2x1``, ``OAI21x1``
   * - ``spare_4_predictor``
     - 10 (no flop)
     - the ``clk`` flop, ``BUFx4``, ``NOR2x1``, ``NAND2x1``, ``OAI21x1``
   * - ``spare_5_predictor``
     - 15
     - none
   * - ``spare_6_predictor``
     - 12
     - ``NOR2x1``, ``NAND2x1``, ``OAI21x1``
   * - ``spare_7_check`` to ``spare_9_check``
     - 15 each
     - none
   * - ``spare_10_result`` to ``spare_12_result``
     - 15 each
     - none
   * - ``spare_13_fabric`` to ``spare_24_fabric``
     - 5 each
     - none

Masks changed by release 1.4
----------------------------

Against release 1.3, release 1.4 changes the wiring of 26 nets (12 of them
new) on M1, V1, M2, V2, M3, V3 and M4 (``scripts/def_layer_diff.py`` on the
two DEFs, ``build/lsu_early_1p4/reports/7_layers.rpt``). Every other
section of the DEF, cells, fill, pins, rows and the power grid, is
unchanged, and so are V4 to V9 and M5 to M9. Only the masks of M1 to M4 and
V1 to V3 are made again; the base layers (wells, implants, active, gate
and V0) are those of release 1.3.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database, and fails if any of them is missing or empty, if the LEF lacks a
pin of the netlist or a supply pin on M8 or M9, if a Liberty file lacks the
cell, a port or its supply pins, if a min library differs from its model in
more than earlier clock-to-output tables, or if the netlist instantiates the
withdrawn ``fakeram_256x128``. It also fails if an SDC reads another file or
asks the timer for a clock arrival, and times each SDC with the hand-off
netlist and SPEF in ``sta``. That run fails on an error, a warning while the
SDC is read or a port without its delay, and every port's setup and hold
slack must equal, within 0.01 ps, the slack under the flow's SDC on the
database.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lsu_early.gds``
     - Layout with fill and decap cells. The SRAMs are empty cells to be
       replaced by their own layout
   * - ``lsu_early.lef``
     - Abstract: the die outline, every signal pin on its edge and layer,
       ``VDD`` and ``VSS`` on M8 and M9, obstructions on M1 to M7
   * - ``lsu_early_slow.lib``, ``lsu_early_fast.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), with ``VDD`` and ``VSS`` as supply pins
   * - ``lsu_early_slow_min.lib``, ``lsu_early_fast_min.lib``
     - Min libraries of the two models, with the earliest clock-to-output
   * - ``lsu_early.v``
     - Gate-level netlist without fill, decap and tap cells
   * - ``lsu_early.spef``
     - Parasitics of the routed database (OpenRCX, the kit's rules)
   * - ``lsu_early_func_slow.sdc``, ``lsu_early_func_fast.sdc``,
       ``lsu_early_shift_slow.sdc``, ``lsu_early_shift_fast.sdc``
     - Constraints of each mode as the block was closed, at SS and FF, with
       every port delay given as a number (Port budgets)
   * - ``lsu_early_arcs.rpt``
     - Port arcs of the models against the routed database

Outline and pins
----------------

The die is 206.496 x 102.600 um, the long side west to east. The core is
204.336 x 100.440 um, inset by 1.08 um on every side, and holds every cell.
The abstract blocks M1 to M7 over the whole die, so the level above routes
nothing across the block below M8. M8 and M9 carry only the supply straps.

Signal pins sit on the die edge. Every edge carries pins, so no edge can
abut another block without a routing channel.

.. list-table:: Pins by edge (``lsu_early.lef``, run 2026-12-21-signoff)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (um)
   * - West
     - ``clk``
     - 1
     - M4
     - y = 52.236
   * - West
     - ``rst_n``
     - 1
     - M4
     - y = 75.180
   * - West
     - ``win_``
     - 128
     - M4, M6
     - y = 29.0 to 96.8
   * - West
     - ``iss_``
     - 157
     - M4, M6
     - y = 71.3 to 100.5
   * - West
     - ``trn_``
     - 36
     - M4, M6
     - y = 35.1 to 50.8
   * - East
     - ``res_``
     - 77
     - M4, M6
     - y = 12.0 to 100.5
   * - East
     - ``early_``
     - 76
     - M4, M6
     - y = 2.0 to 72.6
   * - East
     - ``wb_``
     - 18
     - M4, M6
     - y = 25.4 to 41.2
   * - North
     - ``miss_``
     - 32
     - M5, M7
     - x = 141.6 to 179.5
   * - North
     - ``fill_``
     - 162
     - M5, M7
     - x = 141.1 to 178.1
   * - North
     - ``vic_``
     - 162
     - M5, M7
     - x = 141.5 to 196.6
   * - South
     - AHB-Lite, ``hclk`` (x = 28.908) and ``hresetn`` (x = 47.052)
     - 88
     - M5, M7
     - x = 2.0 to 48.6
   * - South
     - ``scan_``
     - 17
     - M5
     - x = 2.1 to 51.2

Supply pins
-----------

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``. The M8
straps run west to east over the core width (x = 1.08 to 205.416), the M9
straps south to north (y = 1.071 to 101.529), and all are 1.6 um wide. The
level above joins them on M9, where the IR figures below take the supply,
and keeps its own M8 and M9 shapes off them.

.. list-table:: Supply straps (``lsu_early.lef``, run 2026-12-21-signoff)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Lower edges (um)
   * - ``VDD``
     - M8
     - 9
     - y = 4.28 + 10.8 k, k = 0 to 8
   * - ``VSS``
     - M8
     - 10
     - y = 2.28 + 10.8 k, k = 0 to 9
   * - ``VDD``
     - M9
     - 10
     - x = 6.28 + 21.6 k, k = 0 to 9
   * - ``VSS``
     - M9
     - 10
     - x = 4.28 + 21.6 k, k = 0 to 9

Clocks and resets
-----------------

``clk`` enters at the middle of the west edge and ``hclk`` on the south edge
beside the AHB pins. The two are asynchronous, and every crossing inside the
block goes through a two-flop synchronizer with held data. The block's own
trees start at the pins, so the top's tree ends at each pin and must allow
for the insertion below it.

.. list-table:: Clock insertion inside the block, ps (models: run 2026-12-21-signoff; means: run 2026-12-22-release-1.3)
   :header-rows: 1

   * - Clock
     - Models, SS, min to max
     - Models, FF, min to max
     - Mean at the registers, SS
     - Mean at the registers, FF
   * - ``clk``
     - 144 to 439
     - 97 to 254
     - 424.3
     - 222.7
   * - ``hclk``
     - 68 to 92
     - 38 to 48
     - 103.3
     - 54.7

The first two columns are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the models, for an ideal edge at the pin.
For ``clk`` the minimum is that of the SRAMs, which are clocked ahead of
their drivers. The means are sign-off's, with a ``BUFx2_ASAP7_75t_R``
at the pin, and the port budgets count from them.

``rst_n`` and ``hresetn`` are synchronous to their own clocks, held low for
at least four edges, and registered once at their pins. Either can be
asserted alone, at any time, also in mid-traffic. The rules below are those
of doc/interface.rst (Clocks, resets and readiness).

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is low and after
     - First access after it ends
   * - ``rst_n`` alone
     - The core side is cleared, and dirty lines, a partly sent victim and
       an outstanding miss are lost. Fill beats of that miss are accepted
       and dropped. ``win_ready``, ``iss_ready`` and ``fill_ready`` stay low
       until the tag and predictor sweep ends, at most 140 ``clk`` cycles
       after ``rst_n`` rises. AHB accesses end with ERROR
     - A transfer on ``win_``, ``iss_`` or ``fill_`` can be presented in the
       first cycle after the three readies rise together. AHB accesses get
       ERROR until up to four ``hclk`` cycles after ``win_ready`` rises
   * - ``hresetn`` alone
     - The AHB slave ignores the bus with ``hreadyout`` high and OKAY. The
       core side keeps its registers and counters, and may still serve an
       access that the reset cut, whose response is lost
     - An access is taken after 8 quiet ``hclk`` cycles and once the
       acknowledge of the cut exchange is low. Until then it waits with
       ``hreadyout`` low, and it then completes normally

Port budgets
------------

The block was closed against these budgets. They count from the mean clock
arrival at the block's registers, with a minimum delay of zero on every
port. Every input is driven by a ``BUFx2_ASAP7_75t_R``, every output drives
4 fF, and a 5% OCV derate applies to cells and nets.

The flow's SDC takes as reference the register whose clock arrives nearest
the mean at the corner being timed, so its port delays depend on the
database loaded. The hand-off SDCs are written by the timer from the
signed-off database instead, one for each mode and corner, read as sign-off
reads them. Each port delay is a number against ``clk`` or ``hclk``. An
input delay is the budget plus the clock arrival at the reference register,
the late arrival for ``-max`` and the early one for ``-min``, and an output
delay is the budget less that arrival. The header of each file names the
register and its arrivals. The files set propagated clocks and on-chip
variation, and read no other file.

The kit's clock gates carry their clock-to-``GCLK`` arcs under the condition
``(ENA) + (!ENA * SE)``, and OpenSTA passes no clock edge through a gate
whose ``SE`` is held at 1. The block was timed, and the SDCs were written,
with those arcs read without the condition. Read with the stock library,
OpenSTA leaves the registers behind the gates untimed in shift mode.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Input delay
     - Output delay
   * - West
     - ``win_``, ``iss_``, ``trn_``, ``rst_n``
     - 470 ps
     - 470 ps
   * - East
     - ``res_``, ``early_``, ``wb_``
     - 470 ps
     - 530 ps
   * - North
     - ``miss_``, ``fill_``, ``vic_``
     - 640 ps
     - 640 ps
   * - South
     - AHB-Lite, ``hresetn``
     - 1.25 ns of ``hclk``
     - 1.25 ns of ``hclk``
   * - South
     - ``scan_`` in ``func``, chains 0 to 6 on ``clk``, chain 7 on ``hclk``
     - 470 ps
     - 470 ps
   * - South
     - ``scan_`` in ``shift`` (both clocks at 100 MHz)
     - 4.0 ns
     - 4.0 ns

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, where the
functional ports keep their functional budgets. The crossings
between ``clk`` and ``hclk`` carry a 1,176 ps maximum delay and no hold
check.

Timing models
-------------

Each corner has a timing model and a min library. ``write_timing_model``
writes the model in a session with that corner alone, from the routed
database with its SPEF and a copy of the functional SDC without
``set_driving_cell``. With a driving cell in the SDC the tool counts the
driver of ``clk`` into every arc, and a later ``set_drive 0`` does not
remove it. The model carries no derate and assumes an ideal edge at the
clock pins and no driver at the inputs. Setup and hold are scalars against
the clock pin, and clock-to-output is a table over the load.
``win_base[63:36]``, ``iss_base[63:36]`` and ``htrans[0]`` are unused, and
``scan_en`` is held at 0, so these inputs have no arc.

The tool gives every output its latest arrival only. Min analysis takes the
low end of each pin's capacitance range and the fastest of a cell's
conditional arcs, so the earliest arrival is up to 32.4 ps sooner at SS and
16.9 ps at FF, and a model alone would be optimistic by as much for hold at
the receivers. ``views.tcl`` therefore
measures the earliest arrival at every output on the model's own terms, and
``lsu_early_<corner>_min.lib`` is the model with its clock-to-output tables
moved to that arrival. The top must read it as the corner's min library
(``read_liberty -min`` in OpenSTA, ``set_min_library`` in PrimeTime).

``scripts/liberty_model.py`` declares the supplies in both files. Each
library has a ``voltage_map`` for ``VDD`` at the corner's nominal voltage
(0.63 V at SS, 0.77 V at FF) and for ``VSS`` at 0 V. The cell has
``pg_pin`` groups for ``VDD`` (``primary_power``) and ``VSS``
(``primary_ground``), and every signal pin and bus names them as
``related_power_pin`` and ``related_ground_pin``. The script also adds the
semicolon that the writer leaves out after the cell's ``area``.
``make handoff`` fails unless sta times every port of the finished model
exactly as it times the file that ``write_timing_model`` wrote, reads every
figure but the earliest clock-to-output from the pair as from the model
alone, and OpenROAD reads both files.

Port arcs
~~~~~~~~~

We set each model against the block on the same terms, and then measure
what the terms of the closed block add. Setup and hold are in ps before and
after the clock edge at the clock pin, and clock-to-output is in ps from
that edge to the port at 4 fF. Each figure is that of the group's worst bit,
the worst of its rise and fall. The columns are:

- Model: the model and its min library, timed in sta through a netlist
  with one instance.
- Block: the database and its SPEF on the model's terms, that is the
  model's copy of the SDC, no driver at any input (``clk`` included), 4 fF
  at every output and no derate.
- Error: Block less Model, the largest difference over the group's bits.
- OCV: what the 5% derate alone adds to Block, the largest over the bits.
- Driver: what a ``BUFx2_ASAP7_75t_R`` at every input alone adds, the
  largest over the bits. It gives the edge at ``clk`` a slew of 143 ps
  rising at SS and 63 ps at FF, and the edge at ``hclk`` 35 ps and 16 ps.
- Closed: the block under the SDC as closed, with the driver and the
  derate, for its worst bit, with that bit's slack against the port budget.

The figures come from ``make handoff`` on the final database of run
``2026-12-22-release-1.3``. The tables are ``lsu_early_arcs.rpt`` as written, so
a later run replaces them by copying. On a development build of ef46569
(global-routed, parasitics estimated) the errors were within 0.4 ps as
well.

.. table:: Port arcs at SS, ps (``lsu_early_arcs.rpt``, run 2026-12-22-release-1.3)

   ===========  =========================  =====  ======  ======  =====  =====  ======  ======  =====  ==============
   Port         Arc                        Clock  Model   Block   Error  OCV    Driver  Closed  Slack  Worst bit
   ===========  =========================  =====  ======  ======  =====  =====  ======  ======  =====  ==============
   win_valid    setup                      clk    26.6    26.6    -0.0   +18.0  -75.4   -26.5   221.4  win_valid
   win_valid    hold                       clk    175.0   175.0   -0.0   +26.7  +81.9   288.1   111.1  win_valid
   win_base     setup                      clk    -141.8  -141.8  -0.0   +24.4  -75.2   -184.7  379.7  win_base[9]
   win_base     hold                       clk    240.0   240.0   -0.0   +23.7  +77.3   343.8   55.4   win_base[0]
   fill_valid   setup                      clk    40.2    40.2    +0.0   +17.3  -74.0   -12.1   37.1   fill_valid
   fill_valid   hold                       clk    202.0   202.0   -0.0   +24.9  +80.6   312.2   87.0   fill_valid
   fill_data    setup                      clk    -82.2   -82.2   +0.0   +24.0  -75.1   -120.5  145.5  fill_data[62]
   fill_data    hold                       clk    206.4   206.4   +0.0   +24.4  +77.3   306.4   92.8   fill_data[109]
   haddr        setup                      hclk   415.9   415.9   +0.0   +26.9  -18.8   427.6   676.0  haddr[1]
   haddr        hold                       hclk   -3.1    -3.1    +0.0   +10.4  +20.5   26.6    59.5   haddr[0]
   hwdata       setup                      hclk   129.8   129.8   +0.0   +12.9  -18.6   126.7   977.0  hwdata[22]
   hwdata       hold                       hclk   -54.5   -54.5   +0.0   +11.4  +20.3   -22.2   108.4  hwdata[12]
   early_valid  clock-to-output, latest    clk    524.2   524.3   +0.2   +26.2  +86.1   641.0   446.1  early_valid
   early_valid  clock-to-output, earliest  clk    503.2   503.3   +0.1   -25.2  +83.7   557.7   142.5  early_valid
   early_data   clock-to-output, latest    clk    538.1   538.4   +0.4   +26.9  +83.1   652.6   434.4  early_data[61]
   early_data   clock-to-output, earliest  clk    451.5   451.7   +0.4   -25.5  +80.8   505.8   90.6   early_data[51]
   res_valid    clock-to-output, latest    clk    538.1   538.3   +0.2   +26.9  +86.1   655.6   431.4  res_valid
   res_valid    clock-to-output, earliest  clk    515.8   516.0   +0.2   -25.8  +83.7   569.7   154.5  res_valid
   res_data     clock-to-output, latest    clk    566.1   566.4   +0.3   +28.3  +83.1   682.0   405.1  res_data[9]
   res_data     clock-to-output, earliest  clk    476.8   477.0   +0.3   -26.8  +80.8   529.9   114.7  res_data[42]
   ===========  =========================  =====  ======  ======  =====  =====  ======  ======  =====  ==============

.. table:: Port arcs at FF, ps (``lsu_early_arcs.rpt``, run 2026-12-22-release-1.3)

   ===========  =========================  =====  ======  ======  =====  =====  ======  ======  ======  ==============
   Port         Arc                        Clock  Model   Block   Error  OCV    Driver  Closed  Slack   Worst bit
   ===========  =========================  =====  ======  ======  =====  =====  ======  ======  ======  ==============
   win_valid    setup                      clk    -9.5    -9.5    -0.0   +9.1   -22.5   -21.4   448.1   win_valid
   win_valid    hold                       clk    118.7   118.7   +0.0   +14.2  +24.6   158.9   44.1    win_valid
   win_base     setup                      clk    -100.3  -100.3  -0.0   +12.8  -22.9   -107.3  534.1   win_base[9]
   win_base     hold                       clk    142.7   142.7   -0.0   +13.1  +23.9   180.5   22.5    win_base[22]
   fill_valid   setup                      clk    -6.8    -6.8    -0.0   +9.4   -22.3   -18.2   274.9   fill_valid
   fill_valid   hold                       clk    131.6   131.6   +0.0   +13.7  +24.0   170.7   32.3    fill_valid
   fill_data    setup                      clk    -72.3   -72.3   +0.0   +12.9  -22.8   -77.0   333.7   fill_data[62]
   fill_data    hold                       clk    136.7   136.7   +0.0   +13.3  +23.9   173.4   29.6    fill_data[28]
   haddr        setup                      hclk   225.0   225.0   -0.0   +14.7  -7.0    234.1   922.4   haddr[1]
   haddr        hold                       hclk   1.9     1.9     +0.0   +5.4   +7.9    14.8    27.0    haddr[0]
   hwdata       setup                      hclk   50.6    50.6    -0.0   +6.3   -7.0    51.0    1105.5  hwdata[22]
   hwdata       hold                       hclk   -19.7   -19.7   +0.0   +5.8   +7.8    -5.8    47.5    hwdata[12]
   early_valid  clock-to-output, latest    clk    282.4   282.5   +0.2   +14.1  +26.7   324.8   530.5   early_valid
   early_valid  clock-to-output, earliest  clk    271.8   271.9   +0.1   -13.6  +26.2   283.2   64.2    early_valid
   early_data   clock-to-output, latest    clk    284.1   284.4   +0.4   +14.2  +26.3   326.2   529.1   early_data[61]
   early_data   clock-to-output, earliest  clk    245.7   245.9   +0.4   -13.6  +25.7   258.0   39.0    early_data[51]
   res_valid    clock-to-output, latest    clk    288.3   288.5   +0.2   +14.4  +26.7   331.0   524.3   res_valid
   res_valid    clock-to-output, earliest  clk    277.3   277.5   +0.2   -13.9  +26.2   288.5   69.5    res_valid
   res_data     clock-to-output, latest    clk    304.1   304.3   +0.3   +15.2  +26.3   347.1   508.2   res_data[9]
   res_data     clock-to-output, earliest  clk    264.4   264.6   +0.3   -14.5  +25.7   275.8   56.8    res_data[42]
   ===========  =========================  =====  ======  ======  =====  =====  ======  ======  ======  ==============

- On their own terms the models match the block within 0.4 ps at every
  bit of these groups, at both corners. In themselves they are not
  optimistic, and the differences against the closed block come from its
  terms.
- The derate adds 10 to 28 ps to the arcs at SS and 5 to 15 ps at FF. A top-level ``set_timing_derate -cell_delay`` of 5% scales
  the models' clock-to-output arcs, which gave the OCV column within 0.1 ps
  on the development build, but it leaves their setup and hold constraints
  as they are. The top must add the OCV column to those as margin.
- The driver slows the edge at ``clk``, and the block's tree then runs up
  to 86 ps later at SS and 27 ps at FF. Setup figures fall by about as
  much, and hold and clock-to-output figures rise. On ``hclk`` the shift
  is up to 21 ps at SS and 8 ps at FF. The models follow no slew at the
  clock pins, so the top must add the shift for its own edge to the hold
  arcs and to the latest clock-to-output, or drive the pins with a sharp
  edge. Leaving it out is safe for setup at the inputs and for hold at the
  receivers.

Hold across the block's edges can therefore be closed on the models. At the
inputs the hold arcs take the OCV column and the edge shift as margin, up
to 27 ps and 82 ps at SS and 14 ps and 25 ps at FF with a
``BUFx2_ASAP7_75t_R`` edge at ``clk``. At the receivers of the outputs
the min library gives the earliest clock-to-output within 0.4 ps, and the
top's own derate covers the OCV. Flat timing on ``lsu_early.v`` and
``lsu_early.spef`` remains a cross-check, but hold does not depend on it.

Power and IR drop
-----------------

.. list-table:: Power on the workload, func mode, TT 0.7 V (sign-off power check, run 2026-12-22-release-1.3)
   :header-rows: 1

   * - Quantity
     - Value
   * - Total, one copy
     - 58.1 mW (83 mA at 0.7 V)
   * - SRAM macros
     - 51.2 mW
   * - Clock tree
     - 2.8 mW
   * - Registers
     - 2.7 mW
   * - Combinational logic
     - 1.4 mW
   * - Leakage, part of the above
     - 1.7 mW
   * - Workload
     - 27,745 ns at 1.176 ns, 1,612.8 nJ
   * - Four copies
     - 233 mW

The workload is the testbench's sustained run, with its activity from a
simulation without cell delays, so glitch power is left out.

.. list-table:: Static IR drop, TT 0.7 V (sign-off ir check, run 2026-12-22-release-1.3)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst at
     - Left of 2.5%
   * - ``VDD``
     - 2.06% (14.4 mV)
     - ``u_tags.u_tag_w3.u_ram``
     - 0.44% (3.1 mV)
   * - ``VSS``
     - 2.03% (14.2 mV)
     - ``u_tags.u_tag_w3.u_ram``
     - 0.47% (3.3 mV)

The drop is the block's own, from its M9 straps to the cells, with the
supply held ideal on all ten M9 straps of each rail. It carries the 58.1 mW
of the workload by instance, which puts 4.4 mW on each data bank, 3.0 mW on
each tag macro and 3.6 mW on the predictor macro, above the specification's
2.0, 0.6 and 1.2 mW. Drops of the levels add, and the block takes 2.06% of the
specification's 2.5% per rail. The grid above must therefore bring the
supply to the M9 straps within the remaining 0.44% of ``VDD`` and 0.47% of
``VSS``, or the chip's budget must be shared out again.

950 MHz grade (release 2.0)
---------------------------

The grade is a second implementation of the release 1.4 function, closed
with ``clk`` at 1.052 ns for cores that run at 950 MHz. It drops into the
slot of release 1.4: the outline, the ports and every pin's place, layer
and size are equal (sign-off's ``[frozen]`` check against the release 1.4
DEF keeps ``ports``, ``pins``, ``pin_order`` and ``outline``, and passed in
run ``2026-12-23-release-2.0``). The supply straps on M8 and M9 come from
the same grid script on the same floorplan and are equal too. Cells,
wiring and the clock tree are new. The figures below come from run
``2026-12-23-release-2.0`` (commit 2b6f7e1, repeated byte for byte at
ec4eede), and the views are built by
``make grade_signoff`` in ``build/handoff_950``.

Port budgets
~~~~~~~~~~~~

``lsu_early_950_func.sdc`` and ``lsu_early_950_shift.sdc`` carry the
budgets of doc/interface.rst (Port timing), and the hand-off SDCs in
``build/handoff_950`` are written from the grade's database as above. West and east keep their share
of the period, and north keeps the 170 ps of wire to the L2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Input delay
     - Output delay
   * - West
     - ``win_``, ``iss_``, ``trn_``, ``rst_n``
     - 421 ps
     - 421 ps
   * - East
     - ``res_``, ``early_``, ``wb_``
     - 421 ps
     - 475 ps
   * - North
     - ``miss_``, ``fill_``, ``vic_``
     - 591 ps
     - 591 ps
   * - South
     - AHB-Lite, ``hresetn``
     - 1.25 ns of ``hclk``
     - 1.25 ns of ``hclk``
   * - South
     - ``scan_`` in ``func``
     - 421 ps
     - 421 ps
   * - South
     - ``scan_`` in ``shift``
     - 4.0 ns
     - 4.0 ns

The crossings between ``clk`` and ``hclk`` carry a 1,052 ps maximum delay
and no hold check. The port registers lie within 42.0 ps of the mean clock
arrival at SS (limit 52.6 ps), whose mean is 450.8 ps there.

Port arcs
~~~~~~~~~

The models are made and compared as for release 1.4 (Timing models, Port
arcs). On their own terms they match the block within 0.4 ps at every bit
of these groups.

.. table:: Port arcs of the grade at SS, ps (``build/handoff_950/lsu_early_arcs.rpt``, run 2026-12-23-release-2.0)

   ===========  =========================  =====  =====  =====  =====  =====  ======  ======  =====  ==============
   Port         Arc                        Clock  Model  Block  Error  OCV    Driver  Closed  Slack  Worst bit
   ===========  =========================  =====  =====  =====  =====  =====  ======  ======  =====  ==============
   win_valid    setup                      clk    -17.3  -17.3  -0.0   +20.3  -80.5   -72.9   177.6  win_valid
   win_valid    hold                       clk    193.2  193.2  +0.0   +28.6  +88.4   315.0   101.4  win_valid
   win_base     setup                      clk    -51.9  -51.9  +0.0   +32.2  -81.1   -96.3   201.0  win_base[0]
   win_base     hold                       clk    192.9  192.9  -0.0   +30.5  +83.5   307.0   109.5  win_base[21]
   fill_valid   setup                      clk    -93.3  -93.3  +0.0   +24.3  -78.1   -147.3  82.0   fill_valid
   fill_valid   hold                       clk    179.8  179.8  +0.0   +30.9  +85.6   301.4   115.1  fill_valid
   fill_data    setup                      clk    -44.6  -44.6  -0.0   +30.8  -80.5   -82.7   17.5   fill_data[112]
   fill_data    hold                       clk    243.4  243.4  +0.0   +29.0  +82.9   348.8   67.7   fill_data[35]
   haddr        setup                      hclk   515.2  515.2  -0.0   +31.2  -13.9   534.9   576.1  haddr[1]
   haddr        hold                       hclk   -41.3  -41.3  -0.0   +10.4  +15.6   -14.9   94.7   haddr[0]
   hwdata       setup                      hclk   157.7  157.7  +0.0   +14.0  -13.7   160.0   951.0  hwdata[0]
   hwdata       hold                       hclk   -55.6  -55.6  +0.0   +11.9  +15.4   -28.8   108.6  hwdata[20]
   early_valid  clock-to-output, latest    clk    580.7  581.1  +0.3   +29.1  +92.9   707.7   325.6  early_valid
   early_valid  clock-to-output, earliest  clk    561.6  561.8  +0.3   -28.1  +90.2   619.4   186.9  early_valid
   early_data   clock-to-output, latest    clk    558.2  558.4  +0.4   +27.9  +88.8   679.6   353.7  early_data[0]
   early_data   clock-to-output, earliest  clk    468.6  468.8  +0.4   -26.8  +86.2   527.3   94.8   early_data[57]
   res_valid    clock-to-output, latest    clk    559.6  559.8  +0.2   +28.0  +92.9   685.3   347.9  res_valid
   res_valid    clock-to-output, earliest  clk    533.8  534.0  +0.2   -26.7  +90.2   593.0   160.5  res_valid
   res_data     clock-to-output, latest    clk    538.6  538.8  +0.4   +26.9  +88.8   659.0   374.3  res_data[7]
   res_data     clock-to-output, earliest  clk    451.4  451.6  +0.4   -25.7  +86.2   510.9   78.5   res_data[41]
   ===========  =========================  =====  =====  =====  =====  =====  ======  ======  =====  ==============

.. table:: Port arcs of the grade at FF, ps (``build/handoff_950/lsu_early_arcs.rpt``, run 2026-12-23-release-2.0)

   ===========  =========================  =====  =====  =====  =====  =====  ======  ======  ======  ==============
   Port         Arc                        Clock  Model  Block  Error  OCV    Driver  Closed  Slack   Worst bit
   ===========  =========================  =====  =====  =====  =====  =====  ======  ======  ======  ==============
   win_valid    setup                      clk    -40.7  -40.7  +0.0   +10.9  -24.4   -52.7   396.7   win_valid
   win_valid    hold                       clk    133.5  133.5  +0.0   +15.4  +27.0   177.4   33.8    win_valid
   win_base     setup                      clk    -65.3  -65.3  +0.0   +16.8  -24.6   -71.7   415.8   win_base[0]
   win_base     hold                       clk    126.0  126.0  +0.0   +16.4  +25.5   167.4   43.8    win_base[21]
   fill_valid   setup                      clk    -72.0  -72.0  -0.0   +8.1   -23.9   -86.2   260.3   fill_valid
   fill_valid   hold                       clk    126.2  126.2  +0.0   +17.1  +26.2   171.1   40.1    fill_valid
   fill_data    setup                      clk    -59.9  -59.9  -0.0   +15.9  -24.4   -63.8   237.8   fill_data[112]
   fill_data    hold                       clk    148.3  148.3  +0.0   +15.4  +25.3   187.1   24.0    fill_data[17]
   haddr        setup                      hclk   260.5  260.5  -0.0   +16.1  -5.2    272.3   888.1   haddr[1]
   haddr        hold                       hclk   -15.9  -15.9  +0.0   +5.4   +6.1    -4.1    42.6    haddr[0]
   hwdata       setup                      hclk   64.5   64.5   -0.0   +6.8   -5.1    67.1    1093.3  hwdata[0]
   hwdata       hold                       hclk   -21.7  -21.7  -0.0   +6.1   +6.0    -9.9    48.3    hwdata[20]
   early_valid  clock-to-output, latest    clk    310.1  310.4  +0.3   +15.5  +29.3   356.7   437.3   early_valid
   early_valid  clock-to-output, earliest  clk    298.5  298.8  +0.3   -14.9  +28.6   311.0   83.9    early_valid
   early_data   clock-to-output, latest    clk    296.5  296.7  +0.4   +14.8  +28.0   340.9   453.0   early_data[0]
   early_data   clock-to-output, earliest  clk    254.8  255.0  +0.4   -14.3  +27.3   268.2   41.0    early_data[51]
   res_valid    clock-to-output, latest    clk    301.4  301.6  +0.2   +15.1  +29.3   347.4   446.5   res_valid
   res_valid    clock-to-output, earliest  clk    288.9  289.1  +0.2   -14.5  +28.6   301.8   74.6    res_valid
   res_data     clock-to-output, latest    clk    289.0  289.2  +0.4   +14.5  +28.0   333.0   460.9   res_data[7]
   res_data     clock-to-output, earliest  clk    248.4  248.6  +0.4   -13.8  +27.3   262.1   34.9    res_data[46]
   ===========  =========================  =====  =====  =====  =====  =====  ======  ======  ======  ==============

With the input driver the edge at ``clk`` has a slew of 152.2 ps rising
at SS and 66.7 ps at FF, and the tree then runs up to 93 ps later at SS
and 29 ps at FF. The hold margins that the top takes at the inputs are
therefore up to 32 ps of OCV and 88 ps of edge shift at SS, and 17 ps and
27 ps at FF.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table:: Power of the grade on the workload at 1.052 ns, func mode, TT 0.7 V (run 2026-12-23-release-2.0)
   :header-rows: 1

   * - Quantity
     - Release 1.4
     - Grade
   * - Total, one copy
     - 58.1 mW
     - 65.0 mW
   * - SRAM macros
     - 51.2 mW
     - 57.1 mW
   * - Clock tree
     - 2.8 mW
     - 3.2 mW
   * - Registers
     - 2.7 mW
     - 3.0 mW
   * - Combinational logic
     - 1.4 mW
     - 1.7 mW
   * - Leakage, part of the above
     - 1.7 mW
     - 1.7 mW
   * - Workload
     - 27,745 ns, 1,612.8 nJ
     - 24,835 ns, 1,613.8 nJ
   * - Four copies
     - 233 mW
     - 260 mW

The workload does the same work in 10.5% less time, so the energy is the
same and the power is 11.8% higher.

.. list-table:: Static IR drop of the grade, TT 0.7 V (sign-off ir check, run 2026-12-23-release-2.0)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst at
     - Left of 2.5%
   * - ``VDD``
     - 2.31% (16.2 mV)
     - ``u_tags.u_tag_w3.u_ram``
     - 0.19% (1.3 mV)
   * - ``VSS``
     - 2.28% (15.9 mV)
     - ``u_tags.u_tag_w3.u_ram``
     - 0.22% (1.6 mV)

The grid is that of release 1.4 and holds the grade under the 2.5% limit,
but the grid above the block then has only 0.19% of ``VDD`` and 0.22% of
``VSS`` to bring the supply to the M9 straps, against 0.44% and 0.47% for
release 1.4.

Bank mapping
------------

The data cache was rebanked from one 256x128 macro per way onto two 256x64
macros per way, so every way is split into an even and an odd doubleword
bank on physical address bit 3. The load-to-use latency is unchanged at five
core cycles.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Use
   * - 35:12
     - Tag, held in the way's ``fakeram7_64x28``
   * - 11:6
     - Set index, tag macro address
   * - 11:4
     - Bank address (row of the ``fakeram_256x64``)
   * - 3
     - Bank select: 0 even bank, 1 odd bank
   * - 2:0
     - Byte within the doubleword

.. list-table::
   :header-rows: 1

   * - Way
     - Even bank instance
     - Odd bank instance
     - Tag instance
   * - 0
     - ``u_data.u_bank_w0_even.u_ram``
     - ``u_data.u_bank_w0_odd.u_ram``
     - ``u_tags.u_tag_w0.u_ram``
   * - 1
     - ``u_data.u_bank_w1_even.u_ram``
     - ``u_data.u_bank_w1_odd.u_ram``
     - ``u_tags.u_tag_w1.u_ram``
   * - 2
     - ``u_data.u_bank_w2_even.u_ram``
     - ``u_data.u_bank_w2_odd.u_ram``
     - ``u_tags.u_tag_w2.u_ram``
   * - 3
     - ``u_data.u_bank_w3_even.u_ram``
     - ``u_data.u_bank_w3_odd.u_ram``
     - ``u_tags.u_tag_w3.u_ram``

A load reads the addressed bank of all four ways in parallel, so four data
macros and four tag macros are active per access. A fill beat or a victim
slot covers 16 bytes, one doubleword from each bank of the way at the same
bank address. The predictor is ``u_pred.u_pred_ram.u_ram``.

The withdrawn ``fakeram_256x128`` is removed from the memory set that the
flow reads, and the build stops if any netlist instantiates it, the hand-off
netlist included.

Estimates
---------

- The three SRAM shapes have a typical-corner Liberty only, so every path
  that starts or ends at an SRAM is timed at typical under a 10% derate, and
  its slack is an estimate. None of the port arcs above rests on an SRAM.
- Power and IR drop count the SRAMs at what their Liberty and the
  specification's per-macro figures state, so both are estimates.
- The models' figures hold for an ideal edge at the clock pins and no
  derate (Timing models).
