2026-12-21-release: release 1.2
===============================

``make signoff`` ran in a clean clone of the project beside the project
folder. It started at commit d301ed3 with ``THREADS=7 ROUTE_THREADS=7``,
beside a second clean clone of the same commit. Both were stopped during
detailed routing, to give one run the machine. The clone was moved to
b342d78, whose ECO aims beyond the margins and routes the whole database
again, and ``make signoff THREADS=7 ROUTE_THREADS=12`` continued in it. The
stamps of every stage up to global routing are the same at both commits, so
those stages were kept, and detailed routing started again from the
global-routed database. The result is therefore what a clean run of b342d78
at ``THREADS=7 ROUTE_THREADS=12`` gives. The RTL is 109d14a. Later commits
change only README.md, doc/ and runs/.

Against release 1.1 the flow gains a ``BUFx8_ASAP7_75t_R`` beside every
SRAM clock pin with each SRAM's lead set against its own launching flops,
``optimize_mirroring`` in a session of its own, an ECO that repairs beyond
the margins and checks them on the extraction of its full route, and Liberty
models with supply pins and a min library.

Stages
------

.. code-block:: text

   stage        result                                                  time
   1_synth      26,302 cells, 13 macros                                   59 s
   2_floorplan  fixed core 204.336 x 100.440 um                           21 s
   3_place      placed and repaired, mirrored in its own session         515 s
   4_cts        tree, SRAM pin buffers and taps, hold repair             627 s
   5_grt        two repair rounds, each ending with a fresh route        820 s
   5_route      10,101 / 1,126 / 702 / 19 / 0 markers; extracted      5,050 s
                WNS -4.2 ps (SS), hold -5.1 ps (FF), flop clock
                slew 79.8 ps (TT), 5 slew pins
   5_eco        7 clock leaf buffers (46 flops), 392 new cells in all,   4,991 s
                790 nets touched; repair estimate +14.2 ps setup,
                +8.0 ps hold; every signal net routed again,
                10,265 / 1,109 / 595 / 6 / 0 markers in 4,527 s;
                extraction then +13.8 ps setup, +5.5 ps hold,
                49.2 ps flop clock slew: margins met
   6_final      extracted WNS +13.8 ps (SS), hold +5.5 ps (FF),          185 s
                +12.1 ps (TT)

Detailed routing of this run gave the same DEF as that of a development
build in another folder, whose stages up to the route ran at
``THREADS=10``. The two clean clones of d301ed3 wrote the same DEF and
netlist at every stage through global routing (runs/2026-12-21-cts-repeat.rst).

ECO margins
-----------

The ECO repaired the routed database to 13 ps of setup, 8 ps of hold and
50 ps of flop clock slew at TT, the flow's margins plus the allowances of
doc/flow.rst, and routed every signal net again. On the extraction of that
route the margins hold, so the ECO took its database as ``5_eco.odb``:

.. code-block:: text

   ECO: 5_eco_round1.odb, margins met: setup 13.8 ps (margin 5), hold 5.5 ps
   (margin 5), flop clock slew at typical 49.2 ps (at most 55), SRAM clock
   slew 28.7 ps, 0 slew or capacitance violations

.. list-table:: Repair estimate against the extraction after the full route
   :header-rows: 1

   * - Figure
     - Repair estimate
     - After the route
     - Margin
   * - Setup WNS, SS
     - +14.2
     - +13.8
     - 5
   * - Hold WNS, FF
     - +8.0
     - +5.5
     - 5
   * - Flop clock slew, TT
     - 50 or less
     - 49.2
     - 55

The route took 0.4 ps of setup and 2.5 ps of hold, within the allowances
of 8 ps and 3 ps. Hold ends 0.5 ps above its margin, so the hold allowance
has little to spare.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lsu_early: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   slack       setup +13.8 ps SS; hold +5.1 ps FF (wb_reg[10] to its input
               register), +13.4 ps SS, +9.2 ps TT
   clocks      flop clock slew at TT 49.2 ps (limit 60); port registers
               35.8 ps off the mean (limit 58.8)
   routing     0 router violations; 326,009 um of wire, 368,816 vias
   drc         0 deck errors on 47 of 231 windows
   lvs         pass
   power       58.08 mW on the workload (TT), IR drop 2.06%
   goals       die 21,186 um2, load-to-use 5, one load per cycle
   function    coverage 98.8% lines, 98.4% branches; mutants 30 of 30,
               18 of 20 control (survivors 94 and 99, as before)

``make release`` (``signoff run --release``, nothing may be open) on the
same database, into a folder of its own, reads:

.. code-block:: text

   SIGNOFF PASS lsu_early: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

.. list-table:: Flow against sign-off on the final database (ps)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup WNS, SS
     - +13.8 (``6_final_timing.rpt``)
     - +13.8
   * - Hold WNS, FF
     - +5.5 (``6_final_timing.rpt``)
     - +5.1
   * - Hold WNS, TT
     - +12.1 (``6_final_clock_slew.rpt``)
     - +9.2
   * - Flop clock slew, TT
     - 49.2 (``6_final_clock_slew.rpt``)
     - 49.2

Hold differs. Sign-off's worst hold path at FF starts at the input port
``wb_reg[10]``, whose input delay the SDC sets from ``at_mean_arrival``:
206.3 ps in sign-off (the clock pin of ``u_entries.g_entry[15].data_q[13]``)
and 207.4 ps in the flow, which times the same path at +6.2 ps.
``at_mean_arrival`` takes the register whose arrival lies nearest the mean
over every corner loaded, and ``final.tcl`` loads the slow and fast corners
and reads the SDC before the SPEF. In a hand session on the final database,
reading the SDC again after the SPEF with two corners left the figure at
+5.5 ps; with the typical corner loaded as well it moved to
``wb_reg[10]`` at +4.8 ps, 0.2 ps below sign-off's figure and below the
5 ps margin. The flow does not yet read the SDC as sign-off does, and the
remaining 0.2 ps were not traced.

.. list-table:: Against release 1.1
   :header-rows: 1

   * - Figure
     - 2026-12-21-signoff (1a5344c)
     - 2026-12-21-release (b342d78)
   * - Setup WNS, SS
     - +8.0
     - +13.8
   * - Hold WNS, FF (sign-off)
     - +2.8
     - +5.1
   * - Flop clock slew, TT
     - 58.0
     - 49.2
   * - SRAM clock slew, TT
     - 96.9, 11 of 13 over 60
     - 28.7, none over
   * - Placed cells
     - 31,988
     - 32,275
   * - Power
     - 58.04 mW
     - 58.08 mW
   * - ECO time
     - 4,166 s
     - 4,991 s

Own scripts and hand-off
------------------------

``make signoff`` ended with "every step passed". ``check_withdrawn`` passed
on ``1_synth.v``, ``3_scan.v`` and ``6_final.v``, ``scan_sim`` shifted
through all 8 chains and 7,037 flops of ``6_final.v``, ``xprop_rtl`` and
``xprop_netlist`` kept the 9 control outputs known for 400 cycles after
reset, and ``physical_checks`` passed. ``make handoff`` passed
``check_handoff`` (38 of 38) and the withdrawn check on the hand-off
netlist, and ``check_handoff_fault`` saw each of its six broken copies fail
at its own item. In ``lsu_early_arcs.rpt`` the models match the block on
their own terms within 0.3 ps at every port group, at both corners.

SRAM clock pins
---------------

The clock-slew report of the final stage lists the SRAM clock pins beside
the flops:

.. code-block:: text

   typical corner, flops: 7037 clock pins, worst slew 49.2 ps, 0 above 60 ps
   typical corner, gates: 60 clock pins, worst slew 48.0 ps, 0 above 60 ps
   typical corner, srams: 13 clock pins, worst slew 28.7 ps, 0 above 60 ps

The SRAMs lead the flops that launch into them by 48.0 to 73.7 ps at the
fast corner (``4_cts_macro_clock.rpt``), within the band of DR-1, and every
SRAM input meets hold before repair (worst +31.5 ps).


.. image:: 2026-12-21-release.png
   :alt: Routed layout with the macros outlined and named
