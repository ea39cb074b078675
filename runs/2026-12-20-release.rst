2026-12-20-release: release 1.0 from a clean clone
==================================================

``make`` ran from a clean clone beside the project folder, so that signoff
compared the lock. The clone was taken at 8c41fe5 and built to the routed
database with ``make route THREADS=10 ROUTE_THREADS=12``. It was then moved
to 5386b16, whose changes touch only the ECO's scripts and settings,
``signoff/pending`` and the documents, and ``make signoff THREADS=10
ROUTE_THREADS=12`` ran the extraction, the ECO, the final views, ``signoff
run --record``, the own scripts and ``make handoff``. The content-hashed
stamps kept every stage up to the detailed route, whose inputs are the same
at both commits, so the result is that of 5386b16. ``make release`` then ran
the release bars on the same database.

Every stage up to the detailed route repeated run ``2026-12-20-final`` at
the same thread counts: ``1_synth.v`` and ``3_scan.v`` byte for byte, the
same tree report and the same marker counts in detailed routing.

Stages
------

.. code-block:: text

   stage        result                                                 time
   1_synth      26,289 cells, 13 macros                                  39 s
   2_floorplan  fixed core 204.336 x 100.440 um                          13 s
   3_place      placed and repaired                                     222 s
   4_cts        tree, SRAM taps, hold repair                            379 s
   5_grt        two repair rounds, each ending with a fresh route       519 s
   5_route      10,049 / 1,134 / 574 / 5 / 0 markers in five           4,388 s
                iterations; extracted WNS -6.0 ps, hold -1.5 ps (FF)
   5_eco        4 clock leaf buffers (27 flops), 97 hold buffers, 10     732 s
                slew and setup buffers, 1 Vt swap; 221 nets rerouted
                with 32,966 held; 0 router markers, 25 corner-spacing
                markers against held nets found by the check
   6_final      extracted WNS +16.7 ps (clk), hold +2.6 ps (FF), TNS 0   127 s

The detailed route shared the machine with other runs and took 73 minutes
at 12 threads (62 in run ``2026-12-20-final``).

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN lsu_early (not signed off): 26 passed; open: routing, drc;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack       setup +17.2 ps SS (u_pipe.head_q[72] to event_valid),
               hold +2.6 ps FF (entry_addr[419] to entry_addr[133]/SI)
   clocks      slew at TT 53.0 ps at entry_addr[421] (limit 60), 0 of 7,037 over;
               port registers 37.1 ps off the mean at SS (limit 58.8)
   routing     Corner_Spacing M2 11, M3 12, M4 1
   drc         M2.S.6 2, M3.S.6 6 in the windows checked
   power       58.05 mW on the workload (TT); IR drop 2.06% VDD, 2.03% VSS
   lvs         pass

.. list-table:: Flow against sign-off on the final database (ps)
   :header-rows: 1

   * - Figure
     - Flow (``6_final_timing.rpt``)
     - Sign-off
   * - Setup WNS, SS
     - +16.7
     - +17.2
   * - Hold WNS, FF
     - +2.6
     - +2.6
   * - Clock pin slew at TT, flops
     - 53.0 (``6_final_clock_slew.rpt``)
     - 53.0

Against run ``2026-12-20-final``, the clock check passes (89.7 ps on 9 flop
pins before), and routing moves from 21 to 24 markers, all of them between a
net that the ECO rerouted and one it held. One is on M4, between the new
leaf net of ``clknet_4_14`` and ``u_data.u_bank_w2_odd.rdata[36]``.

.. image:: 2026-12-20-release.png
   :alt: Routed layout with the macros outlined and named

Own scripts and hand-off
------------------------

``make signoff`` ended with "every step passed": check_withdrawn on
``1_synth.v``, ``3_scan.v`` and ``6_final.v``, scan_sim, xprop_rtl,
xprop_netlist, physical_checks (SLVT 6.3%, port registers 37.1 ps at SS and
21.3 ps at FF off the mean, limit 58.8), ``make handoff`` (check_handoff 24
of 24, the withdrawn check on the hand-off netlist) and
``check_handoff_fault`` (each of the four broken copies failed at its own
item). The port-arc table of ``lsu_early_arcs.rpt`` is in
doc/integration.rst.

Release bars
------------

``make release`` (``signoff run --release``) on the same database, into a
folder of its own, leaves nothing open and reads:

.. code-block:: text

   SIGNOFF FAIL lsu_early (not signed off): 27 passed; failed: routing, drc;
     not applicable: frozen, antenna, rebuilt, levels, faults
