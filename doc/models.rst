Protocol models
===============

The early-load ordering and replay rules, the L2 exchange and the AHB
register handshake were model-checked in Murphi before their RTL. There are
two models in ``model/murphi``. ``lsu_messages.m`` is a message model of the
AHB handshake and of the miss, fill and victim exchange. ``lsu_pipeline.m``
steps the load pipe I to O one clock per rule, with the window lookup, the
early entries, the store buffer, the replay queue and the victim buffer.
Both are checked with rumur. A message that its receiver does not expect in
its current state fails an assertion (an acknowledge for another access, a
request already served, a victim beat of another line), and both models
check ownership, data, order and deadlock.

``make -C model/murphi``, which ``make model`` calls, generates the verifiers in
``build/murphi``, compiles them with ``-O2 -mcx16`` and runs them on four
threads. A run fails when the verifier reports an error, when a cover is not
hit, or when it does not finish within 300 s. ``make -C model/murphi broken``
runs a copy of the message model without the DR-5 wait and passes only if
that copy fails (see below).

Message model
-------------

The AHB side and the core side are two state machines joined by three
two-flop synchronizers (request, acknowledge and core-ready status). Each
synchronizer is two registers that update at any time, so every crossing
delay and every missed short pulse is explored. The AHB side holds the access
data, and the core acts on whatever it holds when it sees the request. Each
access is numbered, and the checker records which access the core served and
which one the acknowledge belongs to. ``rst_n`` and ``hresetn`` are rules
that can fire in any state.

The L2 exchange uses one set with one way and two lines, so every miss on one
line evicts the other. A line holds a one-bit value, and every store flips
it. The victim buffer, the L2 assembly of victim beats and up to two L2
answers are modelled. Fill beats can arrive in any order and ``vic_ready``
and ``miss_ready`` can stall for any time.

Checks:

- the core serves an access at most once and never after the AHB side ended
  it with ERROR
- an OKAY acknowledge belongs to the access in progress
- a load hit and a completed fill see the latest value of the line
- a dirty line is owned once, and the latest value is held by the cache,
  the victim buffer or the L2, in that order of precedence
- liveness: from every state an idle AHB side, a serving core and an idle
  cache with an empty victim buffer can be reached

The two exchanges share only ``rst_n``. Checked together they form the
product of both state spaces (about 4e8 states). A combined run did not
finish in five minutes and was stopped at over 5e7 states. The make run
therefore checks each exchange alone, switched by the constants ``AHB_TRAFFIC`` and
``L2_TRAFFIC``. ``rst_n`` still resets both halves in either run.

Pipeline model
--------------

One rule is one clock. Its parameters are the inputs of that cycle: a new
op for the instruction queue (load, store or ALU op over two registers and
two values), the predictor answer, in-order issue, ``win_flush``, a register
write landing on ``wb_``, a fill and ``vic_ready``. A window load is seen
when it enters the three-slot queue, reads its base from the register file
in that cycle, and passes two lookup stages before it allocates an entry.
ALU results are bypassed to the in-order stream at issue and reach the
register file and ``wb_`` later. Load results do the same after they leave
on ``res_`` or ``early_``. The address of a load or store is the value of
its base register, so a stale base gives a different doubleword.

The model has the stages I, A, M, H, L and O, two early entries with
generation bits, the two-entry store buffer with forwarding at H and the
forced drain, the three-entry replay queue, a one-way cache of one set that
holds one of the two doublewords, the victim buffer and the L2. The bank is
read and written at the M edge.

Checks:

- every result equals the value that the load would read in program order
  (computed from architectural register and memory copies at in-order issue)
- no load returns twice, and no load result to a register is written after a
  younger one to the same register
- at most one load result per cycle on ``res_`` and ``early_`` together
- at most one valid entry per tag, the store buffer is never written while
  full and holds only the cached line, and the replay queue and
  register-write queue never overflow
- when the program has drained, every op completed or was flushed, and the
  register file, cache, victim buffer and L2 hold the in-order values
- deadlock: a state whose only transitions lead back to itself is an error,
  and the drained state is given a way out

Covers make sure the design-review situations are reached: a base write
during the lookup (DR-2), a bypassed producer caught by the address compare
(DR-2), validation refused for a load reaching O and for an older load to
the same register (DR-3), a forced drain with a store waiting at I (DR-4),
a drain before the victim is chosen (DR-6) and a flush that drops a load in
the lookup (DR-10).

Left out of the pipeline model:

- sizes, sign extension and misalignment (the address compare covers only
  the doubleword address)
- the predictor, its training and the update queue (the prediction is an
  input)
- four ways, pseudo-LRU, tag parity (DR-9), byte merge and AHB control
- an early op taking the slot of a validated load
- three ``wb_`` lanes (one write per cycle, in program order)
- programs longer than three ops, and more than two entries and three tags
- beat-level victim and fill transfers (the message model covers them)

The core is assumed to interlock in the usual way: it issues no op that
reads a register a load still owes, and no ALU op that writes one.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - state bits
     - states
     - rules fired
     - time (4 threads)
     - result
   * - ``lsu_messages_ahb``
     - 114
     - 49,792
     - 221,364
     - below 1 s
     - no error, liveness proved
   * - ``lsu_messages_l2``
     - 114
     - 8,018
     - 30,336
     - below 1 s
     - no error, liveness proved
   * - ``lsu_pipeline``
     - 519
     - 1,699,143
     - 8,109,394
     - 120 s
     - no error, every cover hit
   * - ``broken_dr5``
     - 114
     - 382
     - 1,019
     - below 1 s
     - fails as intended

The figures are from one ``make -C model/murphi`` run followed by ``make -C
model/murphi broken``, with rumur 2025.02.02. The whole run took 2 min 45 s
including code generation and compilation.

``broken_dr5`` deletes the DR-5 guard from the rule that starts a miss. The
second dirty victim then overwrites the victim buffer, and the invariant
"latest value is held by its owner" fails.

We also ran copies in ``build/murphi`` with one rule removed each, to see
that the checks catch the failure that the rule is there for.

.. list-table::
   :header-rows: 1

   * - rule removed
     - first error
     - states
   * - quiet period after ``hresetn``
     - acknowledge answers another access (M1)
     - stopped at error, below 1 s
   * - settling assumption on the sweep
     - acknowledge answers another access (M2)
     - stopped at error, below 1 s
   * - L2 accepts a request only after its previous answer
     - fill returns a stale line (M3)
     - stopped at error, below 1 s
   * - miss request waits for the victim buffer (clean victim)
     - fill returns a stale line (M4)
     - stopped at error, below 1 s
   * - validation address compare (DR-2)
     - load result differs from the in-order value (P3)
     - 239,000, 12 s
   * - DR-3 refusal
     - two load results in one cycle (P4)
     - 100,372, 4 s
   * - ``win_flush`` drops the lookup stages (DR-10)
     - one entry per tag (P5)
     - 33,055, below 1 s
   * - store buffer drains before the victim (DR-6)
     - store buffer holds only the cached line
     - 205,263, 11 s
   * - register check in the lookup stages (DR-2)
     - none, only the cover of that check is not hit
     - 1,767,226, 124 s

The last copy shows that the address compare at A alone keeps ``early_``
data correct, because a load's data depends only on its address and on the
stores that the store flag tracks. The register flags still keep a flagged
entry from issuing and train the predictor, so the plan keeps them.

Findings and decisions
----------------------

These go into the specification.

#. After ``hresetn`` alone, waiting for the acknowledge to be seen low is
   not enough. The core may have served the cut request while its
   acknowledge was still crossing, and that acknowledge then completes the
   next access (scenario M1). The AHB side therefore waits a quiet period of
   8 ``hclk`` cycles after its reset, which covers the request synchronizer
   (3 ``clk``), the core's response (1 ``clk``) and the acknowledge
   synchronizer (3 ``hclk``), about 12 ns or 5 ``hclk`` cycles in all, and
   then waits for the acknowledge low.
#. A request cut by ``hresetn`` may still be served by the core, with its
   own held data. The held data and the core's read-data register have no
   reset. A write cut by ``hresetn`` may or may not take effect.
#. After ``rst_n`` alone, the request synchronizer resets to "request high",
   so only a sample taken after the reset releases the core. Core-ready
   rises only after the sweep and after the core has seen the request low.
#. The 128-cycle sweep must outlast the core-ready crossing, the AHB
   side's reaction and the request and acknowledge crossings (about 20
   ``clk`` cycles). The model assumes this. With a shorter sweep a stale
   acknowledge completed the next access, and with a sweep that waited only
   for the AHB side's reaction a stale request was served after its access
   had ended with ERROR (scenario M2).
#. The L2 accepts a new miss request only after every beat of its previous
   answer has been accepted. Without this, beats of an answer issued before
   a lone ``rst_n`` completed a later miss of the same line with stale data
   (scenario M3). The block drops beats that match no outstanding miss, and a
   miss is outstanding from the cycle its request is accepted.
#. Every miss request waits until the victim buffer holds no victim but its
   own, also when the miss has a clean victim. Otherwise the request overtakes
   the write-back of the same line (scenario M4). The DR-5 wait before
   reading a dirty victim is needed as well (``broken_dr5``).
#. Victim beats leave in order 0 to 3. The L2 treats beat 0 as the start of
   a new victim and discards a partial one, which a lone ``rst_n`` leaves
   behind. The block counts fill beats with a mask of four bits.
#. A drained store-buffer entry stays in the buffer, and still forwards,
   until the edge after its bank write. A load that read the bank one edge
   before the write otherwise finds the data in neither place (scenario P1).
#. The store admission rule of DR-4 also applies to ops leaving the replay
   queue, and a forced drain takes the slot when it holds a store back.
   Three stores replayed back to back otherwise overflow the buffer
   (scenario P2).
#. At a miss, a drain already in M completes and retires its entry, and a
   drain at A is dropped with its entry left in the buffer. An in-order load
   squashed in the A register frees its entry and later goes through the
   pipe. A load held at I keeps its entry until it reaches A.

Bench scenarios
---------------

Edges are counted in the clock named, n being the edge that accepts the
first transfer. Each scenario names its expected outcome.

M1, lone ``hresetn`` with the acknowledge in flight
   Write 5 to a control register R0 and 9 to R1 first. At ``hclk`` edge n
   start a read of R0. Assert ``hresetn`` for one ``hclk`` cycle after the
   core has raised the acknowledge and before the read completes, and
   repeat the case with the reset 1 to 8 ``hclk`` cycles after the address
   phase. Start a read of R1 in the first cycle after ``hresetn``
   is released. Expected: ``hreadyout`` stays low for at least the quiet
   period, then the read returns 9 with OKAY. A return of 5 is the failure.

M2, lone ``rst_n`` around an access
   Case a: start a read of R0 and assert ``rst_n`` for one ``clk`` cycle just
   after the core has raised the acknowledge. Expected: the read ends with
   ERROR, and a read of R1 in the first ``hclk`` cycle after core-ready is back
   returns R1's reset value with OKAY. Case b: assert ``rst_n`` for one
   ``clk`` cycle and start an AHB write of 1 to the early-issue enable in the
   same ``hclk`` cycle. Expected: ERROR for the write and for every access
   until core-ready is back, then a read returns the reset value, so the
   write did not take effect after the sweep.

M3, stale fill beats after a lone ``rst_n``
   Line X misses and ``miss_`` is accepted at edge n. Assert ``rst_n`` at
   n+2, before any fill beat. After the sweep, load X again. The L2 model
   holds ``miss_ready`` low, returns the four old beats of X, and only then
   accepts the new request. Then store to X, load line Y of the same set and
   way so that X is written back, and load X again. Expected: the old beats
   are accepted and dropped, and the last load returns the stored data. In
   the model without the L2 rule, old beats completed the new miss and the
   new answer's remaining beats later completed a miss of X after its
   write-back, with stale data.

M4, clean-victim miss behind a pending write-back
   Store to line X (dirty). Load line Y of the same set and way, which
   writes X back, with ``vic_ready`` held low. Return Y's fill. Load X, whose
   victim Y is clean. Expected: ``miss_valid`` for X rises only after the
   fourth ``vic_`` beat of X has been accepted, and the load returns the
   stored data.

P1, store then load across an idle-slot drain
   Line present and clean, store buffer empty. A store to doubleword D is
   accepted on ``iss_`` at edge n, no op at n+1, a load of D at n+2, then no
   more traffic. The store enters the buffer at n+4, the drain takes the free
   slot at n+4 and writes the bank at n+5, as the load enters H. Expected:
   ``res_`` at n+7 carries the store data.

P2, three stores replayed after a miss
   Line absent. Stores to one doubleword are accepted at n, n+1 and n+3 with
   values A, B, C. The first misses at H and the other two are squashed into
   the replay queue. Return the fill at once. Expected: a forced drain is
   inserted between the replayed stores, the buffer is never written while
   full (RTL assertion), and a later load returns C.

P3, bypassed producer (DR-2)
   The window load ``r0 <- [r1]`` is allocated and done with the old r1.
   The core issues ``r1 <- 0`` and, one cycle later, the in-order copy of the
   load with the new r1 from the bypass. The ``wb_`` write of r1 arrives after
   the load's A cycle. Expected: validation is refused by the address
   compare and ``res_`` returns the doubleword at the new address.

P4, early result behind a pipe load (DR-3)
   Load L1 ``r0 <- [r1]`` without an entry is accepted at n. Load L2 ``r0 <-
   [r1]`` with a done entry is accepted at n+3. Expected: L2's validation is
   refused, ``res_`` carries L1 at n+5 and L2 at n+8, and ``early_`` stays
   low.

P5, flush during the lookup (DR-10)
   Window load ``r0 <- [r0]`` with tag 0 is captured at edge n with the
   predictor answering ready, and ``win_flush`` is asserted at n+1. At n+2 a
   new window load with the reused tag 0 is captured. Expected: no entry is
   allocated for the flushed load, and the new load's in-order copy gets its
   own entry's data or goes through the pipe.
