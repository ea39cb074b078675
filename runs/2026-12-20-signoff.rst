2026-12-20-signoff: first full run of the frozen RTL
====================================================

The RTL of commit 33f2aeb (precise faults), with the flow of commit 9610fd8,
was built from a clean checkout through every stage to GDS and judged by
``make signoff``. Stages up to global routing ran at 8 threads, detailed
routing and everything after it at 12 (``make signoff THREADS=12``). The
checkout started at a commit with the same ``rtl/``, ``flow/`` and
``scripts/`` and was moved to each later flow commit before the stage that
it changed, so that no stage was built twice from the same inputs.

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
