Interface of lsu_early
======================

``lsu_early`` takes loads and stores from the in-order issue stage on the west,
runs them through a 16 KB data cache and returns load results on the east. A
copy of each load also arrives earlier from the issue window. If the readiness
predictor expects its base register to be ready, the load runs in an idle pipe
slot ahead of time and its data waits in the preload result buffer until the
in-order copy arrives. This note gives what is seen at the ports and in the
AHB registers, in enough detail to verify the block from the outside.

Conventions
-----------

- Every signal is sampled and driven on the rising edge of its clock. ``clk``
  runs at 850 MHz (1.176 ns) and ``hclk`` at 400 MHz (2.5 ns). The two clocks
  are asynchronous.
- A valid/ready channel transfers at each rising edge where both are high. The
  sender must hold valid and the payload until the transfer. Ready may be low
  with or without valid, and may fall at any edge.
- "Edge n" is a rising edge of ``clk``. "Captured at edge n" means the
  transfer took place at edge n. An output that is "in its register at edge n"
  changes right after edge n and can be sampled at edge n+1.
- Every output comes from a register. No input reaches an output in the same
  cycle.
- Tags are 6 bits and unique among in-flight instructions. Addresses are
  36-bit physical addresses. Register numbers are 5 bits.
- All data is little-endian. Byte ``b`` of a doubleword is bits ``8b+7:8b``.

Clocks, resets and readiness
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - Core reset, synchronous to ``clk``, active low
   * - ``hclk``
     - in
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - AHB reset, synchronous to ``hclk``, active low

``hclk`` may stop while no AHB access is in progress, and the core side runs
without it.

Both resets are synchronous and must be held low for at least four edges of
their own clock. Each reset can be asserted alone, at any time. Each reset is
registered once at its pin, so it takes hold at the second edge at which it
is low, and the rules below for "while the reset is low" apply from that
edge on. A transfer at the first such edge may be taken and then lost.

Core reset
~~~~~~~~~~

While ``rst_n`` is low, and until the sweep that follows it ends, the core
side accepts nothing: ``win_ready``, ``iss_ready`` and ``fill_ready`` are low,
and ``res_valid``, ``early_valid``, ``miss_valid`` and ``vic_valid`` are low.
After ``rst_n`` rises, the block writes every tag set and every predictor set
to invalid, which takes at most 140 core cycles. ``win_ready``, ``iss_ready``
and ``fill_ready`` then rise together, and a transfer can be presented in the
first cycle after they rise.

A core reset clears every early entry, the store buffer, the replay queue,
the victim buffer, the control register and the event counters. Dirty lines
and a partly sent victim are lost. A miss request that was outstanding is
forgotten, and fill beats that arrive for it later are accepted and dropped
(see the fill channel). On the AHB side, an access in progress ends with an
ERROR response, and every access gets ERROR until the core side is ready
again (see AHB registers).

AHB reset
~~~~~~~~~

While ``hresetn`` is low, the AHB slave ignores the bus: no transfer is
accepted, ``hreadyout`` is high and ``hresp`` is OKAY. The core side keeps
its registers and counters. An access cut by ``hresetn`` can still be served
by the core side with its own address and data, so a write cut that way may
or may not take effect, and its response is lost. The slave can start that
request at the first ``hclk`` edge at which ``hresetn`` is low, with the
write data then on the bus. The master must therefore hold its transfer,
``hwdata`` included, up to that edge, as a master reset by the same
synchronous ``hresetn`` does. After ``hresetn`` rises, the slave waits a
quiet period of 8 ``hclk`` cycles and then until it sees the acknowledge of
any earlier exchange low. An access in that time waits with ``hreadyout``
low, and then completes normally.

Port timing
-----------

The block comes in two grades with the same ports and the same behaviour at
every edge. They differ in the ``clk`` period and in the port budgets that
follow from it. Where this note gives the ``clk`` frequency elsewhere, it is
that of release 1.4.

A budget is the time outside the block, counted from the mean clock arrival
at the block's registers, with a minimum delay of zero. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - 850 MHz (release 1.4)
     - 950 MHz (release 2.0)
   * - ``clk`` period
     - in
     - 1.176 ns
     - 1.052 ns
   * - ``win_``, ``iss_``, ``trn_``, ``rst_n``
     - in
     - 470 ps
     - 421 ps
   * - ``win_``, ``iss_``
     - out
     - 470 ps
     - 421 ps
   * - ``wb_``
     - in
     - 470 ps
     - 421 ps
   * - ``res_``, ``early_``
     - out
     - 530 ps
     - 475 ps
   * - ``miss_``, ``fill_``, ``vic_``
     - in
     - 640 ps
     - 591 ps
   * - ``miss_``, ``fill_``, ``vic_``
     - out
     - 640 ps
     - 591 ps
   * - AHB-Lite, ``hresetn``
     - in
     - 1.25 ns of the 2.5 ns ``hclk`` period
     - 1.25 ns of the 2.5 ns ``hclk`` period
   * - AHB-Lite
     - out
     - 1.25 ns of the 2.5 ns ``hclk`` period
     - 1.25 ns of the 2.5 ns ``hclk`` period
   * - ``scan_`` in functional operation (chains 0 to 6 on ``clk``, chain 7
       on ``hclk``)
     - in and out
     - 470 ps
     - 421 ps
   * - ``scan_`` in scan shift (both clocks at 100 MHz)
     - in and out
     - 4.0 ns
     - 4.0 ns
   * - Crossings between ``clk`` and ``hclk``, without a hold check
     - both ways
     - at most 1.176 ns
     - at most 1.052 ns

West: window loads
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``win_valid``
     - 1
     - in
     - A load passes the window slot three places behind the queue head
   * - ``win_ready``
     - 1
     - out
     - High when the core side is out of reset and its sweep has ended
   * - ``win_tag``
     - 6
     - in
     - Tag of the load
   * - ``win_pc``
     - 35
     - in
     - PC bits 35:1
   * - ``win_base_reg``
     - 5
     - in
     - Base register number
   * - ``win_base``
     - 64
     - in
     - Base value read from the register file in that slot
   * - ``win_offset``
     - 12
     - in
     - Offset, sign-extended to 64 bits before the add
   * - ``win_size``
     - 2
     - in
     - Access size: 0 byte, 1 halfword, 2 word, 3 doubleword
   * - ``win_signed``
     - 1
     - in
     - Sign-extend the loaded value
   * - ``win_flush``
     - 1
     - in
     - Drops every early entry and every window load in the lookup

``win_flush`` is sampled on every edge, with or without ``win_valid``. A
window load captured at the same edge as ``win_flush`` is dropped as well.

A window load is only a hint. It never produces a result of its own, and the
block may drop it for any of the reasons below. The in-order copy of the same
load (same tag) always arrives later on ``iss_`` and always produces exactly
one result.

Early-load rules
~~~~~~~~~~~~~~~~

A window load captured at edge w is looked up in the predictor and, at edge
w+2, takes an early entry only if all of these hold:

- the predictor predicts it ready (see Readiness predictor),
- early issue is enabled (``CTRL.EARLY_EN``),
- an entry is free and no valid entry holds the same tag,
- the address computed from ``win_base`` and ``win_offset`` is naturally
  aligned for ``win_size``,
- no ``win_flush`` was captured at edges w to w+2,
- no in-order load with the same tag was captured at edges w to w+1 (one
  captured at edge w+2 finds the entry not done, so it runs in the pipe),
- the predictor port was free for its lookup (no predictor sweep).

``EARLY_ENTRIES`` entries are shared by the speculative queue, the check
queue and the preload result buffer. The oldest waiting entry without a
register flag issues its load in the first cycle from edge w+2 on that no
in-order or replayed op, miss handling or forced store-buffer drain takes,
and that does not start at an edge where a load or a ``win_flush`` was
captured. The cycle after the capture of a load is lost to early ops even
when that load is validated, but not after a load that is discarded behind
a misaligned op. An early op does not issue while a miss is
handled. An op that issues in the cycle starting at edge e ends at edge
e+5. If it hit in the cache or the store buffer, its data is then kept in
the entry and the entry is done. A miss, or a squash by a miss or parity
error of an older op, marks the entry failed. An early op never allocates a
line and never sends a miss request.

Register check. From edge w on, the window load's base register number is
compared with every ``wb_`` lane. A write captured at edge w or later counts
as newer than the value the window load read, and flags the entry. A flagged
entry does not issue its early op. A write holds the issue back only from the
edge after its capture, so an early op can still issue in the cycle right
after the capture. That op ran with the old base, so its entry ends failed.
The load then runs in the pipe, and no predictor failure is counted.

Store check. A store that computes its address while an entry's early op is
already in the pipe, or after the entry is done, flags the entry if the two
touch the same doubleword (address bits 35:3). Entries that have not issued
yet are not flagged, because their early op will see the store.

Validation. When the in-order copy of the load is captured at edge n on
``iss_``, its tag is compared with the entries. The load is validated if the
entry is done, has no register or store flag (``wb_`` writes captured up to
edge n included), and the address, size and sign computed from ``iss_base``,
``iss_offset``, ``iss_size`` and ``iss_signed`` equal the entry's, and none of
the following holds:

- a load in the pipe puts its result in the ``res_`` register at edge n+2,
- an older load still in the pipe (its result not yet in the ``res_``
  register at edge n+1) has the same destination register,
- a ``win_flush`` is captured at edge n,
- an older op that would be in the ``res_`` register at edge n+2 misses or
  finds a tag parity error, or an earlier miss or parity error is still
  being handled,
- the load cannot enter the pipe in the cycle after its capture, because an
  older op (a store waiting for the store buffer, or a miss) holds it at the
  input register. An older store that has not passed its store check could
  otherwise be missed.

An older op that finds its miss or parity error in the cycle after edge n or
later does not refuse the load, which then leaves on ``early_`` ahead of it.

A validated load returns on ``early_`` with its result in the register at edge
n+2, and does not use the pipe. Any other outcome sends the load through the
pipe as an ordinary load, with its result on ``res_``. The entry with that tag
is freed in both cases. An entry is also freed by ``win_flush``. An entry is
freed exactly once, and an early op still in the pipe when its entry is freed
never writes the entry's next occupant.

A register or store flag on an entry that was done counts as a predictor
failure. Entries that were not done, or failed, do not count.

The data returned on ``early_`` equals the data that the in-order load would
have read through the pipe at its issue, with one exception. A load
validated ahead of an older op that then finds a tag parity error keeps the
data it read, including the data of a store that the error drops.

West: in-order issue
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``iss_valid``
     - 1
     - in
     - An in-order load or store
   * - ``iss_ready``
     - 1
     - out
     - The block can take an op
   * - ``iss_tag``
     - 6
     - in
     - Tag of the op
   * - ``iss_store``
     - 1
     - in
     - 1 for a store, 0 for a load
   * - ``iss_base``
     - 64
     - in
     - Base register value
   * - ``iss_offset``
     - 12
     - in
     - Offset, sign-extended to 64 bits before the add
   * - ``iss_size``
     - 2
     - in
     - Access size: 0 byte, 1 halfword, 2 word, 3 doubleword
   * - ``iss_signed``
     - 1
     - in
     - Loads only: sign-extend the loaded value
   * - ``iss_dst``
     - 5
     - in
     - Loads only: destination register
   * - ``iss_data``
     - 64
     - in
     - Stores only: store data, in the low ``2**size`` bytes

The address is ``(iss_base + sign_extend(iss_offset))`` bits 35:0. An access
is naturally aligned when the address is a multiple of its size.

Ops execute in the order they are captured. A load produces exactly one
result, on ``early_`` or on ``res_``, unless a fault discards it. An aligned
store produces no result. A misaligned load or store produces a result on
``res_`` with ``res_fault`` high and ``res_data`` zero, and touches no memory.

Faults are precise. Every op captured after a misaligned op is discarded: it
produces no result on ``res_`` or ``early_``, a store writes nothing, and a
load neither validates nor frees an early entry. Discarding ends with the
first ``win_flush`` captured after the edge at which the fault is in the
``res_`` register; an op captured at the same edge as that ``win_flush`` is
discarded as well, and ops captured after it execute. The issue stage must
therefore assert ``win_flush`` once it has seen the fault and before it
presents the first op of the new path. A ``win_flush`` captured earlier, while
the fault is still in the pipe, drops the early entries as usual but does not
end the discarding, since every op after the misaligned one is younger than
it. ``iss_ready`` behaves as for any other op while ops are discarded, so the
issue stage needs no other handshake. Older ops, and an older miss that
replays the misaligned op, are not affected; the fault is reported once.

A discarded op is still counted in ``LOADS`` or ``STORES``, and a discarded
load still cancels a window allocation of its tag as the early-load rules
say. Otherwise it touches neither the cache, the store buffer nor the
predictor, and it never lowers ``iss_ready``. A misaligned op that is itself
discarded starts no new discarding. A core reset ends discarding without a
``win_flush``.

Load-to-use. A load captured at edge n that hits in the cache, with no miss
handling in progress, has its result in the ``res_`` register at edge n+5.

Throughput. ``iss_ready`` stays high, and one op is taken every cycle, while
ops hit and no forced store-buffer drain is needed. ``iss_ready`` falls while
a miss or a tag parity error is handled and while a store waits for the store
buffer. Ops captured during a miss are held and executed after it in order.

Ordering of results. Results on ``res_`` leave in the order the ops were
captured. A load validated at in-order issue returns on ``early_`` and can
leave ahead of older loads still in the pipe, including one that then misses.
No load result overtakes an older load with the same destination register.
At most one load result leaves per cycle on ``res_`` and ``early_`` together.

Store buffer. Stores are merged into their cache line at hit time and held
in a two-entry store buffer until they are written into the data bank in a
free slot. Loads and stores read the newest store data from the buffer, so a
load always returns the bytes of all older stores.

West: training reports
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``trn_valid``
     - 1
     - in
     - A load fed a stalled consumer and read its base from the register file
   * - ``trn_pc``
     - 35
     - in
     - PC bits 35:1 of that load

There is no ready. A report is queued for the predictor while ``CTRL.TRAIN_EN``
is set and the core side is out of reset, and ignored otherwise.

East: results
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``res_valid``
     - 1
     - out
     - Result of a pipe load, or a fault of a misaligned op
   * - ``res_tag``
     - 6
     - out
     - Tag of the op
   * - ``res_dst``
     - 5
     - out
     - Destination register (zero for a store)
   * - ``res_data``
     - 64
     - out
     - Loaded value, zero- or sign-extended to 64 bits
   * - ``res_fault``
     - 1
     - out
     - Misaligned access
   * - ``early_valid``
     - 1
     - out
     - Result of a validated early load
   * - ``early_tag``
     - 6
     - out
     - Tag of the load
   * - ``early_dst``
     - 5
     - out
     - Destination register, from ``iss_dst``
   * - ``early_data``
     - 64
     - out
     - Loaded value, zero- or sign-extended to 64 bits

Results have no backpressure. Each valid is high for exactly one cycle per
result. The payload of an output whose valid is low has no meaning.

East: register-file writes
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``wb_valid``
     - 3
     - in
     - Lane i writes the register file (lanes 0 and 1 ALU, lane 2 load)
   * - ``wb_reg``
     - 15
     - in
     - Register number of lane i in bits ``5i+4:5i``

Every register-file write is reported here, including the block's own load
results. A write reaches these ports in the cycle it is made, which can be
several cycles after the producing instruction's result was bypassed to a
consumer. The block uses these ports only for the register check.

North: miss requests
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``miss_valid``
     - 1
     - out
     - A line is requested from the L2
   * - ``miss_ready``
     - 1
     - in
     - The L2 takes the request
   * - ``miss_addr``
     - 30
     - out
     - Line address, bits 35:6

The block has at most one miss outstanding, and sends each request once. The
request is sent only after the victim of that miss has been fully read into
the victim buffer and the victim buffer held no earlier victim. So every beat
of an earlier victim has been accepted on ``vic_`` before the next request.
The L2 must apply a victim whose last beat it has accepted before any later
request to that line. The L2 must also accept a new request only after every
beat of its answer to the previous request has been accepted, because after
a lone core reset the block cannot tell an old answer's beats from a new
one's. A miss is outstanding from the edge its request is accepted.

North: fills
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``fill_valid``
     - 1
     - in
     - A fill beat
   * - ``fill_ready``
     - 1
     - out
     - High when the core side is out of reset and its sweep has ended
   * - ``fill_addr``
     - 30
     - in
     - Line address, bits 35:6
   * - ``fill_beat``
     - 2
     - in
     - Beat number
   * - ``fill_data``
     - 128
     - in
     - Bytes ``16*beat`` to ``16*beat+15`` of the line

The L2 answers each request with four beats, numbered 0 to 3 and in any order,
each exactly once. A beat can follow the request by any number of cycles and
the beats need not be back to back. ``fill_ready`` stays high outside reset
and the sweep. A beat whose address is not that of the outstanding miss, or
that arrives with no miss outstanding, is accepted and dropped. After the
fourth beat the line is valid and clean, and the missing op and the ops held
behind it execute in order.

North: victims
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``vic_valid``
     - 1
     - out
     - A victim beat
   * - ``vic_ready``
     - 1
     - in
     - The L2 takes the beat
   * - ``vic_addr``
     - 30
     - out
     - Line address, bits 35:6
   * - ``vic_beat``
     - 2
     - out
     - Beat number
   * - ``vic_data``
     - 128
     - out
     - Bytes ``16*beat`` to ``16*beat+15`` of the line

Only dirty lines are written back. A victim is sent as four beats in order 0,
1, 2, 3. A beat 0 starts a new victim, and the L2 discards a partly received
one, which a core reset can leave behind. A line becomes dirty when a store is written into it. A line whose
tag shows a parity error is invalidated without a write-back.

Cache behaviour
~~~~~~~~~~~~~~~

The cache is 16 KB, four-way set-associative, with 64-byte lines and 64 sets
indexed by address bits 11:6. Replacement picks an invalid way first, and
otherwise a way by pseudo-LRU. Loads and stores allocate on a miss. Only the
order and content of the channels above are defined at the ports. Which way
a line goes to, and which line is evicted, is not, except that an evicted
dirty line is always written back before it can be requested again.

South: AHB-Lite slave
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``hsel``
     - 1
     - in
     - Slave select
   * - ``haddr``
     - 12
     - in
     - Byte address
   * - ``htrans``
     - 2
     - in
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``hwrite``
     - 1
     - in
     - Write
   * - ``hsize``
     - 3
     - in
     - Transfer size
   * - ``hwdata``
     - 32
     - in
     - Write data, in the data phase
   * - ``hready``
     - 1
     - in
     - The previous transfer on the bus has ended
   * - ``hreadyout``
     - 1
     - out
     - This slave's transfer has ended
   * - ``hresp``
     - 1
     - out
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - 32
     - out
     - Read data

The slave follows AHB-Lite. An address phase is taken at an edge of ``hclk``
where ``hsel``, ``htrans[1]`` and ``hready`` are high. Only 32-bit accesses
(``hsize`` = 2) at word addresses are served. Any other size or alignment
gets an ERROR response. ERROR takes two cycles, with ``hresp`` high in both
and ``hreadyout`` low in the first.

``hreadyout`` is low from the first data-phase cycle until the access ends.
Every register lives in the core domain, so each access is carried across by
a four-phase handshake and takes several ``hclk`` cycles: the request rises,
the core side acts and raises the acknowledge, the request falls and the
acknowledge falls. The access ends (``hreadyout`` high, read data on
``hrdata``) when the acknowledge is seen. A new access does not start its
request until the acknowledge of the previous one has been seen low.

While the core side is in reset or its sweep, every access gets ERROR. An
access whose request was raised and not acknowledged when the core side went
into reset ends with ERROR, and one whose acknowledge was already on its way
can end with OKAY. After the sweep, the core side takes a request only once
it has seen the request low. The AHB side sees the core side ready again up
to four ``hclk`` cycles after ``win_ready`` rises, and answers ERROR until
then. ``htrans[0]`` is not used, since SEQ and NONSEQ are served alike.

AHB registers
-------------

Reads of unmapped addresses return zero and writes to them are ignored, with
an OKAY response. Every register is reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0x3
     - Control bits below
   * - 0x004
     - ``STATUS``
     - RW1C
     - 0x0
     - Bit 0 ``PARITY_ERR``: a tag parity error was found (sticky)
   * - 0x010
     - ``LOADS``
     - RW
     - 0
     - Loads captured on ``iss_``
   * - 0x014
     - ``STORES``
     - RW
     - 0
     - Stores captured on ``iss_``
   * - 0x018
     - ``MISSES``
     - RW
     - 0
     - Requests sent on ``miss_``
   * - 0x01C
     - ``VICTIMS``
     - RW
     - 0
     - Victim lines whose last beat was sent on ``vic_``
   * - 0x020
     - ``EARLY_ALLOC``
     - RW
     - 0
     - Window loads that took an early entry
   * - 0x024
     - ``EARLY_VALID``
     - RW
     - 0
     - Loads validated (results on ``early_``)
   * - 0x028
     - ``EARLY_FAIL``
     - RW
     - 0
     - Register or store flags found at validation (predictor failures)
   * - 0x02C
     - ``PRED_DROP``
     - RW
     - 0
     - Training reports and failures dropped on a full update queue
   * - 0x030
     - ``PARITY``
     - RW
     - 0
     - Tag parity errors found

.. list-table:: ``CTRL`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``EARLY_EN``
     - Window loads may take early entries
   * - 1
     - ``TRAIN_EN``
     - Training reports are taken
   * - 2
     - ``PRED_FLUSH``
     - Writing 1 clears every predictor entry (128 cycles). Reads 1 until
       done. A write of 1 during a flush restarts it from the first set.
       Reports and failures that are queued or arrive during the flush are
       applied after it
   * - 3
     - ``PAR_INJ``
     - Writing 1 inverts the parity of the next tag write. Reads 1 until
       used. Writing 0 leaves an armed bit armed until the tag write that
       uses it
   * - 4
     - ``PRED_STRICT``
     - Window loads are predicted ready only with a failure counter of 0.
       From release 1.4; earlier releases read 0

The event counters are 32 bits wide, wrap, and can be written with any value.
A counter written in the same cycle as its event takes the written value.

Writes of CTRL
~~~~~~~~~~~~~~

The core side takes a write of any register at one edge of ``clk``, called
edge c here, and the write acts from that edge on. Edge c comes more than
one ``hclk`` cycle and two ``clk`` cycles after the address phase of the
write, and more than three ``hclk`` cycles before the ``hclk`` edge at which
the write ends.

A window load captured at edge w is decided at edge w+2 with the value that
``CTRL`` holds after edge w+1. Window loads captured at edge c-1 or later
therefore see the new ``EARLY_EN`` and ``PRED_STRICT``, and those captured
at edge c-2 or earlier see the old ones. Training reports captured at edge c
or later see the new ``TRAIN_EN``, and those captured at edge c-1 or earlier
the old one.

Tag parity errors
~~~~~~~~~~~~~~~~~

Each tag carries even parity over its tag, valid and dirty bits. A tag write
with ``PAR_INJ`` armed stores the inverted parity and disarms it. Tag writes
happen when a fill completes, when a valid line is invalidated as a victim,
and when a store is written into a clean line. An op that reads a set with a
parity error in a valid way invalidates that way without a write-back, counts
the error in ``PARITY``, sets ``STATUS.PARITY_ERR`` and is executed again. The
line's later accesses miss and fetch it again from the L2. A store that was
written into that line before the error is lost, since the dirty data in it
cannot be trusted, and so is a store to that line still in the store buffer
when the error is found, which is drained into the line first.
A parity error that only the victim choice of a miss sees (written by a
store drained after the missing op read the set) drops that way without a
write-back if it is the victim, and is neither counted nor flagged.

Readiness predictor
-------------------

The predictor has 128 sets of two ways, indexed by PC bits 7:1, with a
28-bit tag from PC bits 35:8, a valid bit and a 2-bit failure counter in
each way, and an LRU bit per set.

- A window load is predicted ready when a valid way of its set has its tag
  and that way's counter is below 3. While ``CTRL.PRED_STRICT`` is set, the
  counter must be 0 instead. Training, failures and ``PRED_FLUSH`` work the
  same with the bit set or clear.
- A training report for a PC that hits decrements that way's counter (not
  below zero). A report that misses writes the PC into the LRU way with the
  counter at zero.
- A failure increments the counter of the way whose tag still matches the
  failed load's PC (not above 3).
- Every report, and a failure that finds its PC, makes the way it writes
  the most recently used. Lookups leave the LRU bit unchanged.
- Lookups take the predictor port ahead of updates. Training reports and
  failures wait in a four-entry queue. A report or failure that finds the
  queue full is dropped and counted in ``PRED_DROP``.

With no window loads competing for the port, a training report captured at
edge t that finds the update queue empty takes effect for window loads
captured at edge t+8 or later. A report and a failure dropped in the same
cycle count once in ``PRED_DROP``.

South: scan
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable. Must be 0 in functional operation
   * - ``scan_in``
     - 8
     - in
     - Chain inputs
   * - ``scan_out``
     - 8
     - out
     - Chain outputs. Zero in the RTL, driven by the chains after stitching

Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Early op and store to the same doubleword
     - A store younger than an early op that is in the pipe or done flags the
       entry, and the load is replayed through the pipe. An early op that
       issues after the store reads the store's data
   * - Window copy and in-order copy of one load
     - The in-order copy cancels an allocation that has not happened by edge
       w+2. If the entry exists, validation decides. If it does not, the load
       runs in the pipe
   * - ``win_flush`` and an allocation in the same cycle
     - The flush wins and no entry is allocated
   * - ``win_flush`` and the in-order copy of a load that holds an entry
     - A flush captured at the edge of the in-order copy or earlier frees the
       entry, and the load runs in the pipe
   * - Misaligned op and younger ops
     - The fault leaves on ``res_`` in order. Every younger op, a validated
       load included, is discarded until the first ``win_flush`` captured
       after the fault is in the ``res_`` register
   * - Early result and pipe result in one cycle
     - Never. Validation is refused and the load runs in the pipe
   * - Register write and window load at one edge
     - The write counts as newer and flags the entry
   * - Fill beat and a miss
     - A beat that matches the outstanding miss's line is written. Any other
       beat is accepted and dropped
   * - Victim and a later request to the same line
     - The victim's last beat is accepted before that request is sent
   * - Store and a miss in its set
     - Stores in the buffer are written before the victim is chosen, and a
       line that a store wrote is written back when evicted
   * - AHB access and ``rst_n``
     - ERROR, for the access in flight and every access until the sweep ends
   * - AHB access and ``hresetn``
     - The response is lost. A write may or may not take effect. The next
       access waits 8 ``hclk`` cycles and until the earlier exchange has
       ended
   * - Write of ``CTRL`` and window loads in their lookup or training
       reports
     - Window loads captured at edge c-1 or later and reports captured at
       edge c or later, where c is the edge at which the core side takes the
       write, see the new value (see Writes of CTRL)
   * - Two AHB writes to one counter and its event
     - The written value wins
   * - ``PAR_INJ`` write and the tag write that disarms it
     - A write that reaches the core side in the cycle of that tag write is
       taken with it and arms no second inversion
   * - Training report and failure for one PC
     - Applied in the order they enter the queue. The order of a report and a
       failure queued in the same cycle is free
