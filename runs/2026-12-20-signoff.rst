2026-12-20-signoff: first full run of the frozen RTL
====================================================

The RTL of commit 33f2aeb (precise faults) was built from a clean checkout
through every stage to GDS and judged by ``make signoff``. The checkout was
moved forward to each flow commit before the stage that it changed, ending
at 333f9b6, and the content-hashed stamps kept every earlier stage. Stages
up to global routing ran at 8 threads, detailed routing and everything after
it at 12, and the last command was ``make signoff THREADS=12 ECO=0``
(31 minutes from the final views to the verdict). The checkout lay outside
the project's own folder, so signoff's lock comparison had nothing to read
(N/A); ``make function`` in the project folder passes it.

Placement and clock tree
------------------------

.. code-block:: text

   1_synth     25,936 cells, 10,143.8 um2 by Liberty (13 macros)         47 s
   2_floorplan core 204.336 x 100.440 um, die 206.496 x 102.600 um, 53.0%
   3_place     29,234 instances, 4,759.0 um2, WNS +2.3 ps, hold +19.8 ps 405 s
   4_cts       3,612 hold cells, WNS -20.5 ps, hold +3.5 ps, TNS -72 ps  566 s
               port registers -27.9 to +53.0 ps of the mean (slow)

The precise-fault change adds two flops and about 20 gates, but it moves
the placement enough that the clock tree stage now ends 20 ps short, where
the run of the earlier RTL met with +2.7 ps. The worst paths after the tree
run from the ``wb_`` port registers through the register check and the
validation into the tag and bank chip enables, and into the clock-gate
enables of the store buffer and the replay queue.

DR-1 (hold at the SRAM inputs before hold repair, fast corner):

.. code-block:: text

   macro                        inputs   worst   < 0  off slow  off fast
   u_data.u_bank_w2_even.u_ram      74    -0.4     4     -48.2       1.6
   u_data.u_bank_w3_even.u_ram      74   -29.9    64     -50.9      -0.8
   u_data.u_bank_w3_odd.u_ram       74   -18.9    63     -62.0     -10.3
   u_tags.u_tag_w3.u_ram            35    31.3     0     -95.5     -42.3
   all SRAM inputs: 805, worst hold slack -29.9 ps, 131 below zero

Global routing
--------------

A flat layer adjustment of 0.10 on M2 to M7 routed the earlier RTL without
overflow, but its first detailed-routing iteration took 35 minutes at
8 threads and left 16,051 markers, and the second was at 12,517 halfway
through when it was stopped. The guides then fill M2, where the cells' pins
are. An adjustment of 0.25 everywhere left 69 overflows, all in the centre
band between x = 120 and 170 um, where the read data runs east. This run
takes M2 at 0.50, M3 at 0.30, M4 at 0.15 and the rest at 0.10, which moves
wires from M2 up to M4 and M6 and still routes without overflow:

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2        245509   100564  40.96%   0
   M3        467860   164722  35.21%   0
   M4        437355   106617  24.38%   0
   M5        509125    85320  16.76%   0
   M6        446211   134879  30.23%   0
   M7        455367    11793   2.59%   0
   Global routing runtime = 00:03:26

.. code-block:: text

   global-route parasitics   WNS (ps)   TNS (ps)   hold (ps)
   before repair             -176.0    -27,013     -12.4
   after repair               -52.2       -436     -15.3

The worst endpoint after repair is the chip enable of bank w0 even
(-52.2 ps), followed by the A-stage op register and the store-buffer
clock-gate enable.

Detailed routing
----------------

With this setting the first iteration left 11,458 markers in about
27 minutes at 12 threads and the second 1,654 (55 minutes for both). Most
are end-of-line and metal spacing on M2 and M3, spread over the east block
and the centre band:

.. code-block:: text

   639 Lef58EolKeepOut   370 Metal Spacing   337 Recheck   125 Lef58SpacingEndOfLine
   121 Short   60 Lef58CutSpacingTable
   891 on M2   508 on M3   140 on M4

That first attempt then stopped in fill (DPL-0050, no filler for the LVT
implant) and lost the routed database, so the fill list now holds every
flavour and the stage writes ``5_route_unfilled.odb`` before fill. The
second attempt routed to the same 1,654 markers, placed 54,602 fill and
decap cells and wrote ``5_route.odb``.

ECO and final views
-------------------

The ECO stage ran as far as its detailed route. On the routed database's
own extraction, setup was -170.3 ps and hold -37.9 ps, against -52 ps and
-15 ps on global-route parasitics, and its repair resized 25 cells and
added 59 hold buffers (82 cells, 184 nets rerouted). Its detailed route then
assigned tracks for some 300,000 wires, a pass over the whole die like the
first routing iteration, which would have cost half an hour and undone the
second iteration's work, so it was stopped and the final views were taken
from ``5_route.odb`` (``ECO = 0``). An ECO that reroutes only what it
touched is open.

.. code-block:: text

   6_final  33,598 cells (6,967 flops, 60 clock gates, 983 clock buffers,
            4,129 hold buffers), 5,376.7 um2; macros 6,330.2 um2 (LEF)
            utilization 57.0% of the 20,523.5 um2 core; 54,602 fill and decap
            RVT 79.4%, LVT 14.8%, SLVT 5.8%

.. image:: 2026-12-20-signoff.png
   :alt: Routed layout, signal layers M2 to M7

Sign-off
--------

``make signoff`` ran ``signoff run --record`` and the own scripts. The
verdict was SIGNOFF FAIL, with 22 checks passed and five failed. Every
failure now stands in ``signoff/pending``, and ``signoff run`` on the same
database with that file (into ``build/signoff/full_pending``, without
``--record``) gave SIGNOFF OPEN: 23 passed, open routing, drc, lvs, slack
and electrical.

.. code-block:: text

   PASS  placement grid size structure design equiv crossings parasitics corners
         exceptions constrained clocks sdc macros coverage bench power ir gatesim
         rtl mutants goals
   FAIL  slack        setup -0.170 ns at SS (122 endpoints), hold -0.038 ns at FF (28)
   FAIL  electrical   slew: 46 pins over 0.32 ns at SS, worst 0.444 ns
   FAIL  routing      1,654 router markers (EOL keep-out and spacing on M2 and M3)
   FAIL  drc          M4.AUX.3, M4.S.1, M4.S.2, V4.S, V5.S in the 47 windows checked
   FAIL  lvs          65 shorts, some of them to VDD and VSS
   N/A   lock (no ../shared beside the checkout), antenna (no rules in the kit)
   figures: synth_cells=25923 die_area_um2=21186 cell_area_um2=5376.7
            wire_length_um=3.5123e+05 power_mw=57.362 setup_slack_ns=-0.17032
            hold_slack_ns=-0.037888

   check_withdrawn   PASS, no fakeram_256x128 in 1_synth.v
   scan_sim          PASS, 8 chains through all 6,967 flops of 6_final.v
   xprop_rtl         PASS, 9 control outputs known for 400 cycles after reset
   xprop_netlist     PASS, the same on 6_final.v
   physical_checks   PASS, SLVT 5.8%, utilization 57.0%, clk port registers
                     48.5 ps (slow) and 35.6 ps (fast) off the mean, limit 58.8

Power is 57.4 mW on the workload, and static IR drop passes with the grid
fed at its M9 pins. The port registers stay within the 58.8 ps limit,
although the clock tree spreads the flops over 75 ps at the slow corner.

Not run or not judged: antenna rules (the kit has none), the DRC deck on
184 of the die's 231 windows (signoff samples 47), and the ECO's reroute.
