2026-12-21-release-repeat: release 1.2 at a6606d7, and a second clean run
=========================================================================

Two clean clones of the project beside the project folder, both at commit
a6606d7 with ``THREADS=7 ROUTE_THREADS=12``, RTL 109d14a:

- Clone A is that of run ``2026-12-21-release`` (started at d301ed3,
  finished at b342d78). It was moved to a6606d7 and ran ``make signoff``.
  The stamps of every stage up to detailed routing are the same at
  b342d78 and a6606d7, so make kept ``5_route.odb`` and its extraction and
  ran the ECO, the final stage, sign-off, the own checks and the hand-off
  views again.
- Clone B is the second clean clone of d301ed3 from
  runs/2026-12-21-cts-repeat.rst, which had stopped after global routing.
  It was moved to a6606d7 and ran ``make final``, at ``nice 10``, beside
  clone A: detailed routing, the ECO and the final stage.

At a6606d7 the ECO's margin check and the final timing report come from
six sessions of one corner and one mode each (``corner_timing.tcl``,
doc/flow.rst), which read the SDC after the parasitics as sign-off does.
The ECO's repair, route and every earlier stage are unchanged.

ECO and final stage, clone A
----------------------------

.. code-block:: text

   ECO round 1: the margins on the extraction of 5_route.odb
   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  flop clk  SRAM clk  slew/cap
   func   SS           -4.2       -6.7        6.8        0.0      88.2      43.8         5
   func   FF          235.2        0.0       -5.1      -32.5      77.0      20.9         0
   func   TT          162.4        0.0        5.1        0.0      79.8      28.7         0
   shift  SS          472.2        0.0        6.8        0.0      88.2      43.8         5
   shift  FF          795.1        0.0       -5.1      -32.5      77.0      20.9         0
   shift  TT          677.0        0.0        5.1        0.0      79.8      28.7         0
   margins missed: setup -4.2 ps (func SS, margin 5), hold -5.1 ps (func FF, margin 5),
   flop clock slew at TT 79.8 ps (at most 55), SRAM clock slew at TT 28.7 ps,
   10 slew or capacitance violations

   ECO round 1: clock pins over 50 ps at typical: 46 on 7 leaves, worst 79.8 ps, 7 leaf buffers added
   ECO round 1: cells: 392 new, 0 removed, 0 of another size, 2 of another Vt, 0 moved; nets rerouted: 790
   repair estimate (repair session): setup +14.2 ps (slow), hold +8.0 ps (fast)
   ECO round 1: full routing in 5487 s, 0 DRC markers (10,265 / 1,109 / 595 / 6 / 0)

   ECO round 2: the margins on the extraction of 5_eco_round1.odb
   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  flop clk  SRAM clk  slew/cap
   func   SS           13.8        0.0       13.4        0.0      55.2      43.8         0
   func   FF          235.5        0.0        5.1        0.0      47.9      20.9         0
   func   TT          169.0        0.0        9.2        0.0      49.2      28.7         0
   shift  SS          465.1        0.0       13.4        0.0      55.2      43.8         0
   shift  FF          791.4        0.0        5.1        0.0      47.9      20.9         0
   shift  TT          672.1        0.0        9.2        0.0      49.2      28.7         0
   margins met: setup 13.8 ps (func SS, margin 5), hold 5.1 ps (func FF, margin 5),
   flop clock slew at TT 49.2 ps (at most 55), SRAM clock slew at TT 28.7 ps,
   0 slew or capacitance violations

The ECO took 5,691 s, beside clone B's detailed route (4,991 s alone in run
``2026-12-21-release``). Its ``5_eco.odb`` and the final ``6_final.odb``
are byte for byte those of run ``2026-12-21-release``, whose copies were
kept before the stage ran, and ``6_final.v`` and ``6_final.def`` are equal
too. The layout picture is therefore that of runs/2026-12-21-release.png,
byte for byte.

Flow against sign-off
---------------------

``6_final_timing.rpt`` holds the same table for ``6_final``; its
``.txt`` lines carry the figures to 1 fs:

.. list-table:: Flow against sign-off on the final database (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func SS
     - 13.837
     - 13.837
     - 13.393
     - 13.393
   * - func FF
     - 235.452
     - 235.452
     - 5.068
     - 5.068
   * - func TT
     - 169.016
     - 169.016
     - 9.201
     - 9.201
   * - shift SS
     - 465.101
     - 465.101
     - 13.393
     - 13.393
   * - shift FF
     - 791.443
     - 791.443
     - 5.068
     - 5.068
   * - shift TT
     - 672.088
     - 672.088
     - 9.201
     - 9.201

The flop clock slew at TT is 49.202 ps in both. Before a6606d7 the final
stage read hold at FF as +5.5 ps, with two corners loaded and the SDC read
before the SPEF (runs/2026-12-21-release.rst). The sequential Liberty
copies that the sessions read, without the clock gates' arc condition, are
byte for byte those that sign-off writes for its own timing.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lsu_early: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   slack       setup +13.8 ps SS; hold +5.1 ps FF, +13.4 ps SS, +9.2 ps TT
   clocks      flop clock slew at TT 49.2 ps (limit 60); port registers
               35.8 ps off the mean (limit 58.8)
   routing     0 router violations; 326,009 um of wire, 368,816 vias
   power       58.08 mW on the workload (TT), IR drop 2.06%
   size        32,275 placed cells, 5,271.7 um2, 57.1% utilization
   function    coverage 98.8% lines, 98.4% branches; mutants 30 of 30,
               18 of 20 control

Every figure of ``report.json`` named here equals that of run
``2026-12-21-release``, and ``signoff --record`` wrote the same
runs/signoff.csv.

``make release`` (``signoff run --release``, nothing may be open) on the
same database, into a folder of its own, reads:

.. code-block:: text

   SIGNOFF PASS lsu_early: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

Own scripts and hand-off
------------------------

``make signoff`` ended with "every step passed": ``check_withdrawn`` on
``1_synth.v``, ``3_scan.v`` and ``6_final.v``; ``scan_shift_sim`` through 8
chains and all 7,037 flops of ``6_final.v`` in 1,247 shift cycles;
``xprop_sim`` with the 9 control outputs known for 400 cycles after reset on
the RTL and on ``6_final.v``; ``physical_checks`` on ``6_final.odb``;
``check_handoff`` 38 of 38, and each of its six broken copies failing at
its own item. ``lsu_early_arcs.rpt`` holds the same 40 arc lines as in run
``2026-12-21-release``, as doc/integration.rst gives them.

Clone B against clone A
-----------------------

Clone B routed and repaired on its own, in the same steps and with the same
markers: detailed route 10,101 / 1,126 / 702 / 19 / 0 in 5,377 s, ECO
7 leaf buffers and 392 new cells, full reroute 10,265 / 1,109 / 595 / 6 / 0
in 5,067 s, margins met at +13.8 ps setup and +5.1 ps hold.

.. list-table:: Files of clone A against clone B
   :header-rows: 1

   * - File
     - Result
   * - ``6_final.v``
     - byte for byte equal
   * - ``6_final.def``
     - byte for byte equal
   * - ``6_final.gds``
     - 972 bytes differ, all of them in the date stamps of the library and
       its 161 structures; equal with those set to zero
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
   * - ``6_final_timing.rpt``, ``6_final_layout.png``
     - byte for byte equal
   * - ``6_final.sdc``
     - its date line, and the two derate lines of ``fakeram7_64x28``
       written among the SRAM derates in another place; not part of the
       hand-off, which copies the source SDC
   * - ``4_cts.odb``, ``5_grt.odb``, ``5_route.odb``
     - 1,057, 1,058 and 1,058 bytes differ
   * - ``5_eco.odb``, ``6_final.odb``
     - 1,059 bytes differ each

The databases of clone B equal those of a development build in another
folder byte for byte through ``5_route.odb``. Clone A's differ from both
from the placement stage on in the slots of OpenROAD's table of instance
headers, set by the order of ``repair_timing``'s flavour swaps in that run
(runs/2026-12-21-cts-repeat.rst). So two of three clean runs gave
byte-identical databases, and all three the same DEF and netlist at every
stage compared, with the final ones compared in clones A and B.
