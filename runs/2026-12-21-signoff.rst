2026-12-21-signoff: SIGNOFF PASS from a clean clone
===================================================

``make signoff THREADS=10 ROUTE_THREADS=12`` ran from a clean clone of
1a5344c beside the project folder, so that signoff compared the lock. The
commit makes ``ECO_ROUTE=full`` the default and empties ``signoff/pending``.
Nothing was carried over from an earlier build. The run took 3 h 25 min,
with ``.ci/run`` on a clean clone of ee83cc7 beside it for the first 28
minutes, and ended with "make signoff: every step passed".

The ECO repairs the routed database as before, then removes all 32,987
signal wires and routes the whole database again from its guides in a
session of its own. Routing against held wires had left 24 corner-spacing
markers in the release run (runs/2026-12-20-release.rst). The full route
ends with none, and routing, DRC and LVS pass.

Stages
------

.. code-block:: text

   stage        result                                                 time
   1_synth      26,289 cells, 13 macros                                  63 s
   2_floorplan  fixed core 204.336 x 100.440 um                          15 s
   3_place      placed and repaired                                     306 s
   4_cts        tree, SRAM taps, hold repair                            568 s
   5_grt        two repair rounds, each ending with a fresh route       609 s
   5_route      10,128 / 1,196 / 646 / 24 / 8 / 1 / 1 / 0 markers     4,503 s
                in eight iterations; extracted WNS -0.2 ps (SS),
                hold -4.3 ps (FF)
   5_eco        4 clock leaf buffers (19 flops), 86 hold buffers, 6      4,166 s
                slew and 3 setup buffers; 193 nets in incremental
                global routing; every signal net routed again,
                10,220 / 1,296 / 737 / 6 / 4 / 0 markers in 3,963 s
   6_final      extracted WNS +8.0 ps (clk), hold +2.8 ps (FF), TNS 0   103 s

``1_synth.v``, ``3_scan.v`` and the placed database are byte for byte those
of run ``2026-12-20-release``. The clock-tree database is not. The last
``optimize_mirroring`` of ``cts.tcl`` ended at 281,625.1 um of HPWL against
281,624.9 um in the release run, with the same inputs and thread count, and
every later stage differs from there. A rerun of ``cts.tcl`` by hand on
the same ``3_scan.odb`` at 10 threads, beside a CI run, gave the release
run's ``4_cts.odb`` byte for byte (281,624.9 um), so the difference did not
recur and its cause was not found. The two runs are therefore not exact
repeats past placement.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lsu_early: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   slack       setup +8.0 ps SS (lookup_tag[12] to u_pipe.u_store_buffer.data_q[125]),
               hold +2.8 ps FF (entry_addr[512] to entry_addr[654]/SI),
               hold +9.0 ps SS, +8.4 ps TT
   electrical  0 pins over 0.32 ns; worst slew 306.5 ps SS
   clocks      slew at TT 58.0 ps at even_wdata[8] (limit 60), 0 of 7,037 over;
               port registers 38.1 ps off the mean at SS (limit 58.8)
   routing     0 violations, 0 shorts, 0 of 33,241 nets open; 326,165 um
   drc         0 deck errors on 47 of 231 windows
   lvs         pass, 0 shorts, 0 of 33,243 nets open
   power       58.04 mW on the workload (TT); IR drop 2.06% VDD, 2.03% VSS
   goals       die 21,186 um2 (at most 21,200), load-to-use 5, 1 load per cycle

.. list-table:: Flow against sign-off on the final database (ps)
   :header-rows: 1

   * - Figure
     - Flow (``6_final_timing.rpt``)
     - Sign-off
   * - Setup WNS, SS
     - +8.0
     - +8.0
   * - Hold WNS, FF
     - +2.8
     - +2.8
   * - Clock pin slew at TT, flops
     - 58.0 (``6_final_clock_slew.rpt``)
     - 58.0

.. list-table:: Against the release run
   :header-rows: 1

   * - Figure
     - 2026-12-20-release (5386b16)
     - 2026-12-21-signoff (1a5344c)
   * - Verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF PASS, 28 passed
   * - Routing markers after the ECO
     - 24 (corner spacing)
     - 0
   * - Deck errors
     - 8 (M2.S.6, M3.S.6)
     - 0
   * - Setup WNS, SS
     - +17.2
     - +8.0
   * - Hold WNS, FF
     - +2.6
     - +2.8
   * - Clock pin slew at TT
     - 53.0
     - 58.0
   * - Power
     - 58.05 mW
     - 58.04 mW
   * - ECO run time
     - 732 s
     - 4,166 s

Setup margin falls from 17.2 to 8.0 ps because every net takes a new path
in the full route. The worst path now ends in the store buffer's data
register. The worst TT clock pin is 58.0 ps, 2 ps under the limit, on a
leaf that the ECO left at 55 ps or below on the parasitics of the first
route.

.. image:: 2026-12-21-signoff.png
   :alt: Routed layout with the macros outlined and named

Own scripts and hand-off
------------------------

``check_withdrawn`` passed on ``1_synth.v``, ``3_scan.v`` and ``6_final.v``.
``scan_sim`` shifted through all 8 chains and 7,037 flops of ``6_final.v``,
and ``xprop_rtl`` and ``xprop_netlist`` kept the 9 control outputs known for
400 cycles after reset. ``physical_checks`` passed. ``make handoff`` passed
``check_handoff`` (24 of 24) and the withdrawn check on the hand-off
netlist, and ``check_handoff_fault`` saw each of its four broken copies
fail. The hand-off LEF equals that of the release run apart from its
comments. doc/integration.rst takes its arc, clock, power and IR figures
from this run.

Release bars
------------

``make release`` (``signoff run --release``, nothing may be open) on the
same database, into a folder of its own, reads:

.. code-block:: text

   SIGNOFF PASS lsu_early: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

Not checked
-----------

- The deck ran on 47 of the die's 231 windows, as sign-off draws them.
- 11 of the 13 SRAM clock pins read over 60 ps at TT, up to 96.9 ps.
  Sign-off leaves them out of its clock check, and their Liberty allows
  227 ps.
