Verification of lsu_early
=========================

The top-level testbench ``lsu_early_tb`` drives ``lsu_early`` through its
ports only and checks it against doc/interface.rst. It is written from that
note and not from the RTL. The Python model in model/lsu_model.py generates the
random mixes and the workload and gives their expected results.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - tb/lsu_tb_pkg.sv
     - Op record, case-file layout, initial memory function, PRNG, memory
       image, load and store semantics, error reporting
   * - tb/lsu_l2_model.sv
     - L2 on the north channels: memory, fills, victims and their checks
   * - tb/lsu_ahb_master.sv
     - AHB-Lite master with its protocol monitor, and ``hresetn``
   * - tb/lsu_early_tb.sv
     - Clocks and resets, west driver, register file and ``wb_`` lanes,
       scoreboard, port monitors, directed tests, runs

Every process samples the block's inputs at the rising edge and its outputs
a fifth of a period later, and drives new inputs only then. A transfer at
edge n is therefore judged from the inputs seen at n and the ready or valid
output seen after edge n-1. This keeps the bench free of races on the RTL
and on zero-delay netlists with clock gates. Random numbers come from our own
splitmix64 generator seeded by ``+seed``, so a run repeats whatever the
simulator does with ``$urandom``.

The bench checks nothing before ``rst_n`` has been low for four edges,
because gate-level runs start from random states.

Memory image
~~~~~~~~~~~~

Every doubleword starts as a hash of its index (address bits 35:3),
``init_dword`` in both the package and the model. The bench keeps two images:
the L2 copy, written only by complete victims, and the program-order image,
written by every aligned store at its capture on ``iss_``. The expected data
of a load is taken from the program-order image at its capture. A core reset
and a tag parity error on a dirty line drop the dirty data, so the
program-order image falls back to the L2 copy there.

Scoreboard
~~~~~~~~~~

Every load, and every misaligned store, that is captured on ``iss_`` becomes a
pending result. The scoreboard checks:

- exactly one result per load, on ``res_`` or ``early_``, with its tag, dst,
  data and fault,
- ``res_`` results in capture order, each at least five edges after the capture,
- ``early_`` results exactly two edges after the capture, for a load and never
  for a misaligned op,
- at most one load result per cycle on ``res_`` and ``early_`` together,
- no ``early_`` result ahead of an older pending load with the same dst,
- an ``early_`` result only for a load whose window copy is still live, that
  is, captured at least three edges before the in-order copy with no
  ``win_flush`` and no in-order copy of its tag in between,
- the port and the latency that a directed case expects,
- the final register file against program order (and against the model in
  the runs from case files).

Faults are precise, so every op captured after a misaligned op is discarded,
up to and including the edge of the first ``win_flush`` captured after the
fault is in the ``res_`` register. The scoreboard applies that rule from what
it sees at the ports: a discarded op gets no pending result, a discarded store
does not reach the program-order image and a discarded load writes no
register. ``LOADS`` and ``STORES`` count discarded ops too, since they are
captured on ``iss_``. The issue side of the bench behaves as an issue stage
would. It flushes once it has seen the fault, and its own random traffic
flushes right behind each misaligned op, so that the directed runs do not
rest on discarding.

The live-window check is how the ports show that no entry outlives a flush.
The sign-off bench must not reach into the design, so "at most one valid
entry per tag" itself is held by the assertion in ``lsu_early_entries``.

The register file is written when a write is reported on ``wb_``. ALU writes
use lanes 0 and 1 in turn with a delay of zero to three cycles, and every load
result is reported on lane 2 one cycle after it leaves (two in the violation
run). The writes to one register land in program order, as they do in the
register file of an in-order core. An ALU write whose delay would put it at or
before an older write to the same register that is still queued therefore
lands one edge after that write, on its own lane. In the random traffic and in
the case files the loads write x8 to x31 and the ALU ops x1 to x7, so a load
and an ALU op never write the same register there. ``+alu_wb_reorder`` drops
the ordering on purpose and is not in design.json (see Seeds).

Port monitors
~~~~~~~~~~~~~

- While ``rst_n`` has been low for two edges, and through the sweep, every
  ready and valid output is low. ``win_ready``, ``iss_ready`` and
  ``fill_ready`` rise together within 145 cycles, and ``win_ready`` and
  ``fill_ready`` then stay high until the next core reset.
- ``miss_valid`` and ``vic_valid`` hold their payload until ready.
- AHB-Lite: ``hreadyout`` low in the first data-phase cycle of every access,
  two-cycle ERROR, ``hreadyout`` high and OKAY with no transfer in its data
  phase and while ``hresetn`` is low.

L2 model
~~~~~~~~

The L2 answers each request after a random delay with four beats, in order
or shuffled, with random gaps, and can add stray beats with random data.
``miss_ready`` is tied high or random, and in every run it is held low while
any beat of the previous answer has not been accepted, as the note requires of
the L2. ``vic_ready`` is tied high, random, or held low for a set time from
the first victim beat. It checks:

- one outstanding request at a time, in the block's current life,
- no request while a victim that started before the previous request is
  still partly sent,
- no ``miss_valid`` for a line while a victim of that line is partly sent or
  its first beat is waiting for ``vic_ready``,
- victim beats 0 to 3 in order with one line address,
- every victim line filled since the last core reset and not written back
  since,
- victim data equal to the program-order image, allowing for up to eight of
  the latest stores (those held behind the missing op are not in it yet).

A core reset turns the outstanding request into an orphan. Its beats still
arrive and the block must accept and drop them. A new request waits behind
them. An answer carries the line as it stood when its request was taken, and
directed cases can hold an orphan's beats and fix the order of the beats.

The model checks itself against the rule the note sets for the L2: a run
fails if the model takes a request while any beat of its previous answer is
still open. ``+l2_accept_early`` breaks that rule on purpose. It is not in
design.json, and ``fill_reset`` then fails on the data of the reloaded
line, which is how we know that the test depends on the rule.

Runs
----

Each run is one ``+test`` entry of design.json, which may chain tests
separated by commas. Sign-off takes at most twelve runs, so newer tests ride
along with a run on the same subject. The runs are ``plain,fault_store``,
``flush_lookup,early,stale_op``, ``violation``, ``collide``,
``miss,replay_miss``, ``reset_core,fill_reset``, ``ahb,reset_ahb,ahb_phase``,
``parity,parity_buffered``, ``precise``, ``mix`` with seeds 1 and 2, and
``workload``. A chained test starts after a drain, a core reset of six edges
and the default settings. All runs start with both resets and check the
event counters (``LOADS``, ``STORES``, ``MISSES``, ``VICTIMS``,
``EARLY_VALID``) exactly at the end of each test, with the traffic drained.
Training reports are sent eight cycles apart, because the note gives the
predictor's update latency and not its rate.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
     - Review finding
   * - ``+test=plain``
     - Fills, hits of every size, sign and byte offset with load-to-use 5,
       negative offsets, address wrap at bit 36, misaligned loads and
       stores, stores read back from the buffer and the bank, bursts of
       three and four stores to one clean line and to one doubleword, store
       misses, 64 back-to-back hits in 64 cycles, P1, P2, random traffic
     - DR-4
   * - ``+test=early``
     - Untrained PC, a window load eight edges after its report, every size
       and sign on ``early_``, in-order copy at w+1 (allocation cancelled),
       w+2 (pipe) and w+3 to w+13, misaligned window load, early op on an
       uncached line (no miss request), ``EARLY_EN`` and ``TRAIN_EN`` clear,
       three failures stop the prediction and one report restores it,
       ``PRED_FLUSH``, ``win_flush`` at w, w+1 and w+2 with the tag then
       reused at another address, flush of a done entry, P5, entry reuse
       while an early op is in the pipe, 24 window loads at once (twice,
       exact counts), an entry freed with its early op in flight in every
       entry, oldest-first issue over every pair of entries, random
       traffic with window copies, and the workload program again after a
       core reset with the window distances and L2 timing of seed 3
     - DR-10
   * - ``+test=violation``
     - Base written on each ``wb_`` lane at w-1 (validated) and at w to w+5
       (replayed), bypassed producer landing 0, 1 and 2 cycles after the
       in-order issue (replayed, data from the new base), late write and a
       store to the same doubleword counted in ``EARLY_FAIL``, store to
       another doubleword (validated), older store forwarded to the early
       op, a store at every point of an early op's flight, flags and
       failures in every entry over two PC patterns, random traffic with
       base registers rewritten
     - DR-2
   * - ``+test=collide``
     - Validated load 1 to 5 slots behind a pipe load, to the same and to a
       different dst, with the port and latency each case must take (P4
       among them), a validated load
       behind a missing pipe load, early ops squashed by a miss, streams of
       mixed loads to four dsts, random traffic with window copies
     - DR-3
   * - ``+test=miss``
     - Ready inputs tied high, ``vic_ready`` low for 60 cycles from each
       victim with two back-to-back misses with dirty victims and both lines
       reloaded, the clean-victim-with-pending-store sequence in two sets,
       M4, shuffled beats with gaps and stray beats, misses followed by
       dense loads and stores
     - DR-5, DR-6, DR-8
   * - ``+test=reset_core``
     - ``rst_n`` alone with a miss outstanding and AHB reads going on, with a
       victim partly sent, inside the AHB request window (six offsets), and
       after one to four AHB accesses ending with a counter write. Each is
       followed by a load and a store in the first cycle after the readies
       rise, an AHB access that must end in ERROR during the sweep, ``CTRL``
       at its reset value and cleared counters. M2 and M3
     - DR-7
   * - ``+test=reset_ahb``
     - ``hresetn`` alone inside the request window of a write and of a read
       (eight offsets), and after one to four accesses, each followed by a
       read and a write in the first cycle after it ends, with core traffic
       running throughout. M1 after the traffic
     - DR-7
   * - ``+test=ahb``
     - Reset values, unmapped addresses, ERROR for other sizes and
       alignments with no effect, BUSY and IDLE, every counter written and
       read back, ``CTRL`` and ``STATUS``, back-to-back reads and reads after
       idle, counters against traffic, counter wrap, a counter written while
       its events stream, ``PRED_DROP`` under window loads every cycle
     - DR-8
   * - ``+test=parity``
     - Injected errors on a clean line (hitting way), a dirty line (hitting
       and other way, store lost, no write-back), a victim invalidation that
       takes the bad parity, ``STATUS`` write one to clear, then random loads
       and stores to those sets
     - DR-9
   * - ``+test=precise``
     - A store, a validated load (x5 = [x5]) and loads of every kind one to
       four edges behind a misaligned load, a second misaligned op among
       them, one ``win_flush`` 1 to 10 edges after a misaligned load (before,
       at and after the edge of its fault) and one held high, a load at the
       edge of the ending flush and a load and a validated load after it, an
       older miss that replays a misaligned load or store (one fault), and a
       misaligned store as the faulting op
     - none
   * - ``+test=fault_store``
     - Misaligned stores of four bytes at 0x1000 + 6, two bytes at 0x2000 + 7
       and eight bytes at 0x3000 + 4, each with its line absent, clean, with
       the doubleword in the store buffer, and dirty. Each must give a fault
       with ``res_dst`` and ``res_data`` zero although ``iss_dst`` and
       ``iss_data`` are not, send no miss request, leave both doublewords
       with their old data, and leave a clean line unwritten back
     - none
   * - ``+test=parity_buffered``
     - A fill with bad parity found by the replay of its missing load or
       store while two younger loads or stores wait behind it, each checked
       afterwards. Then, in sixteen sets, two stores hit
       clean line X at n and n+1 with ``PAR_INJ`` armed, so that the drain of
       the first writes the bad tag, followed by zero to three idle slots
       and a load of line Z in the set that hits or misses. Once the error
       is found, X must not be written back, both stores are lost, and the
       next access to X misses
     - none
   * - ``+test=flush_lookup``
     - ``win_flush`` at w, w+1, w+2 and w+3 after a window load (at w+3 the
       entry may have been taken). The tag then comes back on an in-order
       load alone, which must run in the pipe, or on a new window load at
       another address, or at the same address after a store, whose
       in-order copy must be validated with its own data. Three window loads
       in the lookup and one flush, then every entry must be free
     - none
   * - ``+test=fill_reset``
     - In four sets, a miss for X whose answer the L2 holds across a lone
       ``rst_n``. Beats 0 and 1 of the old answer arrive after the sweep and
       beats 2 and 3 while the new request for X waits for them. The new
       answer comes in one of four beat orders, every doubleword of X is
       checked, and X is then stored to, written back and reloaded
     - none
   * - ``+test=ahb_phase``
     - A read of ``PARITY`` or ``PRED_DROP`` cut by ``hresetn`` one or two
       ``hclk`` edges after its address phase, for resets of four to six
       edges and with the address phase at eight phases of ``clk``. A read of
       the other register in the first cycle after the reset must return its
       own value, no earlier than eight cycles after the release.
       ``+hresetn_min=1`` adds pulses of one to three edges, which the note
       does not allow
     - DR-7
   * - ``+test=stale_op``
     - An early op still in the pipe when its entry is freed, in every
       entry, freed by the in-order copy and by ``win_flush``, with a window
       load captured while the op is in the pipe and the freed tag coming
       back on a window load after it (see Early entries)
     - none
   * - ``+test=replay_miss``
     - A load or store that misses, followed at the next two edges by loads
       and stores to a present line, to the missing line or to absent lines
       of their own, so that replayed ops miss again. All 72 combinations,
       each with the exact change of ``MISSES`` and every doubleword that
       the three ops touched read back
     - none
   * - ``+test=mix +seed=1``, ``+seed=2``
     - tests/cases/mix_1.hex and mix_2.hex: about 3,200 ops each of loads,
       stores, window copies, ALU writes, training reports, flushes with
       wrong-path window loads and reused tags, stray beats, AHB reads in the
       background
     - DR-2, DR-3, DR-4, DR-10
   * - ``+test=workload``
     - tests/cases/workload.hex: 3,500 mixed ops, 1,100 back-to-back hits
       over 32 lines, 3,500 mixed ops, AHB reads in the background. Prints
       the two figures below
     - none

Release 1.4 change
~~~~~~~~~~~~~~~~~~

The ``CTRL.PRED_STRICT`` change of release 1.4 is in the RTL, the model's
predictor and ``CTRL`` writes, the case file ``tests/cases/strict.hex`` that
the model writes, and three tests. Until release 1.3 was signed off it was
kept as a patch applied to a copy of the project; the base now keeps its own
RTL in ``base/1.3/rtl``. Sign-off
takes no more than twelve runs, so they ride along with runs on the same
subject:

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - ``+test=strict``, after ``flush_lookup,early,stale_op``
     - ``CTRL`` read-back with bit 4 and the upper bits written, the case
       file's counters at 0, 1, 2 and 3 in both ways under both settings,
       training with the bit set and with ``TRAIN_EN`` clear,
       ``PRED_FLUSH`` with the bit set and in the write that clears it,
       ``EARLY_EN`` clear with the bit set. Every load's result,
       ``EARLY_ALLOC`` and ``EARLY_FAIL`` are checked after each load
   * - ``+test=strict_switch``, after ``ahb,reset_ahb,ahb_phase``
     - 12 writes that set or clear the bit while window loads arrive at
       every edge, checking that the decisions change exactly once and that
       edge c lies within its bounds (doc/interface.rst, Writes of CTRL),
       writes that cannot change a decision, and random traffic with the bit
       toggled in the background
   * - ``+test=strict_reset``, after ``reset_core,fill_reset``
     - ``rst_n`` alone in mid-traffic with the bit set, then a load and an
       AHB read in the first cycle after the readies rise; ``rst_n`` at six
       offsets inside a write that sets the bit; ``hresetn`` alone in
       mid-traffic, then a read and a write in its first cycle, with the bit
       kept; ``hresetn`` at eight offsets inside a write that flips the bit,
       where the predictor must follow the value read back

CI's vector check, assertion runs, seed runs and sign-off's design, bench,
coverage and mutants checks run these tests with the rest, and
``make eco_mutants`` applies each of the twelve hand mutants in
``eco/mutants/`` (a select removed in either way, the strict test as below
2, either way at 0, the bit reset to 1, a lost write, the wrong data bit, a
stuck read-back, ``hresetn`` clearing the bit, and the bit one edge early or
late) to a copy of ``rtl/`` and expects a run to fail. CI runs it.

On the base RTL only the three runs that carry the new tests fail, each on
``PRED_STRICT``. The bench cannot see edge c at the ports, so
``strict_switch`` finds it from the loads that took entries and holds it to
its bounds. A design one edge late is caught only at the clock phases where
that moves c past a bound (5 of 12 writes), and the bounds are checked in
zero-delay simulation only. The edge at which a ``TRAIN_EN`` write reaches
training reports is not tested.

Protocol-model scenarios
~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the Murphi models (doc/models.rst, "Bench scenarios")
is a directed case. Edges are counted from the transfer that the scenario
calls n. The scenarios ask for one-cycle reset pulses, but the note requires
every reset to be low for at least four edges, so the bench holds each one
for four.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
     - Case and expectation
   * - M1
     - ``reset_ahb``
     - PARITY holds 5 and EARLY_FAIL 9. ``hresetn`` is first sampled low 1 to
       8 ``hclk`` edges after the address phase of a read of PARITY, and a
       read of EARLY_FAIL starts in the first cycle after the reset. It must
       return 9 with OKAY, no earlier than 8 ``hclk`` edges after the
       release. The cut read is lost or returns 5
   * - M2
     - ``reset_core``
     - Case a: ``rst_n`` 0 to 12 cycles into the data phase of a read of
       PARITY (5). The read ends with ERROR or returns 5 with OKAY. Reads of
       EARLY_FAIL from the first ``hclk`` cycle after the readies rise return
       its reset value, and ERROR only within four ``hclk`` cycles of the
       rise. Case b: a write of 1 to ``CTRL`` posted as ``rst_n`` falls and
       one cycle later ends with ERROR, so does every access before the
       rise, and ``CTRL`` then reads 0x3
   * - M3
     - ``reset_core``
     - ``rst_n`` low from n+2, where the miss request was accepted at n,
       with fill delay 12 and beat gaps of 5. The load is repeated in the
       first cycle after the readies rise. Its request must wait behind the
       four old beats, which are accepted and dropped. Then a store to the line,
       loads of other lines of the set until it is written back, and a
       reload that must return the stored data
   * - M4
     - ``miss``
     - Dirty line X and three clean lines in a set, ``vic_ready`` low for 60
       cycles from each victim. Other lines of the set are loaded until X
       is evicted, and X is loaded after the result of the line that evicts
       it. A second set repeats that history with X loaded right behind
       that line. The miss for X, whose victim is clean,
       must not be presented before the fourth ``vic_`` beat of X, and the
       reload returns the stored data
   * - P1
     - ``plain``
     - A store at n to a present clean line, no op at n+1, a load of the
       same doubleword at n+2 with its result on ``res_`` at n+7
   * - P2
     - ``plain``
     - Stores A, B, C to one doubleword of an absent line at n, n+1 and
       n+3, fill returned at once, loads after them return C
   * - P3
     - ``violation``
     - The bypassed producer whose ``wb_`` write lands one and two cycles
       after the in-order issue
   * - P4
     - ``collide``
     - The validated load three slots behind a pipe load to the same dst:
       both on ``res_``, at n+5 and n+8
   * - P5
     - ``early``
     - ``win_flush`` at w, w+1 and w+2 after a window load, and a window
       load with the same tag in the next cycle. That load takes one entry
       and is validated on ``early_``

The early run also frees and refills one entry while an early op is still
in the pipe. A window load A is captured at w and its in-order copy at w+2 to w+5, while
A's early op is in the pipe. Window load B is captured one edge before, at
or one edge after the in-order copy of A, so that it takes the entry that A
frees, and ``win_flush`` follows B's allocation by one or two edges. Window
load C comes right after the flush, and every later load reuses these tags.
All 24 timings must give exactly one result per load, with the right data,
B on ``res_`` and C on ``early_``.

Early entries
~~~~~~~~~~~~~

The bench takes ``EARLY_ENTRIES`` as 20, the default of the top's parameter.
Window loads captured back to back while every entry is free take entries 0
to 19 in that order, since the lowest free entry is taken, so the cases
below reach every entry without looking inside the block. Each one checks
the port and latency of every in-order copy and the exact change of
``EARLY_ALLOC``, ``EARLY_VALID`` and ``EARLY_FAIL``.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Expectation
   * - Flags in every entry
     - ``violation``
     - Twenty PCs in their own predictor sets, once with the tag bits set
       and once clear, with the set index complemented between the two.
       Rounds of twenty window loads with base register x5: untouched, with
       stores to other doublewords (all validated), with x5 written at each
       window capture (all replayed, no failure), with x5 rewritten once
       every entry is done (all replayed, twenty failures), and with a store
       to each entry's doubleword once done (twenty failures). After three
       failures per PC no window load takes an entry
   * - Base write from w-1 to w+5
     - ``violation``
     - Writes captured at w to w+2 flag the entry before its early op can
       issue, so ``EARLY_FAIL`` does not change
   * - 24 window loads at once
     - ``early``
     - Twice in a row: twenty take an entry and are validated, four run
       in the pipe
   * - Entry freed in flight
     - ``early``
     - For each entry k, entries 0 to k-1 hold done window loads, the
       in-order copy of load A in entry k is captured at w+4 and a store to
       A's doubleword at w+5. A later in-order load with A's tag and
       address and no window copy must run in the pipe, because the early
       op that ended after the free must not leave a done entry behind
   * - Oldest-first issue
     - ``early``
     - Twenty window loads wait behind a stream of pipe loads, allocated in
       index order or, each into the entry that a flagged load's in-order
       copy frees in the same cycle, from entry 19 down. The stream then
       leaves k1 idle slots, a store to the doubleword of the ten oldest,
       k2 - k1 idle slots and a store to the doubleword of the ten youngest,
       for k1 = 1 to 10 and k2 = k1 + 10. Ranks below k1, and ranks 10 to
       k2 - 1, replay, and the rest are validated with the stored data
   * - Squash
     - ``collide``
     - A window load captured three edges before to one edge after a load
       that misses. Its early op enters the pipe right behind the missing
       load for the window load at n-2, n-1 and n, so the entry fails and
       the in-order copy runs in the pipe. At n-3 the op is ahead of the
       miss, and at n+1 it waits for the miss to end, so the copy is
       validated. ``EARLY_FAIL`` does not change
   * - Entry outlived by its early op
     - ``stale_op``
     - For each entry k, k done window loads are held and window load A
       takes entry k. At w+4 the in-order copy of A, or a ``win_flush``
       with A on the wrong path, frees the entry while the early op of A is
       in the pipe. Window load B is captured at w+4, or at w+5 after the
       flush, and is validated unless every other entry is held, because an
       entry is not allocated while its early op is in the pipe. Once that
       op has ended, window load C brings the tag of A back at another
       address and must be validated, so the ended op must not have written
       entry k. ``EARLY_FAIL`` does not change

The idle-slot cases hold the issue rule of the interface note (Early-load
rules): a waiting entry takes the first cycle from edge w+2 on that no
in-order op, miss handling or forced drain takes, and never the cycle after
the capture of a load or a ``win_flush``.

The workload prints ``FIGURE load_to_use_cycles`` as the largest number of
edges from the capture of a load in the back-to-back run to its ``res_``
result, and ``FIGURE loads_per_cycle`` as the ``res_`` results in the 1,000
cycles from the first of them, divided by 1,000. It fails above 5 cycles or
below 1.00.

Case files
----------

``python3 model/lsu_model.py --out tests/cases`` writes the three case files,
and ``make vectors_check`` compares them with the committed ones. Each line
is one op, 64 hex digits, with the field layout of ``unpack_op`` in the
package. The model keeps the registers and the memory in program order and
gives every load its address, data and fault, and the final value of every
register. Every misaligned op in a case file is followed by one to three ops
marked ``exp_discard`` (bit 237), some with window copies, and by a flush op
with ``aux`` 1, which the bench presents only once the fault has left on
``res_``. The ops after it reuse the discarded tags.
``python3 model/lsu_model.py --check CASE LOG`` compares the ``RESULT`` lines
of a run made with ``+trace`` against a case file.

950 MHz grade
-------------

The grade is the release 1.4 RTL, so it is judged by the same testbench,
unchanged, at its own period. ``designs/lsu_early_950.json`` gives ``clk``
at 1.052 ns, and sign-off passes ``+period_ns=1.052`` to every run, the
workload among them, whose activity gives the grade's power. The bench
counts cycles, so its figures do not move with the period.

.. list-table:: Function checks at 1.052 ns (``signoff run signoff/lsu_early_950.toml --only lock,design,bench,coverage,mutants``, commit 732f445)
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, the runs applied 1.052 ns
   * - Figures
     - ``load_to_use_cycles`` 5, ``loads_per_cycle`` 1.00
   * - coverage
     - 99.0% of lines (999 of 1,009), 98.7% of branches (378 of 383)
   * - mutants
     - 30 of 30 drawn over all modules, 18 of 20 in control logic; the two
       survivors are those of release 1.4 (below)

Seeds
-----

``+seed`` drives the bench's own random traffic, the window distances of the
program engine and the L2 timing. The sign-off runs use seed 1, except the two
mixes, whose seed 1 or 2 also names the case file. ``+case`` names the case
file on its own, so that a mix can run at any seed.

``make bench_seeds SEEDS="..."`` runs every run of design.json at each of the
seeds on the ``bench_assert`` build, four simulations at a time. A run that
names its own seed keeps it as ``+case``. The target prints every failing run
with its seed and first error, then the list of failing seeds, and fails if any
run failed, crashed, timed out or did not end in ``BENCH PASS``. ``make
seed_sweep`` does the same for seeds 1 to 100 in build/seed_sweep, with a build
of its own that is reused while it is newer than every source. The sweep is
not part of CI.

Before the write-order rule above, the traffic wrote x1 to x7 out of program
order at some seeds, and the final register check failed on the bench's own
expectation. The scoreboard found no other error in those runs. We ran the
ten runs other than the mixes at seeds 1 to 50 on the bench of ef46569 (the
mixes could not run at other seeds then), and 11 runs failed at ten seeds, each
with a line such as::

  BENCH FAIL cycle 15470: register x3 holds 75e8470040002800, program order gives 0032dc4040002800

With the rule, every run passes at seeds 1 to 400. All runs are on the RTL of
ef46569, which is that of 109d14a.

.. list-table::
   :header-rows: 1

   * - Bench
     - Seeds
     - Runs passed
     - Failing seeds
     - Elapsed, four runs at a time
   * - ef46569, without the mixes
     - 1 to 50
     - 489 of 500
     - 3, 13, 18, 23, 31, 33, 34, 36, 46, 47
     - not measured
   * - write order kept, ``make seed_sweep``
     - 1 to 100
     - 1,200 of 1,200
     - none
     - 557 s build, 151 s of runs
   * - write order kept, ``make bench_seeds``
     - 101 to 400
     - 3,600 of 3,600
     - none
     - 641 s of runs
   * - ``+alu_wb_reorder``, ``make bench_seeds``
     - 1, 2, 3, 13, 18, 23
     - 67 of 72
     - 3, 13, 18, 23
     - 11 s of runs

The last row shows that the target names the failing seeds and fails (make
exit 2). It gives the same five failures, at the same cycles and values, as
the bench of ef46569.

``make ci`` runs ``bench_seeds`` at seeds 3, 13, 18, 23, 31, 33, 34, 36, 46
and 47, the seeds that failed before, on the build that ``bench_assert`` has
just made. That adds 120 runs and took 20 to 21 s. The seeds are not in
design.json, because sign-off takes at most twelve runs and all twelve are in
use, and a chained run carries only one seed.

The write-order rule leaves the sign-off figures as they were. ``signoff run
--only lock,design,bench,coverage,mutants`` with this bench passed every run,
with 98.8% of lines and 98.4% of branches covered and 30 of 30 and 18 of 20
mutants caught, in 6 min at four jobs.

Not covered
-----------

- A tag parity error on a clean line in a way that the access does not hit.
  A clean line only gets a tag write at its fill, and the replay of the
  missing op then finds the error in its own way.
- The exact predictor LRU choice and ``EARLY_ALLOC`` in the random runs.
- A counter write in the same cycle as its event is only bounded, since the
  AHB side cannot place a write on a given core edge.
- The scan ports stay at zero in every run.
- A store that found line X already dirty and is still buffered when a tag
  parity error on X is found. Such a store writes no tag, so ``PAR_INJ``
  cannot reach the tag of X while X stays valid. The reachable case is the
  one in ``parity_buffered``.
- Whether a discarded load may send a miss request is left open by the
  note, so ``MISSES`` is only held to the requests that the L2 took.
- The reset of the A-stage victim-read flag in ``lsu_pipe`` shows only after
  a core reset shorter than the four edges that the note requires.
- A miss or tag parity error of a replayed op while younger ops still wait
  in the replay queue, which the refill branch of the queue in ``lsu_pipe``
  handles. A replayed op waits only for store-buffer room, and the ops
  squashed from H, M and A are never three stores, because the third would
  have waited at I. The queue therefore empties before its first op reaches
  H again. ``replay_miss`` reaches the second misses of replayed ops but not
  that branch.
