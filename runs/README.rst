Runs
====

One row per run of the flow that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C) with estimated placement parasitics and ideal
clocks, unless the row says otherwise. SRAM timing rests on a typical-only
Liberty with a 10% derate, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
   * - `2026-12-19-place-e16 <2026-12-19-place-e16.rst>`_
     - 46dff36 (RTL), flow uncommitted
     - placement repair
     - +2.7
     - 0
     - +19.7, ideal clocks
     - not routed
     - not run
     - 4,344
     - 27,162
   * - `2026-12-20-place-e20 <2026-12-20-place-e20.rst>`_
     - 21f5916
     - placement repair
     - +3.6
     - 0
     - +19.8, ideal clocks
     - not routed
     - not run
     - 4,728
     - 29,066
   * - ci-38fc322
     - 38fc322
     - placement repair (``.ci/run``, clean checkout, 8 threads)
     - +0.5
     - 0
     - +19.6, ideal clocks
     - not routed
     - not run
     - 4,756
     - 29,309
   * - `2026-12-20-cts <2026-12-20-cts.rst>`_
     - 4c1a3cb
     - clock tree and repair at both corners; global routing stopped
     - +2.1
     - 0
     - +9.4 after repair
     - 565 (M6 456) at 0.25 adjustment, 16 at 0.10
     - not run
     - 5,309
     - 33,101
   * - `2026-12-20-cts <2026-12-20-cts.rst>`_ (grid fix)
     - 8dcc1da, cc90caa
     - global route and repair (-53 ps, hold +6.3 ps after it); detailed route not finished
     - -65.0 (global-route parasitics)
     - -2,050
     - -14.8 (global-route parasitics)
     - 0
     - not run
     - not recorded
     - not recorded
   * - `2026-12-20-signoff <2026-12-20-signoff.rst>`_
     - 33f2aeb (RTL), 333f9b6 (flow)
     - ``make signoff`` from a clean checkout: two detailed-routing
       iterations, ECO stopped (``ECO=0``), GDS, SIGNOFF FAIL (22 passed,
       slack, electrical, routing, DRC and LVS failed)
     - -170.3 (extracted); -52.2 on global-route parasitics
     - -6,241 over 122 endpoints (extracted)
     - -37.9 (extracted, FF)
     - 0 (M2 0.50, M3 0.30, M4 0.15, above 0.10)
     - 1,654 router markers, 65 LVS shorts
     - 5,377 (routed)
     - 33,598 (routed; 29,234 placed)
   * - `2026-12-20-floorplan <2026-12-20-floorplan.rst>`_
     - 33f2aeb (RTL), fdac978 (flow)
     - global route and two repair rounds; detailed-routing trial stopped
       in its third iteration
     - -20.1 (fresh global route after repair); -85.2 before repair
     - -51 over 8 endpoints
     - -6.5 (global-route parasitics, FF)
     - 0
     - 9,963 then 1,133 router markers after iterations 0 and 1
     - 4,727 (placed)
     - 28,885 (placed)
   * - 2026-12-20-rtl-grt
     - 109d14a
     - global route and two repair rounds, RTL with flop-started slot
       arbitration and per-way address registers
     - -18.3 (fresh global route after repair); -73.0 before repair
     - -43
     - -15.2 (scan input of ``stage2_addr[13]``, FF)
     - 0
     - not run
     - 4,801 (placed)
     - 29,507 (placed)
   * - 2026-12-20-validation-grt
     - de0f71a (reverted in 61d9253)
     - global route and two repair rounds, with the carry-free validation
       compare
     - -45.9 (fresh global route after repair; store-buffer and H-stage
       data paths); validation endpoints +5 to +27
     - -1,334
     - -8.6
     - 0
     - not run
     - 5,055 (placed)
     - 31,973 (placed)
   * - `2026-12-20-final <2026-12-20-final.rst>`_
     - 109d14a (RTL), 44a028d to routing, 049a0cb for the ECO and sign-off
     - clean clone to GDS: detailed route to 0 markers in five iterations,
       ECO on 199 nets, SIGNOFF FAIL (22 passed; open routing, DRC and TT
       clock slew; slack, electrical and LVS only on stale pending rows)
     - +17.2 (extracted); -15.4 on a fresh global route after repair
     - 0
     - +4.6 (extracted, FF)
     - 0
     - 0 router markers after routing; 21 corner-spacing markers after
       the ECO, 7 deck errors
     - 5,241 (routed)
     - 31,984 (routed; 29,507 placed)
   * - `2026-12-20-eco-rounds <2026-12-20-eco-rounds.rst>`_
     - 44a028d routed database, ECO scripts of 8c41fe5 and after
     - ECO trials on the routed database: clock leaf buffers, check and
       second routing round against held wires
     - +16.7 (extracted, trial 9)
     - 0
     - +2.6 (extracted, FF)
     - 0
     - 25 corner-spacing markers against held nets after one round, 21 to
       23 after a second
     - not measured
     - 111 new cells in the ECO
   * - `2026-12-20-release <2026-12-20-release.rst>`_
     - 109d14a (RTL), 8c41fe5 to routing, 5386b16 for the ECO, sign-off and
       hand-off (release 1.0)
     - clean clone to GDS and hand-off views: SIGNOFF OPEN (26 passed; open
       routing and DRC), TT clock slew now passes
     - +17.2 (extracted)
     - 0
     - +2.6 (extracted, FF)
     - 0
     - 0 router markers after routing; 24 corner-spacing markers after
       the ECO, 8 deck errors
     - 5,243 (routed)
     - 31,995 (routed)
   * - `2026-12-20-eco-rounds <2026-12-20-eco-rounds.rst>`_, full route
     - 5386b16 ECO database, routed again by hand
     - full detailed route of the ECO's result from its guides, final views
       and sign-off in a scratch clone: SIGNOFF PASS (29 passed)
     - +9.2 (sign-off)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 router markers, sign-off routing and DRC pass
     - 5,243 (routed)
     - 31,995 (routed)
   * - `2026-12-21-signoff <2026-12-21-signoff.rst>`_
     - 109d14a (RTL), 1a5344c (release 1.1)
     - clean clone to GDS and hand-off views with the ECO's full route:
       SIGNOFF PASS (28 passed), every own script passed
     - +8.0 (extracted)
     - 0
     - +2.8 (extracted, FF)
     - 0
     - 0 router markers after routing and after the ECO, 0 deck errors
     - 5,240 (routed)
     - 31,988 (routed)
   * - `2026-12-21-cts-repeat <2026-12-21-cts-repeat.rst>`_
     - ef46569, ``cts.tcl`` by hand
     - clock-tree stage only, 17 runs in several clones and settings: two
       outcomes, traced to ``optimize_mirroring``; the mirroring in a
       session of its own repeated in every folder tried
     - -48.1 (placement estimate)
     - -214.8
     - +3.3 (FF, estimate)
     - not routed
     - not run
     - not taken
     - not taken
   * - `2026-12-21-release <2026-12-21-release.rst>`_
     - 109d14a (RTL), b342d78 (release 1.2)
     - clean clone to GDS and hand-off views, ECO repair beyond the margins
       and full route, margins met: SIGNOFF PASS (28 passed), release bars
       SIGNOFF PASS (29 passed)
     - +13.8 (extracted)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 router markers after routing and after the ECO, 0 deck errors
     - 5,272 (routed)
     - 32,275 (routed)
   * - `2026-12-21-release-repeat <2026-12-21-release-repeat.rst>`_
     - 109d14a (RTL), a6606d7 (release 1.2)
     - release clone moved to a6606d7 (margins and final timing one corner
       and one mode a session): ECO, final, SIGNOFF PASS (28 passed),
       release bars SIGNOFF PASS (29 passed), databases equal to
       2026-12-21-release; a second clean clone through the final stage,
       same final netlist and DEF
     - +13.8 (extracted)
     - 0
     - +5.1 (flow and sign-off, FF)
     - 0
     - 0 router markers after routing and after the ECO, 0 deck errors
     - 5,272 (routed)
     - 32,275 (routed)
   * - `2026-12-22-release-1.3 <2026-12-22-release-1.3.rst>`_
     - 109d14a (RTL), 12fcc24 (release 1.3)
     - clean clone, plain ``make signoff``: 259 spare cells, tree leaves
       split at 45 ps; first try at d58f427 missed the 13 ps base setup
       margin (+10.0 ps); at 12fcc24 the ECO met 13 and 8 ps: SIGNOFF
       PASS (28 passed), release bars SIGNOFF PASS (29 passed), own
       checks and hand-off passed
     - +22.9 (extracted)
     - 0
     - +13.2 (sign-off, FF)
     - 0
     - 0 router markers after routing and after the ECO, 0 deck errors
     - 5,400 (routed)
     - 33,462 (routed)
   * - `2026-12-22-patch-trial <2026-12-22-patch-trial.rst>`_
     - 95b87c7 (base), patch scripts uncommitted
     - development builds of the 1.4 patch on the rebuilt 1.3 base: the
       flop by the CTRL gates missed setup by 139.4 ps, NOR2 then AO22
       after it by 9.6 ps; a net found by random patterns alone failed
       the equivalence proof
     - -139.4, -9.6, then +22.9 (extracted)
     - -2,251.0, -25.6, 0
     - +13.2 (FF)
     - 0
     - 0 router markers; 6, 2 and 7 corner-spacing markers turned into
       keep-outs by the rule-check rounds
     - 5,400 (routed)
     - 33,462 (routed)
   * - `2026-12-23-release-1.4 <2026-12-23-release-1.4.rst>`_
     - b500106 (release 1.4; a79ae2b for ``patch_layers``)
     - clean clone, plain ``make signoff``: 1.3 base from
       ``base/1.3/rtl`` held to its hashes, 13 spares and 26 nets patched
       on M1 to M4 and V1 to V3; SIGNOFF PASS with ``[frozen]``, equiv
       and rtl; release bars passed
     - +22.9 (extracted); +52.6 through the changed nets
     - 0
     - +13.2 (FF); +40.4 through the changed nets
     - 0
     - 0 router markers, 0 deck errors, no rule-check marker that the
       base lacks
     - 5,400 (routed)
     - 33,462 (routed)
   * - `2026-12-23-grade-place <2026-12-23-grade-place.rst>`_
     - 732f445 (A, B), b340d58 (C)
     - 950 MHz grade at 1.052 ns through placement: Kogge-Stone carry
       trees and a delay-balancing ABC script (A), LVT first (B, not
       kept), release 1.4's pins (C); C on to global route at -0.7 ps
     - +6.5 (A), +2.4 (B), +11.4 (C)
     - 0
     - +19.8, ideal clocks (C)
     - 0 at global route (A, C)
     - not run
     - 4,906.5 (C)
     - 30,493 (C)
   * - `2026-12-23-release-2.0 <2026-12-23-release-2.0.rst>`_
     - 2b6f7e1, then ec4eede (release)
     - two clean clones beside the project folder: release 1.4 rebuilt to its
       hashes and signed off again (lock compared), then the 950 MHz grade:
       SIGNOFF PASS (29), release bars SIGNOFF PASS (30), own checks and
       hand-off passed at ec4eede; at 2b6f7e1 all but the grade's
       four-state RTL run, which could not read its file list
     - +19.6 (extracted, SS)
     - 0
     - +15.2 (sign-off, FF)
     - 0
     - 0 router markers, 0 deck errors
     - 5,695.6 (routed)
     - 36,327 (routed)
   * - `2026-12-23-checks <2026-12-23-checks.rst>`_
     - aeb809e
     - release 1.4 (``make signoff``, every step passed) and the 950 MHz
       grade rebuilt on a new machine and signed off again (SIGNOFF PASS
       29, release bars 30, each); utilization at floorplan 53.17% (base), 53.98% (grade);
       stand-alone hand-off SDCs, ``check_handoff.py`` 50 of 50 on both
     - +22.9 (1.4), +19.6 (grade), extracted, SS
     - 0
     - +13.2 (1.4), +15.2 (grade), FF
     - 0
     - 0 router markers, 0 deck errors
     - as run 2026-12-23-release-2.0
     - as run 2026-12-23-release-2.0
