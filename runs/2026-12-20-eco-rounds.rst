2026-12-20-eco-rounds: clock leaf buffers and rerouting against held wires
==========================================================================

Each trial ran ``eco.tcl`` (and its helper sessions) by hand on the routed
database of run ``2026-12-20-final`` (``5_route.odb`` and ``5_route.spef``,
flow 44a028d, RTL 109d14a) in a folder of its own, at 8 and later 10
threads. A clean clone at 8c41fe5 rebuilt the same netlists through the
clock tree (``1_synth.v`` and ``3_scan.v`` byte for byte, the same tree
report), so these figures hold for the flow as committed.

Clock pin slew at the typical corner
------------------------------------

Sign-off failed ``clocks`` on 9 flop clock pins over 60 ps at TT, the worst
89.7 ps at ``even_wdata[28]``. Those flops sit east of bank ``w3_even`` and
their leaf buffer ``clkbuf_4_15`` was left in the centre band 55 um away
(422 um of wire for 10 sinks). The ECO now gives the flops of such a leaf a
``BUFx8_ASAP7_75t_R`` of their own, placed at the flop nearest their centre.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - Leaf buffers for every clock pin over 55 ps, clock gates included
     - Four buffers, two ahead of clock gates. Setup repair started at
       -43.1 ps on 141 endpoints behind the delayed gates, and the trial
       was stopped. Clock gates are left out since.
   * - 2
     - Flops only
     - Two leaves (15 flops). After extraction the worst flop read 59.9 ps
       at ``entry_addr[677]``, because the typical corner had no SPEF
       (a replacement in the script had missed) and read placement
       estimates (74.2 ps for the 89.7 ps pin).
   * - 5 to 9
     - SPEF in every corner
     - Four leaves (27 flops, worst 89.7 ps before). After extraction: flop
       clock pins at TT worst 53.0 ps, 0 over 60; setup +16.7 ps at SS,
       hold +2.6 ps at FF, no slew pin over (trial 9)

The 13 SRAM clock pins are not flop pins and sign-off leaves them out of the
check. They read 60.7 to 99.0 ps at TT, from the macro clock buffers placed
beside their taps in the centre band.

Corner spacing against held nets
--------------------------------

The ECO shows every untouched net to the router as special wiring, and the
router does not check corner spacing (M2.S.6, M3.S.6, 20 nm corner to
corner) against special wiring. A whole-die ``drt::check_drc`` on the
database found, beside 27 corner spacings that the routed database already
gives it and that sign-off does not report (it reads the wires from a DEF),
the markers below between a rerouted and a held net.

.. list-table::
   :header-rows: 1

   * - Trial
     - Second round
     - Markers against held nets
   * - 2
     - none
     - 25 (253 nets rerouted)
   * - 3, 4
     - in the ECO's session, both nets of each marker on their stored or
       re-routed guides
     - stopped with DRT-0218 (guide not connected) on every partner net;
       ``drt::check_drc`` in that session also reported nothing
   * - 5 to 7
     - in the ECO's session, with a routing blockage over each marker
     - stopped with DRT-0218, then DRT-0206 (pin not reached) on two nets
   * - 9
     - in the ECO's session, guides from a global route of the 46 nets in a
       session of their own
     - stopped with DRT-0218
   * - 9a
     - in a session of its own, the 46 nets on new global guides
     - 3 router markers, 21 against held nets
   * - 9b
     - in a session of its own, the 46 nets on their stored guides
     - 3 router markers, 23 against held nets

A second round in a session of its own works, but moves most markers to
other held neighbours, so the flow runs one round and its check
(``ECO_ROUTE_ROUNDS`` = 1) and reports the markers. Each round costs about
six minutes of routing and four of checking at 10 threads; the check of the
whole die in two strips took 200 s and up to 17 GB.

Full detailed route of the ECO's result
---------------------------------------

On the ECO database of the release run (``5_eco.odb`` of
``2026-12-20-release``, 5386b16), every one of the 33,187 signal wires was
destroyed, the stored guides were kept, and ``detailed_route`` ran as in the
route stage (``-droute_end_iter 20``) in a session of its own at 10 threads,
by hand and outside the flow. The final views, the TT clock report, the GDS
and ``signoff run`` then ran on it in a scratch clone beside the project
folder, with an empty pending file.

.. code-block:: text

   detailed route   9,935 / 1,239 / 595 / 13 / 1 / 0 markers, 4,457 s
   extracted        setup +9.2 ps SS, hold +4.2 ps FF, no slew pin over
   clock slew, TT   52.4 ps at worst on the flops, 0 over 60
   odb check        20 corner spacings, none of them reported by the router
   sign-off         SIGNOFF PASS lsu_early: 29 passed; not applicable: frozen,
                    antenna, rebuilt, levels, faults
                    setup +9.2 ps SS, hold +3.6 ps FF, routing 0, drc pass,
                    clock slew 52.4 ps at TT, power 58.05 mW, IR 2.06%

The stored guides of the routed nets are taken back here, in a session of
its own, where a second detailed route in the ECO's session stopped on them.
The whole route takes about as long as the route stage, and setup loses
8.0 ps against the ECO's incremental routing (+17.2 ps). This is the first
database of the block that sign-off passes, but it was built by hand from
the release run's ECO database and checked in a scratch clone, not by
``make signoff``. ``ECO_ROUTE=full`` puts the same route into the ECO
stage; it has not yet run through ``make signoff``.
