2026-12-22-patch-trial: first builds of the release 1.4 patch
=============================================================

Development builds of the metal-only stage (``make patch_final``) in the
project folder, on the release 1.3 base rebuilt in a clean clone of
95b87c7 (``make final``, ``make base_check``: both hashes of
``flow/base-1.3.sha256`` matched) and copied into the project's build
folder, where the base flow synthesized again from ``base/1.3/rtl`` and
wrote the same ``1_synth.v``. The flow scripts were not yet committed; the
two tries below decided the placement of the bit's flop and the gates of
each predictor way that ``metal_patch.py`` now uses (b074ea0 and later).

Both tries found the same nets by simulation: the inverse of the CTRL
write (``_22263_``), ``core_rst_n`` inverted (``_19088_``),
``held_wdata_q[4]`` inverted (``_01085_``), a served read (``_18025_``),
the CTRL word (``_18031_``), the next state of ``read_data_q[4]``
(``_07356_``), three root nets of the predictor's decision of both ways
(``_15706_``, ``_20838_``, ``_21018_``), and the counter pins in their cone
(4 of way 0, 6 of way 1). The rule-check rounds left no marker that the
base lacks (first try: 6, then 1, then 0 new corner-spacing markers;
second try: 2, then 0), and the changed layers were M1 to M4 with V1 to
V3.

First try: the flop in the ``ahb`` cluster
------------------------------------------

``spare_3_ahb_flop_clk`` held the bit beside the CTRL gates, and its QN
drove the CTRL gates and, 50 um away, each way's ``NOR2``:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  flop clk  SRAM clk  slew/cap
   func   SS         -139.4    -2251.0       30.2        0.0      49.2      43.8         6
   func   FF          237.5        0.0       13.2        0.0      40.5      20.9         0

   spare_3_ahb_flop_clk/QN (SDFHx1)   fanout 5, 19.7 fF, slew 320.1 ps, 202.1 ps
   spare_6_predictor_nor2x1_4/Y       118.6 ps
   spare_6_predictor_ao22x1_5/Y        81.5 ps
   ... to u_entries.g_entry[8].u_field_gate.u_icg/ENA, slack -139.4 ps

The path ends at an entry's clock gate, which is clocked about 200 ps
earlier than the flops (clock gating check), so the decision has the
block's tightest paths. The flop moved beside the decision, with a spare
``BUFx4`` of its cluster driving the wire to the CTRL gates.

Second try: the flop by the decision, NOR2, NOR2 and AO22
---------------------------------------------------------

``spare_4_predictor_flop_clk`` with ``spare_4_predictor_bufx4_12``; each
way still computed ``k = NOR2(QN, NOR2(c1, c0))`` and
``x = AO22(c1, c0, k, k)``:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  flop clk  SRAM clk  slew/cap
   func   SS           -9.6      -25.6       30.2        0.0      49.2      43.8         0
   func   FF          237.5        0.0       13.2        0.0      40.5      20.9         0

   spare_4_predictor_flop_clk/QN (SDFHx1)   fanout 4, 7.2 fF, slew 123.1 ps, 132.6 ps
   spare_6_predictor_nor2x1_4/Y              50.9 ps
   spare_6_predictor_ao22x1_5/Y              71.9 ps
   ... to u_entries.g_entry[8].u_field_gate.u_icg/ENA, slack -9.6 ps

The limit is now ``x = OAI21(A1 = QN, A2 = NOR2(c1, c0), B = NAND2(c1, c0))``
("counter is 3, or strict and not 0"), so the bit passes one gate on its
way to the decision, and the counter two.

Third try: sign-off's equivalence proof
---------------------------------------

The second try's layout, with the limit as above, met the ECO margins
(setup +22.9 ps at SS, hold +13.2 ps at FF, the base's own figures), and a
development ``signoff run`` passed every check but three: ``equiv`` and
``rtl`` failed on some two thousand registers, and ``record`` read 1,448
excepted endpoints against the 1,444 recorded for release 1.3 (``make
signoff`` records the new figures). ``frozen`` passed all 19 items, and
``routing``, ``drc`` and ``lvs`` passed.

The proofs did not partner the bit's flop with the RTL register: until a
CTRL write sets it, it behaves like every unused spare flop. With the flop
renamed to the register's name in the resynthesized netlist
(``pred_strict$_SDFFE_PN0P_``), ``equiv`` partnered every register and
failed only ``pred_strict``'s next state. Simulating that next state in both
netlists over all 2^17 values of the registers it reads found two values
that differ: with ``held_word_q`` at 7, a write served and ``core_rst_n``
high, the patched flop cleared. The net taken as "reset" (``_19088_``)
had matched the inverse of ``core_rst_n`` on all 4,096 random patterns,
but is not that inverse. ``metal_patch.py`` now takes a CTRL-side net only
if the registers it reads are among its function's and it equals the
function on all their values; it took ``_00087_`` for reset, and on that
patched netlist (before its route) ``equiv`` and ``rtl`` both passed.
