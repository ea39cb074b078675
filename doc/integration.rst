Integration notes
=================

``lsu_early`` is a hard block of one level. The efficiency-core cluster
places four copies, one beside each core, between the in-order issue stage
on the west and the integer cluster on the east. Each copy has its own
``clk`` and ``hclk`` pins, its own resets and its own supply straps. Port
behaviour is specified in doc/interface.rst and the implementation in
doc/plan.rst.

The block is signed off. Every figure below comes from run
``2026-12-21-signoff`` (RTL 109d14a, flow 1a5344c,
runs/2026-12-21-signoff.rst) or from ``make handoff`` on its final database,
and each table names its source. That run ended in SIGNOFF PASS with 28
checks passed, and the project's own scripts passed with it.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database, and fails if any of them is missing or empty, if the LEF lacks a
pin of the netlist or a supply pin on M8 or M9, if a Liberty file lacks the
cell or a port, or if the netlist instantiates the withdrawn
``fakeram_256x128``.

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
       (0.77 V, 0 C)
   * - ``lsu_early.v``
     - Gate-level netlist without fill, decap and tap cells
   * - ``lsu_early.spef``
     - Parasitics of the routed database (OpenRCX, the kit's rules)
   * - ``lsu_early_func.sdc``, ``lsu_early_shift.sdc``
     - Constraints of each mode as the block was closed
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

.. list-table:: Clock insertion inside the block, ps (run 2026-12-21-signoff)
   :header-rows: 1

   * - Clock
     - Models, SS, min to max
     - Models, FF, min to max
     - Mean at the registers, SS
     - Mean at the registers, FF
   * - ``clk``
     - 144 to 439
     - 97 to 254
     - 424.0
     - 223.8
   * - ``hclk``
     - 68 to 92
     - 38 to 48
     - 95.7
     - 50.3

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

The block was closed against these budgets, in ``lsu_early_func.sdc`` and
``lsu_early_shift.sdc``. They count from the mean clock arrival at the
block's registers (``at_mean_arrival``), with a minimum delay of zero on
every port. Every input is driven by a ``BUFx2_ASAP7_75t_R``, every output
drives 4 fF, and a 5% OCV derate applies to cells and nets.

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

Each model was written by ``write_timing_model`` in a session with its
corner alone, from the routed database with its SPEF and a copy of the
functional SDC without ``set_driving_cell``. With a driving cell in the SDC
the tool counts the driver of ``clk`` into every arc, and a later
``set_drive 0`` does not remove it. The models carry no derate, assume an
ideal edge at the clock pins and no driver at the inputs. Setup and hold
are scalars against the clock pin, and clock-to-output is a table over the
load. ``win_base[63:36]``, ``iss_base[63:36]`` and ``htrans[0]`` are unused,
and ``scan_en`` is held at 0, so these inputs have no arc. ``VDD`` and
``VSS`` appear as pins without arcs.

The table sets the models against the routed database, timed with the SDC
as closed, for a few port groups. Setup and hold are in ps before and after
the clock edge at the clock pin. Clock-to-output is in ps from that edge to
the port at 4 fF, the models giving the latest arrival only. A group gives
its worst bit.

.. list-table:: Port arcs, ps (``lsu_early_arcs.rpt``, ``make handoff`` on run 2026-12-21-signoff)
   :header-rows: 1

   * - Port
     - Arc
     - Clock
     - SS model
     - SS block
     - FF model
     - FF block
   * - ``win_valid``
     - setup
     - ``clk``
     - 33.9
     - -17.7
     - -8.2
     - -20.0
   * - ``win_valid``
     - hold
     - ``clk``
     - 162.0
     - 273.6
     - 113.5
     - 153.2
   * - ``win_base``
     - setup
     - ``clk``
     - -145.7
     - -187.5
     - -100.9
     - -107.8
   * - ``win_base``
     - hold
     - ``clk``
     - 231.8
     - 332.9
     - 138.2
     - 175.2
   * - ``fill_valid``
     - setup
     - ``clk``
     - 51.0
     - 1.8
     - -6.9
     - -17.3
   * - ``fill_valid``
     - hold
     - ``clk``
     - 178.0
     - 285.9
     - 120.5
     - 158.8
   * - ``fill_data``
     - setup
     - ``clk``
     - -91.9
     - -131.0
     - -80.7
     - -86.1
   * - ``fill_data``
     - hold
     - ``clk``
     - 278.5
     - 364.5
     - 164.7
     - 194.8
   * - ``haddr``
     - setup
     - ``hclk``
     - 413.9
     - 427.6
     - 221.6
     - 231.2
   * - ``haddr``
     - hold
     - ``hclk``
     - -4.5
     - 21.1
     - 0.2
     - 11.4
   * - ``hwdata``
     - setup
     - ``hclk``
     - 123.2
     - 123.4
     - 48.3
     - 50.1
   * - ``hwdata``
     - hold
     - ``hclk``
     - 30.1
     - 54.1
     - 21.5
     - 31.2
   * - ``early_valid``
     - clock-to-output, latest
     - ``clk``
     - 518.5
     - 633.6
     - 278.6
     - 320.4
   * - ``early_valid``
     - clock-to-output, earliest
     - ``clk``
     -
     - 551.0
     -
     - 279.5
   * - ``early_data``
     - clock-to-output, latest
     - ``clk``
     - 540.0
     - 653.8
     - 289.7
     - 331.6
   * - ``early_data``
     - clock-to-output, earliest
     - ``clk``
     -
     - 510.8
     -
     - 263.6
   * - ``res_valid``
     - clock-to-output, latest
     - ``clk``
     - 531.1
     - 647.4
     - 283.5
     - 325.7
   * - ``res_valid``
     - clock-to-output, earliest
     - ``clk``
     -
     - 561.7
     -
     - 284.2
   * - ``res_data``
     - clock-to-output, latest
     - ``clk``
     - 569.6
     - 684.2
     - 309.2
     - 352.2
   * - ``res_data``
     - clock-to-output, earliest
     - ``clk``
     -
     - 533.4
     -
     - 280.0

We checked the models once, on the database and models of run
2026-12-20-release, by timing that database with neither derate nor input
drivers. The block's figures then equalled the models' within 1.1 ps at
both corners. With the 5% OCV alone the block read 7 to 30 ps above the
models at SS and 4 to 16 ps at FF. The rest of the difference was the
``BUFx2_ASAP7_75t_R`` at ``clk``, which added about 86 ps of insertion at SS
and 27 ps at FF. This check has not been repeated on run
2026-12-21-signoff. The later clock lowers the setup figures and raises the
hold and clock-to-output figures.

Against the block as it was closed, the models are therefore optimistic for
hold at the inputs by up to 112 ps at SS and 40 ps at FF, and for
clock-to-output by up to 116 and 43 ps. Their arcs are scalars and do not
follow the slew at the clock pin, so the top must cover it with margin.
Hold across the block's edges should therefore be closed by flat timing on
``lsu_early.v`` and ``lsu_early.spef``, and the models serve for planning and
for the top's clock tree.

Power and IR drop
-----------------

.. list-table:: Power on the workload, func mode, TT 0.7 V (sign-off power check, run 2026-12-21-signoff)
   :header-rows: 1

   * - Quantity
     - Value
   * - Total, one copy
     - 58.0 mW (83 mA at 0.7 V)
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
     - 27,745 ns at 1.176 ns, 1,610.4 nJ
   * - Four copies
     - 232 mW

The workload is the testbench's sustained run, with its activity from a
simulation without cell delays, so glitch power is left out.

.. list-table:: Static IR drop, TT 0.7 V (sign-off ir check, run 2026-12-21-signoff)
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
supply held ideal on all ten M9 straps of each rail. It carries the 58.0 mW
of the workload by instance, which puts 4.4 mW on each data bank, 3.0 mW on
each tag macro and 3.6 mW on the predictor macro, above the specification's
2.0, 0.6 and 1.2 mW. Drops of the levels add, and the block takes 2.06% of the
specification's 2.5% per rail. The grid above must therefore bring the
supply to the M9 straps within the remaining 0.44% of ``VDD`` and 0.47% of
``VSS``, or the chip's budget must be shared out again.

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
