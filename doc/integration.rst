Integration notes
=================

These notes are for the core integration team that places four copies of
``lsu_early`` in the efficiency-core cluster. Port behaviour is in
doc/interface.rst and the implementation in doc/plan.rst.

Bank mapping
------------

The data cache was rebanked from one 256x128 macro per way onto two 256x64
macros per way, so every way is split into an even and an odd doubleword
bank on physical address bit 3. The load-to-use latency is unchanged at five
core cycles.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Use
   * - 35:12
     - Tag, held in the way's ``fakeram7_64x28``
   * - 11:6
     - Set index, tag macro address
   * - 11:4
     - Bank address (row of the ``fakeram_256x64``)
   * - 3
     - Bank select: 0 even bank, 1 odd bank
   * - 2:0
     - Byte within the doubleword

.. list-table::
   :header-rows: 1

   * - Way
     - Even bank instance
     - Odd bank instance
     - Tag instance
   * - 0
     - ``u_data.u_bank_w0_even.u_ram``
     - ``u_data.u_bank_w0_odd.u_ram``
     - ``u_tags.u_tag_w0.u_ram``
   * - 1
     - ``u_data.u_bank_w1_even.u_ram``
     - ``u_data.u_bank_w1_odd.u_ram``
     - ``u_tags.u_tag_w1.u_ram``
   * - 2
     - ``u_data.u_bank_w2_even.u_ram``
     - ``u_data.u_bank_w2_odd.u_ram``
     - ``u_tags.u_tag_w2.u_ram``
   * - 3
     - ``u_data.u_bank_w3_even.u_ram``
     - ``u_data.u_bank_w3_odd.u_ram``
     - ``u_tags.u_tag_w3.u_ram``

A load reads the addressed bank of all four ways in parallel, so four data
macros and four tag macros are active per access. A fill beat or a victim
slot covers 16 bytes, one doubleword from each bank of the way at the same
bank address. The predictor is ``u_pred.u_pred_ram.u_ram``.

The withdrawn ``fakeram_256x128`` is removed from the memory set that the
flow reads, and the build stops if any netlist instantiates it.

Clocks and resets
-----------------

``clk`` enters at the middle of the west edge and ``hclk`` on the south edge
beside the AHB pins. The two are asynchronous, and every crossing inside the
block goes through a two-flop synchronizer with held data. ``rst_n`` and
``hresetn`` are synchronous to their own clocks and are registered once at
their pins. Each can be asserted alone.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every
port is driven by, or drives, a ``BUFx2_ASAP7_75t_R`` with 4 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Input delay
     - Output delay
   * - West
     - ``win_``, ``iss_``, ``trn_``, ``rst_n``
     - 470 ps
     - 470 ps
   * - East
     - ``res_``, ``early_``, ``wb_``
     - 470 ps
     - 530 ps
   * - North
     - ``miss_``, ``fill_``, ``vic_``
     - 640 ps
     - 640 ps
   * - South
     - AHB-Lite
     - 1.25 ns of ``hclk``
     - 1.25 ns of ``hclk``
   * - South
     - ``scan_`` (shift mode)
     - 4.0 ns
     - 4.0 ns

Power
-----

The block's supply pins are the M8 and M9 straps. Static IR drop inside the
block is held to 2.5% of the supply per rail with 2.0 mW per data bank,
0.6 mW per tag macro and 1.2 mW for the predictor macro. The level above
must add its own drop to the block's.
