lsu_early specification
=======================

``lsu_early`` is the load early-issue backend of the efficiency core. It takes
loads and stores from the in-order issue stage on the west, executes them
against a 16 KB L1 data cache and returns load results to the integer cluster
on the east. Loads that the readiness predictor flags are also executed
early, in load-pipe slots that in-order work leaves idle. Their data waits in
the preload result buffer until the load reaches in-order issue, where the
check queue validates it or sends the load through the pipe. Line fills come
from the L2 on the north and victims go back there. Predictor controls and
event counters sit behind a 32-bit AHB-Lite slave on the south. The
behaviour at the ports is given in doc/interface.rst, and this note gives the
implementation behind it.

The training and replay rules follow "Inspex: a lightweight
speculative-execution microarchitecture that improves in-order processor
performance", sections 3.2 to 3.4.

Load pipeline
-------------

Every stage advances every cycle. Only the west input register (I) can hold
an op, so a stall never reaches a stage past I.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register loaded at edge
     - Work in the cycle before that edge
   * - I
     - n
     - ``iss_`` captured into the west input register
   * - A
     - n+1
     - Address add, alignment, store-address check, validation, slot
       arbitration
   * - M
     - n+2
     - Macros capture the address: four tags and the addressed bank (bit 3)
       of all four ways
   * - H
     - n+3
     - Tag compare and parity, way select, store-buffer forward, miss
       detection, store byte merge
   * - L
     - n+4
     - Align and sign extend, preload buffer write for early ops
   * - O
     - n+5
     - East output register drives ``res_``

A load captured at edge n therefore has its result in the ``res_`` register
at edge n+5, which is the five-cycle load-to-use. A validated early load
skips the pipe and has its data in the ``early_`` register at edge n+2.

Slot priority at A is miss handling (victim reads, fill writes, tag writes,
the missing op and its replay queue), then a forced store-buffer drain, then
the in-order op, then the oldest waiting early op.

Units
-----

Each unit is one module in rtl/, and each memory, clock gate and
synchronizer sits behind a wrapper of its own.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``lsu_early``
     - Top: port registers, reset registers, unit instances
   * - ``lsu_pipe``
     - Slot arbitration, address generation, stage registers A to O,
       squash and replay control
   * - ``lsu_early_entries``
     - Speculative queue, check queue and preload result buffer
   * - ``lsu_predictor``
     - Readiness predictor around one ``fakeram7_128x64``
   * - ``lsu_tag_array``
     - Four ``fakeram7_64x28`` tag macros, compare and parity
   * - ``lsu_data_array``
     - Eight ``fakeram_256x64`` banks and way select
   * - ``lsu_aligner``
     - Byte select and sign extension
   * - ``lsu_store_buffer``
     - Two-entry store buffer with forwarding
   * - ``lsu_miss_unit``
     - Miss sequence, replay queue, victim buffer, fill writes, pseudo-LRU
   * - ``lsu_ctrl``
     - AHB-Lite slave, four-phase handshake, registers and counters
   * - ``lsu_sram_bank``, ``lsu_sram_tag``, ``lsu_sram_pred``
     - SRAM wrappers
   * - ``lsu_clock_gate``
     - Clock gate wrapper around ``ICGx1_ASAP7_75t_R``
   * - ``lsu_sync``
     - Two-flop synchronizer

Macro instance names in the flattened netlist are fixed, because the
floorplan finds the macros by them:

- ``u_data.u_bank_w<W>_even.u_ram`` and ``u_data.u_bank_w<W>_odd.u_ram`` for
  way W = 0 to 3,
- ``u_tags.u_tag_w<W>.u_ram`` for way W = 0 to 3,
- ``u_pred.u_pred_ram.u_ram``.

Unit interfaces
~~~~~~~~~~~~~~~

The top registers ``rst_n`` and ``hresetn`` once at their pins, and every
unit uses the registered reset of its clock (``core_rst_n``, ``ahb_rst_n``).
In the tables below, "comb" means that the output is valid in the same cycle
as the inputs that produce it.

``lsu_early_entries`` (parameter ``EARLY_ENTRIES``, ``IDX_W =
$clog2(EARLY_ENTRIES)``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``win_valid``, ``win_tag``, ``win_pc``, ``win_base_reg``,
       ``win_base``, ``win_offset``, ``win_size``, ``win_signed``,
       ``win_flush``
     - in
     - From the west input registers (window load captured at edge w)
   * - ``lookup_valid``, ``lookup_pc[35:1]``
     - out
     - To the predictor in the cycle after edge w
   * - ``predict_ready``
     - in
     - From the predictor in the cycle after edge w+1
   * - ``early_en``
     - in
     - ``CTRL.EARLY_EN``
   * - ``wb_valid[2:0]``, ``wb_reg[14:0]``
     - in
     - From the east input registers
   * - ``issue_valid``, ``issue_idx``, ``issue_gen``, ``issue_addr[35:0]``,
       ``issue_size``, ``issue_signed``
     - out, comb
     - Oldest waiting, unflagged entry
   * - ``issue_grant``
     - in, comb
     - The pipe takes that early op into A at the next edge
   * - ``result_valid``, ``result_idx``, ``result_gen``, ``result_ok``,
       ``result_data[63:0]``
     - in
     - Outcome of an early op at L: data (ok) or failed
   * - ``store_valid``, ``store_dword[35:3]``
     - in, comb
     - A store at A in this cycle
   * - ``check_valid``, ``check_tag``, ``check_addr[35:0]``, ``check_size``,
       ``check_signed``, ``check_dst``, ``check_block``
     - in, comb
     - An in-order load leaves I for A in this cycle. ``check_block`` is
       high when the pipe refuses validation (collision, same destination
       in flight, flush or squash)
   * - ``check_hit``
     - out, comb
     - The load is validated and must not enter the pipe
   * - ``early_valid``, ``early_tag``, ``early_dst``, ``early_data``
     - out
     - The ``early_`` port registers
   * - ``fail_valid``, ``fail_pc[35:1]``
     - out
     - Predictor failure report
   * - ``event_alloc``, ``event_valid``, ``event_fail``
     - out
     - Counter events (one-cycle pulses)

An early op carries its index and generation bit down the pipe. The pipe
never drops it: a squashed or missing early op reaches L marked failed, so
each granted early op gives exactly one ``result_valid``.

``lsu_predictor``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``lookup_valid``, ``lookup_pc[35:1]``
     - in
     - Lookup request, cycle c
   * - ``predict_ready``
     - out, comb
     - Result in cycle c+1 (0 when the lookup did not get the port)
   * - ``train_valid``, ``train_pc[35:1]``
     - in
     - Training report from the ``trn_`` input registers
   * - ``train_en``
     - in
     - ``CTRL.TRAIN_EN``
   * - ``fail_valid``, ``fail_pc[35:1]``
     - in
     - Failure report
   * - ``flush_start``
     - in
     - One-cycle pulse from ``CTRL.PRED_FLUSH``
   * - ``sweep_busy``
     - out
     - The reset or flush sweep is running
   * - ``event_drop``
     - out
     - A report was dropped on a full queue

``lsu_ctrl`` holds both clock domains of the AHB path:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``hclk``, ``ahb_rst_n`` and the AHB-Lite ports
     - in/out
     - AHB side
   * - ``clk``, ``core_rst_n``
     - in
     - Core side
   * - ``core_ready``
     - in
     - The core side is out of reset and its tag and predictor sweeps have
       ended
   * - ``early_en``, ``train_en``, ``flush_start``, ``par_inj``
     - out
     - ``CTRL`` bits (``flush_start`` is a pulse)
   * - ``flush_busy``
     - in
     - Predictor flush sweep running
   * - ``par_inj_used``
     - in
     - A tag write took the inverted parity
   * - ``event_load``, ``event_store``, ``event_miss``, ``event_victim``,
       ``event_alloc``, ``event_valid``, ``event_fail``, ``event_drop``,
       ``event_parity``
     - in
     - Counter events, one-cycle pulses in the core domain
