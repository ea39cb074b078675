2026-12-23-checks: utilization at floorplan and stand-alone hand-off SDCs
=========================================================================

Two own checks held less than doc/flow.rst and doc/integration.rst said.
``check_floorplan`` judged the core size, aspect and ``CORE_UTILIZATION``
setting against the database built from them, so any netlist on the fixed
core passed, and the hand-off SDCs were copies of the flow's, which source
the sign-off helper by its installed path and pick their reference register
with ``at_mean_arrival`` on whatever database is loaded. Neither fix moves a
netlist or a layout.

The run was made in the project folder on a new machine with an empty
``build/``, at the committed thread counts: ``make signoff`` (release 1.4)
and ``make grade_final`` side by side, then ``make grade_handoff``,
``make grade_check_handoff_fault``, ``make grade_check_floorplan`` and
``make check_floorplan`` on the base. The grade's hand-off ran at aeb809e,
and the 1.4 hand-off and its fault cases ran inside ``make signoff`` at
c76f968, which only rewords one message of ``check_handoff.py``.
``.ci/run`` on a clean clone of aeb809e passed in 18 min 13 s.

Databases
---------

``base_hash.py check`` read ``PASS build/lsu_early/6_final.def matches
flow/base-1.3.sha256`` and the same for ``6_final.v``, sign-off read
``SIGNOFF PASS lsu_early: 29 passed`` with the lock compared, and ``make
signoff`` printed "every step passed". The grade wrote ``6_final.def`` and
``6_final.v`` with the SHA-256 of run ``2026-12-23-release-2.0``
(194dc00f... and 49bb3b14...) and the same final timing report (setup
+19.6 ps at SS, hold +15.2 ps at FF). ``make grade_signoff`` then read
``SIGNOFF PASS lsu_early_950: 29 passed`` with the lock compared and
printed "every step passed", with the grade's hand-off and fault cases run
again at c76f968. ``make release`` and ``make grade_release`` read
``SIGNOFF PASS lsu_early: 30 passed`` and ``SIGNOFF PASS lsu_early_950: 30
passed``. Both layout pictures are byte for byte those of the release
runs.

.. image:: 2026-12-23-release-2.0.png
   :width: 640

Utilization at floorplan
------------------------

The item now compares the utilization measured on ``2_floorplan.odb``
(cell and macro area over the core, taps left out) with 53% and fails it
beyond one point. A copy of the base floorplan grown with 657 unplaced
``DECAPx10`` cells to 54.20% fails it (``check_floorplan_utilization_fault``,
in CI).

.. list-table::
   :header-rows: 1

   * - Database
     - At floorplan
     - Placed
     - Verdict
   * - Release 1.3 base (release 1.4 layout)
     - 53.17%
     - 54.23%
     - PASS, 17 of 17
   * - 950 MHz grade
     - 53.98%
     - 54.72%
     - PASS, 17 of 17
   * - Base grown by the fault case
     - 54.20%
     - not placed
     - FAIL ``floorplan_utilization`` (+1.20 points)

The grade starts 0.81 points above the base, from its larger synthesis,
and stays within the bound by 0.02 points.

Hand-off SDCs
-------------

``handoff_sdc.tcl`` reads each mode and corner as sign-off does and rewrites
``write_sdc``'s reference pins as numbers. The reference registers it took
are those that sign-off names as ``nearest`` in
``build/signoff/full/timing`` for release 1.4 at SS and FF (compared by
reading both, not by a check).

.. code-block:: text

   release 1.4   SS  clk  u_pipe.g_replay[2].data_q[29]$_DFFE_PP_/CLK   392.8438 early, 455.5477 late
                     hclk u_ctrl.phase_word_q[6]$_DFFE_PP_/CLK           94.6649 early, 112.0207 late
                 FF  clk  u_miss.held_valid_q[2]$_SDFF_PN0_/CLK          207.7924 early, 237.5074 late
                     hclk u_ctrl.held_wdata_q[24]$_DFFE_PP_/CLK          50.1914 early,  59.0915 late
   950 MHz       SS  clk  u_entries.entry_addr[523]$_DFF_P_/CLK          419.3849 early, 482.2980 late
                     hclk u_ctrl.held_wdata_q[18]$_DFFE_PP_/CLK          87.5274 early, 103.7674 late
                 FF  clk  u_entries.g_entry[8].data_q[45]$_DFF_P_/CLK    218.2738 early, 251.0009 late
                     hclk ahb_rst_n$_DFF_P_/CLK                           46.2689 early,  54.5551 late

``check_handoff.py`` then read each SDC with the hand-off netlist and SPEF
in ``sta``. Excerpt for release 1.4 (the grade read the same items, with a
largest difference of 0.0020 ps):

.. code-block:: text

   PASS sdc_standalone/func_slow: clocks ['clk', 'hclk'], numbers only
   PASS sdc_timer/func_slow: read with the netlist and SPEF, 955 ports, every port with its delay
   PASS sdc_budgets/func_slow: 955 port slacks as closed (largest difference 0.0002 ps)
   PASS sdc_budgets/shift_fast: 955 port slacks as closed (largest difference 0.0005 ps)
   check_handoff: PASS, 50 passed, 0 failed
   FAIL sdc_standalone/func_slow: clocks ['clk', 'hclk'], reads or asks for what the hand-off does not hold: ['/opt/', 'source']
   check_handoff failed on sdc_sources_helper as expected

On a copy with the two delays of ``win_valid`` removed, the timer item read
``FAIL sdc_timer/func_slow: 1 input ports without a delay; win_valid``
(run by hand, not a make target).

Not run
-------

- No timer other than OpenSTA has read the hand-off SDCs.
