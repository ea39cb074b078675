2026-12-20-final: the RTL of 109d14a through ECO and sign-off
=============================================================

``make`` ran from a clean clone beside the project folder, so that
signoff compared the lock. The clone was taken at 44a028d (RTL equal to
109d14a) and built to the routed database with ``make grt THREADS=10`` and
``make route THREADS=12``. It was then moved to 049a0cb, whose only flow
change is the ECO script (``eco.tcl``, ``extract.tcl``, ``ECO_DR_END_ITER``),
and ``make signoff THREADS=12`` ran the ECO, the final views, ``signoff run
--record`` and the own scripts. The content-hashed stamps left every stage
before the ECO as it was, so the result is that of 049a0cb.

Stages
------

.. code-block:: text

   stage        result                                               time
   1_synth      26,302 cells, 13 macros                               46 s
   2_floorplan  fixed core 204.336 x 100.440 um, 53.2% at floorplan   13 s
   3_place      29,507 cells, 4,800.7 um2, WNS -9.3 ps, TNS -16 ps   240 s
   4_cts        1,906 hold cells, WNS -48.1 ps, hold +3.3 ps         319 s
   5_grt        fresh global route after two repair rounds:           478 s
                WNS -15.4 ps, TNS -24 ps, hold +0.05 ps, no overflow
   5_route      10,049 / 1,134 / 574 / 5 / 0 markers in five          3,736 s
                iterations; extracted WNS -6.0 ps (TNS -20 ps), hold
                -1.5 ps at FF, 4 slew pins
   5_eco        100 new cells (90 hold, 10 slew and setup), 1 Vt swap,  254 s
                199 nets rerouted with 32,977 held, 0 markers
   6_final      extracted WNS +16.7 ps, hold +5.0 ps (clk) and          73 s
                +6.5 ps (hclk), TNS 0

Global routing ended each repair round with a fresh route of the whole
database (``2026-12-20-floorplan``), and its last figure (-15.4 ps) lay
within 10 ps of the routed extraction (-6.0 ps). The endpoints left after
routing were store-buffer data, two ``bank_addr`` and one ``tag_addr`` bit;
the validation endpoints that led at global route passed once routed.

Detailed routing ended without a marker after five iterations (60 minutes
at 12 threads), where run ``2026-12-20-signoff`` stopped at 1,654 after two.
The ECO then routed only the 199 nets it touched, in 131 s, and left no
marker by the router's count.

Clock tree and DR-1
-------------------

.. code-block:: text

   clk slow  latency 443.6 to 521.2 ps, port registers -42.3 to +26.3 ps of the mean
   clk fast  latency 198.3 to 238.4 ps, port registers -20.5 to +15.2 ps of the mean
   SRAM lead over their drivers: 48.7 to 77.5 ps fast, 125.1 to 203.8 ps slow
   SRAM inputs below zero hold before repair: 0 of 805 (worst +35.7 ps)

.. image:: 2026-12-20-final.png
   :alt: Routed layout with the macros outlined and named

Final database
--------------

.. code-block:: text

   6_final  31,984 cells (7,037 flops, 60 clock gates, 1,090 clock buffers,
            2,152 hold buffers), 5,241.1 um2; macros 6,330.2 um2 (LEF)
            utilization 56.4% of the 20,523.5 um2 core
            RVT 78.3%, LVT 15.4%, SLVT 6.3%

Sign-off
--------

``make signoff`` ran ``signoff run --record`` and the own scripts on that
database. The verdict was SIGNOFF FAIL with 22 checks passed. Slack,
electrical and LVS failed only because their rows in ``signoff/pending``
had nothing left to hold ("nothing fails under the pending row ... remove
the row"). The rows were removed, the open items listed instead, and
``signoff run`` on the same database (``build/signoff/full_pending``,
without ``--record``) was run again for the verdict with that file: SIGNOFF
OPEN, 26 passed, open routing, drc and clocks.

.. code-block:: text

   PASS  lock placement grid size structure design equiv parasitics corners
         crossings power exceptions constrained sdc ir bench coverage macros
         gatesim rtl mutants goals
   FAIL  slack, electrical, lvs   only "remove the row" of signoff/pending
   FAIL  clocks    slew at TT 89.7 ps (at most 60) at even_wdata[28]/CLK,
                   9 of 7,037 clock pins over, func and shift
   OPEN  routing   Corner Spacing: 11 on M2, 10 on M3
   OPEN  drc       M2.S.6 (2), M3.S.6 (5) in the windows checked
   figures: setup_slack_ns=0.017186 hold_slack_ns=0.00464 cell_area_um2=5241.1
            wire_length_um=3.2643e+05 power_mw=58.049 synth_cells=26289
            die_area_um2=21186

   check_withdrawn   PASS, 1_synth.v, 3_scan.v, 6_final.v
   scan_sim          PASS, 8 chains through all 7,037 flops of 6_final.v
   xprop_rtl         PASS, 9 control outputs known for 400 cycles
   xprop_netlist     PASS, the same on 6_final.v
   physical_checks   PASS, SLVT 6.3%, utilization 56.4%, clk port registers
                     37.0 ps (slow) and 21.2 ps (fast) off the mean, limit 58.8

Flow against sign-off
---------------------

The flow reads the same Liberty issues as sign-off at each corner
(``liberty_file`` in ``load.tcl``), and its figures on the final database
match sign-off's:

.. code-block:: text

   ps              flow, 6_final.spef   signoff (func)
   setup WNS, SS       +16.70           +17.19
   hold WNS, SS        +14.58           +14.58
   setup WNS, FF      +234.70          +235.08
   hold WNS, FF         +4.97            +4.64
   setup, hold TT    not timed       +162.26, +8.43
   TNS                      0                0

What is left
------------

- Every corner-spacing marker pairs a net that the ECO rerouted with one
  that it held as special wiring, which the router does not check corner
  spacing against. The detailed route before the ECO ended with none by the
  router's count. A whole-die check of the ECO's result in the router, or a
  detailed-routing pass after the held nets are restored, is the next step.
  Neither was run here.
- The clock slew at TT is repaired nowhere in the flow. The flow's own TT
  report (``6_final_clock_slew.rpt``) lists 20 clock pins above 60 ps,
  the worst 99.0 ps at the clock pin of bank w2 odd, which the sign-off
  check leaves out.
- The ECO's ``mend_scan_hold`` estimates placement parasitics after each
  delay cell it inserts, which would replace the extracted values for the
  rest of the stage. It inserted nothing in this run.
