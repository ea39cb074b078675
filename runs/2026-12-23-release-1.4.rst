2026-12-23-release-1.4: release 1.4, CTRL.PRED_STRICT in metal only
===================================================================

A clean clone of the project beside the project folder, built with a plain
``make signoff`` and then ``make release`` (the committed defaults
``THREADS=7``, ``ROUTE_THREADS=12``). The clone started at ccc22bd and built
the release 1.3 base from ``base/1.3/rtl``; while its base was routed, a
development build of the same patch showed the equivalence failure of run
``2026-12-22-patch-trial`` (third try), so when the base was complete and
the patch stage began, the make was stopped, the clone moved to b500106 and
``make signoff`` was started again. Every base stage kept its stamps, and
the patch, its route, the final views, sign-off, the own checks and the
hand-off views were built at b500106. Release 1.4 is commit b500106 with
that database; a79ae2b corrects ``def_layer_diff.py``'s reading of the
components, and ``make patch_layers`` and its fault case ran again at
a79ae2b on the same database.

Stages of the patch
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time (s)
   * - Base
     - ``build/lsu_early`` from ``base/1.3/rtl``; ``base_hash.py check``:
       ``6_final.def`` and ``6_final.v`` match ``flow/base-1.3.sha256``
     - as run ``2026-12-22-release-1.3``
   * - Resynthesis
     - ``build/lsu_early_1p4/1_synth.v``: 25,838 cells from the new RTL
     - 21
   * - Netlist patch
     - 13 spares, 26 nets (12 new), one instance renamed
     - 17
   * - Route, round 1
     - 26 nets on M2 to M4, 0 router markers; rule check: 6 markers that
       the base lacks, all corner spacing
     - 530
   * - Route, round 2
     - 6 keep-outs; 1 new corner-spacing marker
     - 512
   * - Route, round 3
     - 7 keep-outs; no marker that the base lacks
     - 503
   * - Final
     - database, DEF, netlist, SPEF, GDS, timing one corner and one mode a
       session
     - 56

The patch
---------

``build/lsu_early_1p4/reports/7_patch.rpt``:

.. code-block:: text

   role                       instance                         master                 at (um)
   PRED_STRICT flop           spare_4_predictor_flop_clk       SDFHx1_ASAP7_75t_R     17.064 47.520
   QN to the CTRL gates       spare_4_predictor_bufx4_12       BUFx4_ASAP7_75t_R      9.720 47.250
   reset, write and hold      spare_2_ahb_aoi221x1_9           AOI221x1_ASAP7_75t_R   31.104 18.900
   write                      spare_2_ahb_invx2_0              INVx2_ASAP7_75t_R      34.074 18.360
   read select                spare_2_ahb_nand2x1_2            NAND2x1_ASAP7_75t_R    35.100 18.630
   next read_data_q[4]        spare_2_ahb_invx2_1              INVx2_ASAP7_75t_R      35.046 18.900
   read-back                  spare_2_ahb_oai21x1_10           OAI21x1_ASAP7_75t_R    33.804 18.630
   way 0 counter is 0         spare_4_predictor_nor2x1_3       NOR2x1_ASAP7_75t_R     8.748 46.710
   way 0 counter is not 3     spare_4_predictor_nand2x1_2      NAND2x1_ASAP7_75t_R    8.316 46.710
   way 0 limit                spare_4_predictor_oai21x1_10     OAI21x1_ASAP7_75t_R    8.100 47.250
   way 1 counter is 0         spare_6_predictor_nor2x1_3       NOR2x1_ASAP7_75t_R     8.964 60.210
   way 1 counter is not 3     spare_6_predictor_nand2x1_2      NAND2x1_ASAP7_75t_R    8.208 61.020
   way 1 limit                spare_6_predictor_oai21x1_10     OAI21x1_ASAP7_75t_R    8.100 60.480

   nets read or cut
     ~write               _22263_   (proven over 14 registers)
     reset                _00087_   (proven over core_rst_n)
     ~wdata[4]            _01085_   (proven over held_wdata_q[4])
     load                 _17869_   (proven over 4 registers)
     word 0               _18031_   (proven over 10 registers)
     read_data_q[4] D     _07356_
     decision             _15706_ _20838_ _21018_
     q_n                  scan_q_2
     way 0 counter pins   _33239_/B1 _33239_/B2 _39741_/A1 _39741_/A2
     way 1 counter pins   _33188_/A1 _33188_/A2 _39783_/B1 _39783_/B2 _39959_/A1 _39959_/A2

   spare_4_predictor_flop_clk is renamed pred_strict$_SDFFE_PN0P_

The 26 changed nets are the 12 new ``eco14_*`` nets, the 7 nets read or
cut on the CTRL side and at the flop (``_00087_``, ``_01085_``,
``_07356_``, ``_17869_``, ``_18031_``, ``_22263_``, ``scan_q_2``), the
four counter nets ``u_pred.ram_rdata[0]``, ``[1]``, ``[31]`` and ``[32]``,
and the three tie nets of the clusters used (``spare_2_ahb_tie_lo``,
``spare_4_predictor_tie_lo``, ``spare_6_predictor_tie_lo``). The patched
netlist simulated on the same 4,096 patterns computes the new bit, its
read-back, both ways' limits and, on all three nets of the decision, the
new decision.

Layers changed
--------------

``build/lsu_early_1p4/reports/7_layers.rpt`` (``scripts/def_layer_diff.py``
on the 1.3 DEF and ``7_metal.def``):

.. code-block:: text

   instance spare_4_predictor_flop_clk renamed pred_strict$_SDFFE_PN0P_
   nets whose entry changed: 26 (12 new)
   layer M1: wiring of 26 changed nets
   layer M2: wiring of 26 changed nets
   layer M3: wiring of 26 changed nets
   layer M4: wiring of 20 changed nets
   layer V1: wiring of 26 changed nets
   layer V2: wiring of 26 changed nets
   layer V3: wiring of 20 changed nets
   layers changed: M1 V1 M2 V2 M3 V3 M4
   PASS every section but NETS is equal

The new wiring is 122 um on M2, 231 um on M3 and 128 um on M4 with 690
vias; M1 changes through the via landings on the cells' pins and the old
wiring removed. V4 to V9 and M5 to M9 are untouched, which sign-off's
``[frozen]`` confirms (``layers``).

The corner-spacing markers that the rounds turned into keep-outs, each
between a changed net and a held one:

.. code-block:: text

   round 1: M3 (11.322, 19.229) net5350 / eco14_pred_strict_n_ctrl
            M3 (15.390, 47.458) clknet_leaf_29_clk_regs / scan_q_2
            M2 (14.788, 57.978) _07575_ / u_pred.ram_rdata[31]
            M2 (34.115, 18.828) _00573_ / eco14_readback_d4_n
            M3 (43.866, 18.658) _17869_ / net4322
            M3 (41.526, 18.658) _07686_ / _17869_
   round 2: M3 (42.678, 18.221) _17869_ / _19093_
   round 3: none that the base lacks (148 in both, in the box
            [2400 1590 62076 77544] DBU)

Timing
------

``6_final_timing.rpt`` of release 1.4, one corner and one mode a session,
on the extraction of the patched wires, judged against the ECO margins:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  flop clk  SRAM clk  slew/cap
   func   SS           22.9        0.0       30.2        0.0      49.2      43.8         0
   func   FF          237.5        0.0       13.2        0.0      40.5      20.9         0
   func   TT          167.7        0.0       21.1        0.0      42.5      28.7         0
   shift  SS          459.4        0.0       30.2        0.0      49.2      43.8         0
   shift  FF          788.6        0.0       13.2        0.0      40.5      20.9         0
   shift  TT          668.3        0.0       21.1        0.0      42.5      28.7         0
   margins met: setup 22.9 ps (func SS, margin 5), hold 13.2 ps (func FF, margin 5),
   flop clock slew at TT 42.5 ps (at most 55), SRAM clock slew at TT 28.7 ps

The paths that the patch touched, before (1.3) and after (``make
patch_paths``, ``7_patch_paths.rpt``, func mode, ps):

.. code-block:: text

   net                                setup SS base  patched  hold FF base  patched
   _00087_                                    400.1    382.0          37.0     41.1
   _01085_                                    893.1    845.4          21.3     40.4
   _07356_                                    580.0    490.9          54.4     88.5
   _17869_                                    721.8    686.0          97.0    103.0
   _18031_                                    734.2    703.8          none     none
   _22263_                                    694.4    658.8         109.5    118.4
   eco14_ctrl_write                               -    658.8             -    138.8
   eco14_pred_strict_d                            -    658.8             -     95.9
   eco14_pred_strict_n_ctrl                       -    743.9             -    104.8
   eco14_readback_ctrl_n                          -    785.9             -    117.5
   eco14_readback_d4                              -    490.9             -     88.5
   eco14_readback_d4_n                            -    490.9             -     88.5
   eco14_way0_counter_not_three                   -    169.6             -    235.0
   eco14_way0_counter_zero                        -    175.8             -    242.2
   eco14_way0_limit                               -    127.8             -    175.4
   eco14_way1_counter_not_three                   -     97.6             -    252.2
   eco14_way1_counter_zero                        -    105.4             -    259.6
   eco14_way1_limit                               -     52.6             -    195.3
   scan_q_2                                  1007.8     52.6          18.1     41.8
   u_pred.ram_rdata[0]                        149.0    148.4         122.4    122.0
   u_pred.ram_rdata[1]                        150.1    149.2         124.5    125.5
   u_pred.ram_rdata[31]                       141.6    100.3         122.2    121.6
   u_pred.ram_rdata[32]                       144.6     97.6         126.7    126.2
   worst through the changed nets after the patch: setup 52.6 ps at SS, hold 40.4 ps at FF

The tightest touched path runs from the bit's flop through way 1's limit
(``spare_6_predictor_oai21x1_10``) and the decision to an entry's clock
gate, 52.6 ps above its requirement; way 1's counter nets lost 41 to 47 ps
of setup to the extra gate and the route to the spares, and kept 97 ps.
No buffer was added and no Vt swapped.

Sign-off
--------

``make signoff`` (``signoff run --record``) at b500106:

.. code-block:: text

   PASS  frozen       20 of 20 items passed
         note: clock_tree: frozen.except allows 2 changes
         note: placement: frozen.except allows 1 changes
   PASS  equiv, rtl, gatesim, drc, lvs, routing, slack, clocks, power, ir, ...
   N/A   lock (no ../shared beside the clone), antenna, rebuilt, levels, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lsu_early: 28 passed

   frozen figures: cells_added 1, cells_removed 1 (the renamed flop),
   cells_resized 0, cells_moved 0, nets_rerouted 26

``make release`` (``signoff run --release``) on the same database:
``SIGNOFF PASS lsu_early: 29 passed``.

The recorded figures changed against release 1.3 in ``synth_cells`` (the
resynthesized new RTL, 25,838 against 26,289 for the base RTL),
``excepted_endpoints`` (1,448 against 1,444), ``timed_endpoints`` (30,694
against 30,692), ``wire_length_um`` (327,161 against 326,881), hold
(13.16 ps against 13.17 ps) and power (58.1308 mW against 58.1303 mW).

Own checks in the same ``make signoff``: ``check_withdrawn`` on the
resynthesized and final netlists, ``check_spares`` (246 of 246 spares left
in place, unloaded and tied) and its fault case, ``scan_shift_sim``
(8 chains, 7,054 flops, 1,249 shift cycles), ``xprop_rtl``,
``xprop_netlist``, ``physical_checks`` (SLVT 6.8%, port registers 42.4 ps
off the mean), ``patch_paths``, the hand-off views with ``check_handoff.py``
(38 of 38) and its six fault cases, and ``base_check_fault`` (failed on the
altered DEF as expected) passed. ``patch_layers`` failed at b500106: its
DEF reader compared the component list as text, and the renamed flop is
written elsewhere in it. At a79ae2b, which compares the components as a
set, ``make patch_layers`` and ``make patch_layers_fault`` passed on the
same database (the report above, and the moved-cell copy failing with
"section COMPONENTS differs").

The clone's databases from ``7_patch.def`` to ``6_final.def`` and
``6_final.v`` are byte for byte those of the development build of the same
commit in the project folder.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (``2026-12-22-release-1.3``)
     - 1.4
   * - Placed cells, area
     - 33,462, 5,399.8 um2
     - the same cells in the same places
   * - Spare cells
     - 259
     - 246 (13 used)
   * - Utilization
     - 57.8%
     - 57.8%
   * - Setup at SS, FF, TT (func)
     - +22.9, +237.5, +167.7 ps
     - +22.9, +237.5, +167.7 ps
   * - Hold at SS, FF, TT (func)
     - +30.2, +13.2, +21.1 ps
     - +30.2, +13.2, +21.1 ps
   * - Flop and SRAM clock slew at TT
     - 42.5, 28.7 ps
     - 42.5, 28.7 ps
   * - Wire, vias
     - 326,881 um, 372,065
     - 327,161 um, 372,339
   * - Power (workload, TT), IR drop
     - 58.13 mW, 2.06%
     - 58.13 mW, 2.06%
   * - Layers changed
     - (base)
     - M1, V1, M2, V2, M3, V3, M4

.. image:: 2026-12-23-release-1.4.png
   :alt: Routed layout of release 1.4 with the macros outlined and named
