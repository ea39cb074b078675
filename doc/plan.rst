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

Faults are precise. The alignment of the op in I is known in the cycle
before its A edge, so the op captured at the next edge is already dropped:
its fields load I without the valid bit, and only a load's window cancel
still sees it. Dropping continues until a ``win_flush`` arrives after the
fault has been in the ``res_`` register. Two flops (``discard_q``,
``fault_reported_q``) hold this state, and none of it lies between I and A.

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
     - West and east port registers, slot arbitration, address generation,
       stage registers A to O, squash, replay queue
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
     - Miss sequence, victim buffer, fill writes, pseudo-LRU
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
     - An in-order load was captured at the last edge. ``check_block`` is
       high when the pipe refuses validation (collision, same destination
       in flight, flush, squash, or the load held at I)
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
     - A tag write took the inverted parity (registered)
   * - ``event_load``, ``event_store``, ``event_miss``, ``event_victim``,
       ``event_alloc``, ``event_valid``, ``event_fail``, ``event_drop``,
       ``event_parity``
     - in
     - Counter events, one-cycle pulses in the core domain

Early-load entries
------------------

``EARLY_ENTRIES`` entries are shared by the speculative queue, the check queue
and the preload result buffer. An entry is one index into three register
arrays, each placed next to its readers: the queue fields near the window
registers, the address and base-register fields of the check queue next to
the address adder, and the 64-bit preload data at the east end, where the
``early_`` register reads it.

An entry moves through free, waiting, issued and done, or ends failed. It
carries a generation bit that flips each time the entry is freed, and every
early op carries the index and generation of its entry down the pipe. An
outcome at L whose generation does not match is dropped, so an early op that
is still in the pipe when its entry is freed never writes the entry again.
An entry is not allocated while its early op is in the pipe, because a free,
a new allocation and a second free could otherwise all fall within the op's
trip and bring the bit back to the op's value. The workload run with seed 3
reached exactly that sequence before the rule was added.

The lookup takes two stages after the west input register. In the first the
predictor macro captures the set index, the address is added and its
alignment checked, and the base register is compared with the ``wb_`` lanes.
In the second the predictor's word is compared, the ``wb_`` lanes are compared
again, and the entry is written at the end of the cycle. From then on the
entry compares its base register with all three lanes every cycle. The
register check thus covers every write captured from the window load's own
edge until the entry is freed.

Only the registered register flag holds an early op back. The ``wb_``
compare of the current cycle stays out of the issue select, where it would
sit in front of the age matrix, the slot grant and the macro enables in one
cycle. An op granted in the cycle its base is written therefore runs with the
old base. Its entry is marked stale instead of issued and ends failed when
the op reaches L, so that it is neither validated nor counted as a predictor
failure, as if it had been held back. Validation still counts the ``wb_``
lanes of its own cycle.

Validation happens in the cycle after the in-order load is captured, while
it leaves the west input register. A load that is held there by an older op
is still checked, and its entry freed, but it is refused and runs in the
pipe. The tag is matched, the flags and the address, size and sign
are compared, and the entry with that tag is freed at the end of the cycle in
every case. A validated load's index is registered, and the preload data is
read through a mux in the next cycle into the ``early_`` register.

Data cache
----------

The cache is 16 KB, four ways, 64-byte lines and 64 sets. Each way is split
into an even and an odd doubleword bank on address bit 3, and each bank is
one ``fakeram_256x64`` addressed by bits 11:4. A load reads the addressed
bank of all four ways, so four of the eight banks are active per access.

Each way has one ``fakeram7_64x28`` tag macro indexed by bits 11:6. Its word
holds the 24-bit tag (bits 35:12), valid, dirty and an even parity bit over
those 26 bits. The spare bit is written as zero. Replacement is tree
pseudo-LRU, three bits per set in flops, with invalid ways first.

Stores read the tags and the four ways of their bank like a load, merge
their bytes into the hit doubleword at H and write the whole doubleword into
a two-entry store buffer. The buffer writes the bank, and sets dirty in the
tag of a clean line, in a slot that no other op uses. A store leaves A only
if the buffer's free entries outnumber the stores in M and H. Otherwise a
forced drain takes the slot and the store waits at I. Loads and stores
forward from the buffer at H by doubleword address and way.

Miss handling
~~~~~~~~~~~~~

The cache is blocking. A miss or tag parity error found at H is registered
with the op in the H register, and the squash follows in the next cycle. The
missing op and the younger in-order ops in the M and A registers go to a
three-entry replay queue in program order, the op at I is held, and
``iss_ready`` drops. Squashed early ops go on down the pipe as dead ops and
report a failure at L. For a miss the sequence is then:

#. The store buffer drains.
#. The victim is chosen, an invalid way first, else by pseudo-LRU. It is
   dirty if its tag says so, which includes a line that a drained store
   wrote.
#. A dirty victim waits until the victim buffer is empty.
#. The victim's tag is invalidated, and a dirty victim is read into the
   victim buffer in four slots, both banks of the way in each.
#. ``miss_`` sends the line address, once.
#. Each fill beat writes both banks of the way at its index. Beats that
   match no outstanding miss are accepted and dropped.
#. After the fourth beat the tag is written, and the replay queue, led by
   the missing op, and then the op held at I re-enter at A in program order.

Victim beats leave on ``vic_`` as soon as they are in the buffer. No early op
issues while a miss is handled.

A tag parity error in a valid way at H is handled like a miss without a
fill: the store buffer drains, the way is invalidated without a
write-back, the error is counted, ``STATUS.PARITY_ERR`` is set and the op
is replayed.

``CTRL.PAR_INJ`` sits in ``lsu_ctrl`` in the south-west corner. The pipe
registers the tag write that uses it, and ``lsu_ctrl`` clears the bit one
edge later, so that the clear does not wait for the slot arbitration of the
same cycle. The pipe blocks a second use in the cycle between, and one
arming inverts exactly one tag write.

Readiness predictor
-------------------

One ``fakeram7_128x64`` holds 128 sets of two ways, one set per word,
indexed by PC bits 7:1. Each way has a valid bit, a 28-bit tag (PC bits
35:8) and a 2-bit failure counter. With an LRU bit and an even parity bit
over the other 63 bits the word is full. The single port serves, in order,
the sweep, window lookups, and then training and failure updates, which
wait in a four-entry queue and take a read and a write of their set. A set
with bad parity reads as empty.

AHB registers and resets
------------------------

The AHB slave runs on ``hclk``. The control register and the event counters
live in the core domain and are reached through a four-phase request and
acknowledge handshake with two-flop synchronizers. The address, write flag
and write data are held in the ``hclk`` domain while the request is high, and
the read data in the ``clk`` domain while the acknowledge is high.

- ``rst_n`` alone clears the core domain, sweeps the tags (64 cycles) and the
  predictor (128 cycles) to invalid in parallel, and keeps ``win_ready``,
  ``iss_ready`` and ``fill_ready`` low until both sweeps end. Dirty lines and
  a partial victim transfer are lost. The AHB side sees the synchronized
  core-ready status fall, drops its request, ends a pending access with
  ERROR and answers ERROR until the core is ready again. After the sweep the
  core serves nothing until it has seen the request low.
- ``hresetn`` alone clears the AHB side and drops the request. The core side
  finishes a request it has already seen, lowers the acknowledge once it
  sees the request low, and keeps its registers. After its reset the AHB
  side starts nothing until it sees the acknowledge low, through a
  synchronizer that ``hresetn`` does not clear.

Decisions from the protocol models
----------------------------------

The AHB handshake, the L2 exchange and the pipeline were model-checked in
Murphi before their RTL (doc/models.rst). These rules came out of the runs
and are part of this specification:

- After ``hresetn`` alone the AHB side waits a quiet period of 8 ``hclk``
  cycles and then for the acknowledge low. A request cut by ``hresetn`` may
  still be served, since the held data and the core's read-data register are
  not reset.
- After ``rst_n`` alone the core-side request synchronizer starts at
  "request high", so the core serves nothing until it has sampled the
  request low after its reset. The 128-cycle sweep outlasts the crossings
  (about 20 ``clk`` cycles).
- The L2 accepts a new request only after every beat of its previous answer.
  Every miss request waits for a victim buffer that holds no other victim,
  clean victims included. Victim beats leave in order, and beat 0 starts a
  new victim. Fill beats are counted in a four-bit mask.
- A drained store-buffer entry stays in the buffer and still forwards until
  the edge after its bank write.
- The store admission rule of DR-4 also holds for ops leaving the replay
  queue, with a forced drain taking the slot of a store held back.
- At a miss, a drain already past A completes and retires its entry, and a
  drain at A is dropped with its entry kept. An in-order load squashed in
  the A register has already freed its early entry and later runs through
  the pipe.

Floorplan
---------

The die is a rectangle of about 2:1 with its long side west to east. Its
size followed from the synthesized netlist of the frozen RTL at a starting
utilization of 53%, and the floorplan script has held that outline since
(doc/flow.rst gives the derivation). For the frozen RTL the core is
204.336 x 100.440 um and the die 206.496 x 102.600 um (run
``2026-12-20-signoff`` in runs/).

- The eight banks form two rows of four, way w in column w. The even row is
  flush with the north core edge in orientation N and the odd row flush with
  the south edge in orientation FS. Both rows then have ``rd_out`` at the
  centre band and their address and clock pins at the die edge. Each bank has
  a channel of at least 13 um on its west side for its 139 pins.
- The tags, the A-stage address registers and the way select sit in the
  centre band between the rows, and read data flows east along it to the
  aligner, the preload buffer and the ``res_`` and ``early_`` registers.
- The bank and tag address registers have one copy per way
  (``u_pipe.g_way[W]``, flops ``bank_addr[8W+7:8W]`` and
  ``tag_addr[6W+5:6W]`` in the netlist), placed by its column, because one
  register for all eight banks over 120 um missed the M stage by 90 to
  110 ps. The copies carry a keep attribute, since synthesis merges equal
  registers.
- The predictor macro sits behind the window registers at the west, with its
  pins facing west. The AHB slave and the synchronizers take the south-west
  corner, and the scan pins share the south edge.
- North pins sit above the array and the east block and reach their logic on
  M5 to M7 over the macros, which block M1 to M4 only.

Clocking
--------

``clk`` enters at the middle of the west edge, and its tree runs as a trunk
along the centre band. The bank and tag macros need 50 ps of hold at their
inputs. They are clocked about 60 ps before the flops that drive them at the
fast corner, instead of adding hold buffers at some 800 macro pins. The
SRAMs have a typical view only, so their 50 ps of hold stays the same at the
fast corner while the tree's delays shrink to less than half, and a lead of
60 ps set at the slow corner left only -19 to +42 ps at the fast one (DR-1).
The lead is therefore set at the fast corner, which makes it roughly twice
as large at the slow corner. The M stage, a register next to each bank
column driving its pins, gives that up, and the H stage gains it. Port registers on all four edges
are balanced to the mean arrival, which the port budgets count from.
``hclk`` enters on the south edge next to the AHB pins and clocks only the
AHB side.

RVT carries the flops and the clock tree. LVT and SLVT are used for speed,
with SLVT held to at most 28% of the cells.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 6,330 um2
     - 8 x 16.72 x 42.0 + 4 x 14.63 x 6.0 + 16.72 x 21.6
   * - Usable setup time
     - about 1.05 ns
     - 1.176 ns less 35 ps uncertainty and 5% late derate
   * - Port budget, west input
     - 0.67 ns to the register
     - 1.176 ns less 470 ps outside, less uncertainty
   * - Early entries
     - 20
     - the accepted size nearest the 50,000 planned instances (below)
   * - Macro clock offset
     - about 60 ps early at the fast corner
     - 50 ps macro hold plus 8 ps hold uncertainty, where hold binds
   * - SRAM power for IR drop
     - 19.6 mW
     - 8 x 2.0 + 4 x 0.6 + 1.2 mW

The planned size was about 50,000 placed instances. The first synthesis at
16 entries gave 24,101 cells (13 macros included) and 27,162 placed
instances, and at 20 entries 26,010 cells and 29,066 placed instances, so
the block is about 40% smaller than planned even at the largest accepted
entry count. The design carries no logic to make up the difference.

RTL freeze
----------

The RTL is frozen at commit 33f2aeb, the change that made faults precise.
The full run of that RTL (``2026-12-20-signoff`` in runs/) places 29,234
instances with 4,759 um2 of standard cells and 6,330.2 um2 of macros (LEF),
in a core of 204.336 x 100.440 um and a die of 206.496 x 102.600 um at 53.0%
utilization and an aspect of 2.03. Later RTL changes need a reason from a
report, a review or a failing test, and each one names it in its commit.
The outline stays fixed from then on.

- 109d14a, from the routed timing report of that run: the slot arbitration
  and the macro enables start at flops, only the registered register flag
  holds an early op back, and the bank and tag address registers have one
  copy per way. It was reviewed against DR-2, DR-3 and DR-10 before layout
  (doc/design_review.rst). Synthesis gives 26,302 cells, 53.2% at
  floorplan.
- de0f71a, a carry-free validation compare, was taken back in 61d9253. It
  met the validation paths but cost 2,335 cells and left the global route
  at -45.9 ps, against -18.3 ps without it (runs/README.rst).
- Release 1.4 adds ``CTRL.PRED_STRICT`` (bit 4), a specification change.
  Software that sees many failures in ``EARLY_FAIL`` can then make early
  issue conservative without turning it off through ``EARLY_EN``. The bit is
  a ``clk`` register in ``lsu_ctrl``, written through the handshake like
  ``EARLY_EN`` and cleared by ``rst_n`` alone. Each predictor way selects
  between "counter is 0" and "counter below 3" with it, in the cycle of the
  allocation, so that a write reaches window loads at the same edge as a
  write of ``EARLY_EN``. Training, failure updates and the flush are
  unchanged.

950 MHz grade (release 2.0)
---------------------------

Release 2.0 is a faster grade of release 1.4. It exists for a product
variant whose efficiency cores run at 950 MHz, and it drops into the same
slot of the chip as the 850 MHz block. We implement the release 1.4 function
again with ``clk`` at 1.052 ns (950.6 MHz), at the same slow corner of SS,
0.63 V and 100 C.

The grade is built in ``build/lsu_early_950`` by the flow's stage scripts,
unchanged, with the inputs below, which only the grade's build reads.

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - Settings, thread counts
     - ``flow/lsu_early_950.mk``
   * - Synthesis, with carry chains mapped as Kogge-Stone prefix trees
     - ``flow/scripts/synth_speed.tcl``
   * - ABC script, balancing the logic for delay
     - ``flow/scripts/abc_speed.script``
   * - Constraints
     - ``flow/constraints/lsu_early_950_func.sdc``,
       ``flow/constraints/lsu_early_950_shift.sdc``
   * - Design file
     - ``designs/lsu_early_950.json``
   * - Sign-off configuration
     - ``signoff/lsu_early_950.toml``, with the specification's limits for
       the grade in ``signoff/lsu_early_950.limits.toml``

What stays
~~~~~~~~~~

The grade changes the core period and the budgets that follow from it.
Nothing else that the chip sees changes.

- The function is the RTL of release 1.4 with ``CTRL.PRED_STRICT``. Every
  port keeps its cycle behaviour, load-to-use stays at five cycles, and the
  pipe takes one load per cycle.
- The testbench is that of release 1.4, unchanged, run at
  ``+period_ns=1.052``.
- The outline and pins are those of release 1.4. The die is 206.496 x
  102.600 um and the core 204.336 x 100.440 um, and every pin keeps its
  place, layer and order, so the chip's top takes either grade. Macros may
  move where the data flow gains.
- The corners are SS, TT and FF, with 35 ps of setup and 8 ps of hold
  uncertainty and 5% OCV. ``hclk`` stays at 400 MHz and scan shift at
  100 MHz.
- Signals use M1 to M7 and the supply M8 and M9. SLVT is at most 28% of the
  cells. Full scan and clock gating are kept.
- Spare cells are placed as in release 1.3. The end of the flow leaves the
  route allowance of a metal-only change, at least 13 ps of setup and 8 ps
  of hold at every corner and mode.
- Port registers sit within 5% of the period of the mean clock arrival,
  which is 52.6 ps at 1.052 ns.

Release 1.4 must stay buildable exactly. ``make signoff`` still builds its
base from committed files and stops unless the base's DEF and netlist match
``flow/base-1.3.sha256``. A grade setting put into a shared script,
constraint or settings file would move that DEF and stop the build (DR-22),
which is why the grade's synthesis, constraints, settings and thread counts
are files of its own and the shared stage scripts stay as they are. A CI
check (``make release_inputs_check``) holds the SHA-256 of the committed
inputs that release 1.4 is built from. RTL that the grade changes is kept
apart from the RTL that release 1.4 is built and proven from.

Port budgets
~~~~~~~~~~~~

The neighbours on ``clk`` (issue stage, register file, bypass and the L2
interface) speed up with the core, so the part of a budget that is their
logic keeps its share of the period. The flight time between blocks does
not. The west and east neighbours are adjacent, and their budgets scale
whole. Of 1.176 ns, 470 ps is 40.0% and 530 ps is 45.1%. The L2 is farther
away and stays as far in the same slot. Its 640 ps is the west budget plus
170 ps of flight, and only the 470 ps part scales. Scaling all of it would
give 573 ps and leave the chip 18 ps short on every north path (DR-23).

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Budget
     - Derivation
   * - ``win_``, ``iss_``, ``trn_``, ``rst_n``
     - in and out
     - 421 ps
     - 0.40 x 1,052 = 420.8 ps
   * - ``wb_``
     - in
     - 421 ps
     - 0.40 x 1,052 = 420.8 ps
   * - ``res_``, ``early_``
     - out
     - 475 ps
     - 0.451 x 1,052 = 474.5 ps
   * - ``miss_``, ``fill_``, ``vic_``
     - in and out
     - 591 ps
     - 0.40 x 1,052 + 170 = 590.8 ps
   * - AHB-Lite, ``hresetn``
     - in and out
     - 1.25 ns of ``hclk``
     - unchanged, with ``hclk`` at 2.5 ns
   * - ``scan_`` in ``func``
     - in and out
     - 421 ps
     - 40% of the core period, as at 850 MHz
   * - ``scan_`` in ``shift``
     - in and out
     - 4.0 ns
     - unchanged, with shift at 100 MHz
   * - ``clk`` and ``hclk`` crossings
     - both ways
     - 1,052 ps
     - one core period (``set_max_delay``)

The SDC rounds each budget up to the next picosecond, which holds the block
a little tighter than the specification's shares. Budgets count from the
mean clock arrival at the block's registers, with a minimum delay of zero.

Stage budgets
~~~~~~~~~~~~~

At SS a path from flop to flop has 1,052 - 35 = 1,017 ps, about 970 ps once
its cells and nets carry the 5% late derate. The bank and tag macros are
clocked about 60 ps ahead of the flops that drive them, and we book that
lead at M (DR-25).

- M loses the 60 ps, and the SRAMs' 50 ps setup carries their 10% derate.
  That leaves about 900 ps (1,052 - 60 - 35 - 55) for a path of about
  250 ps, mostly wire to the farthest bank.
- H starts 60 ps early and first waits for the SRAM read, 240 ps with its
  10% derate (218 ps in the Liberty). That leaves 1,052 + 60 - 35 - 240 =
  837 ps, about 800 ps once the logic carries its 5% derate.
- A, L and O keep their 850 MHz estimates scaled by 1,052 / 1,176, and so
  does the logic at H.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Estimate at 1.176 ns
     - Estimate at 1.052 ns
     - Time at 1.052 ns
   * - A
     - Address add, store-address check over all entries, validation
       compare
     - 700 ps
     - 626 ps
     - about 970 ps
   * - M
     - Address registers to the farthest bank
     - 250 ps
     - 250 ps
     - about 900 ps
   * - H
     - Tag compare, way select, store-buffer forward, after the read
     - 460 ps
     - 411 ps
     - about 800 ps
   * - L
     - Align, sign extend, preload buffer write
     - 500 ps
     - 447 ps
     - about 970 ps
   * - O
     - 130 um east to the output register
     - 450 ps
     - 403 ps
     - about 970 ps

A is the tightest stage. Its estimate takes about two thirds of its time,
more than any other stage, because the address add, the store-address check
across every entry and the validation compare all fall in one cycle. At
1.176 ns the worst endpoints after global routing were this validation path
(run ``2026-12-20-floorplan``), well past its 700 ps estimate. The
estimates therefore rank the stages and do not predict slack, and the
grade's placed timing per stage is what checks them.

The lead is set at the fast corner (see Clocking) and is larger at SS, 108.7
to 161.3 ps on the tree of release 1.2 (run ``2026-12-21-release``). M then
gives up more than the 60 ps booked here and still keeps about 800 ps for
its 250 ps path, and H gains as much, so its figure is conservative.

Power and IR drop
~~~~~~~~~~~~~~~~~

Macro power grows with the clock. The specification's figures for the IR
drop check are those of 850 MHz scaled by 1,176 / 1,052 and rounded up.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - 850 MHz
     - 950 MHz
   * - ``fakeram_256x64``
     - 8
     - 2.0 mW
     - 2.24 mW
   * - ``fakeram7_64x28``
     - 4
     - 0.6 mW
     - 0.68 mW
   * - ``fakeram7_128x64``
     - 1
     - 1.2 mW
     - 1.35 mW
   * - All macros
     - 13
     - 19.6 mW
     - 21.99 mW

Static IR drop stays at most 2.5% per rail. Sign-off takes the block's
power from the testbench's workload run at 1.052 ns. At 850 MHz that run
gave a drop of 2.06% on ``VDD`` (run ``2026-12-23-release-1.4``), and the
power grows about in proportion to the clock, so the grid has little room
to spare.

Closing the shorter period
~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 124 ps shorter. We first change synthesis, Vt use and the
flow, with the release 1.4 RTL as it is, and read the placed timing.

- The A-stage address add, the window address add into the entries and the
  32-bit event counters are ripple chains in the 850 MHz netlist, the
  A-stage add through twelve ``MAJx2`` cells. As Kogge-Stone prefix trees
  they take about five levels.
- ABC balances the logic for delay before it maps against the period,
  whereas the base's script recovers area along ripple chains.
- SLVT was 6.8% of the cells at 850 MHz, which leaves repair room below
  the 28% limit.

The north handshake inputs were the likeliest RTL change. ``miss_ready``
feeds the next state of the miss unit's slot registers directly (DR-8),
with 5 to 14 ps of slack after placement at 1.176 ns and 640 ps outside,
and with 591 ps outside and the shorter period these paths were expected
at about -70 ps. The prefix adders and the delay script shortened their
logic too, and the grade placed them at +18.3 ps and ``vic_ready`` into the
victim port registers at +12.1 ps (run ``2026-12-23-grade-place``).

At 850 MHz the flow gained about 34 ps from placement to the final
extraction, and the grade must end with 13 ps in hand. Detailed routing
therefore starts only once placed timing at SS, with scan flops, clock
gates, OCV and uncertainty, reads -20 ps or better (DR-24).

RTL changes for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Every RTL change made for the grade is listed here with the path that
needed it, its slack and the fix. The grade builds from the release 1.4 RTL
unchanged, since no placed path needed a change.
