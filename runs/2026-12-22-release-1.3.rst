2026-12-22-release-1.3: release 1.3, the base with spare cells
===============================================================

A clean clone of the project beside the project folder, RTL 109d14a, built
with a plain ``make signoff`` (the committed defaults ``THREADS=7``,
``ROUTE_THREADS=12``). The clone started at d58f427 and ran through
sign-off (the first try below). Its setup slack at SS missed the 13 ps base
margin, so the clone was moved to 12fcc24, which raises the ECO's setup
allowance to 12 ps and allows two rounds. Every stage up to detailed
routing and its extraction has the same stamps at both commits, so make
kept them and ran the ECO, the final stage, sign-off, the own checks and
the hand-off views again. Release 1.3 is commit 12fcc24 with that
database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (s)
   * - Synthesis
     - 26,289 cells, 24,916 logic cells (sign-off's count), as release 1.2
     - 18
   * - Placement
     - global placement, repair, detailed placement
     - 121
   * - Scan and spares
     - 259 spares in 25 clusters (``ahb`` 64, ``predictor`` 45, ``check``
       45, ``result`` 45, ``fabric`` 60), then chains of 992 flops (six),
       993 (one) on ``clk`` and 109 on ``hclk``
     - 20
   * - Clock tree
     - 13 SRAM clock pins on the register tree; 91 flop clock pins over
       45 ps at TT on 12 leaves, worst 74.2 ps, split by 13 leaf buffers
     - 316
   * - Global route
     - two repair rounds; setup -5.2 ps, hold +6.4 ps on global-route
       parasitics, no overflow in the router's final table
     - 281
   * - Detailed route
     - 9,841 / 1,366 / 597 / 11 / 0 markers
     - 1,599
   * - ECO, round 1
     - see below
     - 1,626
   * - Final
     - fill, GDS, timing one corner and one mode a session
     - 34

Spare cells and the base margins
--------------------------------

``check_spares`` counts every one of the 259 spares of ``spares.txt`` in
``6_final.v``, of its own cell type, with no load and every input tied,
and fails as expected on the copy without ``spare_0_ahb_invx2_0``.
``scan_shift_sim`` shifts through all 8 chains and 7,054 flops of
``6_final.v`` (7,037 of the RTL and 17 spare flops) in 1,249 cycles.

Clock slew at the route, before any ECO
---------------------------------------

With the tree's own leaf split (doc/flow.rst, Clock tree), the detailed
route's extraction read 52.4 ps of flop clock slew at TT and 28.7 ps at the
SRAM clock pins, against 79.8 ps and 28.7 ps in run
``2026-12-21-release-repeat``. That meets the 55 ps asked of the route
before any ECO.

ECO, first try (d58f427)
------------------------

.. code-block:: text

   ECO round 1: the margins on the extraction of 5_route.odb
   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  flop clk  SRAM clk  slew/cap
   func   SS           -3.5       -5.1       -6.8       -6.8      57.8      43.8         3
   func   FF          236.7        0.0       -7.1       -7.1      51.3      20.9         0
   func   TT          168.9        0.0       -5.7       -5.7      52.4      28.7         0
   margins missed: setup -3.5 ps (func SS, margin 13), hold -7.1 ps (func FF, margin 8)

   repair: 1 leaf buffer (4 pins, 52.4 ps), 5 setup buffers, 1 Vt swap, 558 hold buffers
   repair estimate: setup +21.1 ps (slow), hold +14.0 ps (fast)

   after the full route: setup 10.0 ps (func SS), hold 12.5 ps (func FF),
   flop clock slew at TT 42.9 ps: setup missed the 13 ps margin

The repaired endpoint ``u_pipe.u_store_buffer.data_q[116]`` came out of the
full route at 10.0 ps, reached from another start point
(``lookup_tag[29]``) than before the repair, through two ``AO21x1`` gates
that drive about 8 fF of new wire at 126 to 138 ps of slew. The route took
11.1 ps of the repair's estimate, more than the 8 ps allowance. Sign-off on
that database passed (setup +10.0 ps, hold +12.5 ps at FF) but release 1.3
needs 13 ps, so the allowance became 12 ps, and the ECO gets a second round
if a route takes more (doc/flow.rst, ECO on the routed database).

ECO at 12fcc24
--------------

.. code-block:: text

   repair: 1 leaf buffer, 6 design-repair buffers, 8 setup buffers, 1 Vt swap,
   558 hold buffers (573 new cells, 1 of another Vt, 1,142 nets rerouted)
   repair estimate: setup +26.4 ps (slow), hold +14.0 ps (fast)
   full route: 9,760 / 1,298 / 554 / 17 / 0 markers in 1,491 s

   ECO round 2: the margins on the extraction of 5_eco_round1.odb
   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  flop clk  SRAM clk  slew/cap
   func   SS           22.9        0.0       30.2        0.0      49.2      43.8         0
   func   FF          237.5        0.0       13.2        0.0      40.5      20.9         0
   func   TT          167.7        0.0       21.1        0.0      42.5      28.7         0
   shift  SS          459.6        0.0       30.2        0.0      49.2      43.8         0
   shift  FF          788.7        0.0       13.2        0.0      40.5      20.9         0
   shift  TT          668.4        0.0       21.1        0.0      42.5      28.7         0
   margins met: setup 22.9 ps (func SS, margin 13), hold 13.2 ps (func FF, margin 8),
   flop clock slew at TT 42.5 ps (at most 55), 0 slew or capacitance violations

The route took 3.5 ps of setup and 0.8 ps of hold from the repair's
estimate. One round sufficed; the second was not needed.
``6_final_timing.rpt`` gives the same table on ``6_final``, and sign-off
read the same twelve slacks.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``2026-12-21-release-repeat``)
     - 1.3 (this run)
   * - Synthesized cells
     - 26,289
     - 26,289
   * - Placed cells (sign-off)
     - 32,275
     - 33,462 (259 spares and their 25 tie cells among them)
   * - Cell area
     - 5,271.7 um2
     - 5,399.8 um2
   * - Utilization (sign-off)
     - 57.1%
     - 57.8%
   * - SLVT share
     - 6.1%
     - 6.8%
   * - Setup, func SS / TT / FF
     - +13.8 / +169.0 / +235.5 ps
     - +22.9 / +167.7 / +237.5 ps
   * - Hold, func SS / TT / FF
     - +13.4 / +9.2 / +5.1 ps
     - +30.2 / +21.1 / +13.2 ps
   * - Flop clock slew at TT (sign-off)
     - 49.2 ps
     - 42.5 ps
   * - SRAM clock slew at TT
     - 28.7 ps
     - 28.7 ps
   * - Flop clock slew at TT, route before ECO
     - 79.8 ps
     - 52.4 ps
   * - Port registers off the clock mean
     - 35.8 ps (limit 58.8)
     - 42.4 ps (limit 58.8)
   * - Wire, vias
     - 326,009 um, 368,816
     - 326,881 um, 372,065
   * - Power on the workload, TT
     - 58.08 mW
     - 58.13 mW
   * - IR drop, VDD / VSS
     - 2.06% / 2.03%
     - 2.06% / 2.03%
   * - Router markers, deck errors
     - 0, 0
     - 0, 0

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lsu_early: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   slack       setup +22.9 ps SS; hold +13.2 ps FF, +30.2 ps SS, +21.1 ps TT
   clocks      flop clock slew at TT 42.5 ps (limit 60); port registers
               42.4 ps off the mean (limit 58.8)
   routing     0 router violations; 326,881 um of wire, 372,065 vias
   power       58.13 mW on the workload (TT), IR drop 2.06%
   size        33,462 placed cells, 5,399.8 um2, 57.8% utilization
   function    coverage 98.8% lines, 98.4% branches; mutants 30 of 30,
               18 of 20 control

``signoff --record`` wrote runs/signoff.csv. ``make release`` (``signoff
run --release``, nothing may be open) on the same database, into a folder
of its own, reads:

.. code-block:: text

   SIGNOFF PASS lsu_early: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

Own scripts, hand-off and the base hash
---------------------------------------

``make signoff`` ended with "every step passed": ``check_withdrawn`` on
``1_synth.v``, ``3_scan.v`` and ``6_final.v``; ``check_spares`` and its
fault case; ``scan_shift_sim`` as above; ``xprop_sim`` with the 9 control
outputs known for 400 cycles after reset on the RTL and on ``6_final.v``;
``physical_checks`` (SLVT 6.8%, utilization 57.15% of the core without
taps); ``check_handoff`` 38 of 38, and each of its six broken copies
failing at its own item. doc/integration.rst carries the new
``lsu_early_arcs.rpt`` tables.

``make base_hash`` wrote flow/base-1.3.sha256 from this run's
``6_final.def`` and ``6_final.v``, ``make base_check`` passed on them, and
``make base_check_fault`` failed as expected on a copy of the DEF with one
coordinate changed. That fault target first also counted a missing hash
file as the expected failure; it now expects the DEF's mismatch and the
netlist's match, and fails on a missing hash file.

The layout picture is runs/2026-12-22-release-1.3.png.

Second clean clone
------------------

A second clean clone of 192bfe7 (same flow as 12fcc24), built beside the
first with a plain ``make final`` and then ``make base_check``, ran the
same stages with the same figures (ECO round 1 missed at -3.5 ps setup,
round 2 met at +22.9 ps setup and +13.2 ps hold). ``make base_check``
passed on its ``6_final.def`` and ``6_final.v``, and ``1_synth.v``,
``3_scan.v``, ``4_cts.odb``, ``5_grt.odb``, ``5_route.odb``,
``5_eco.odb`` and ``6_final.odb`` are byte for byte those of the release
clone.

Not done in this run
--------------------

- The first try's clock-tree, route and repair figures equal those of an
  earlier start of the same clone at d58f427 on another machine of this
  kind, which was stopped during the ECO; its databases were not kept, so
  no byte comparison was made.
