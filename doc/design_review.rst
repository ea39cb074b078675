Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Every finding below was shown with a
failing case, and the plan was changed to fix it. The last column names the
test or run that covers the fix. Runs are those of the top-level testbench
(``+test=NAME``), described in doc/verification.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the macros clocked 60 ps after their drivers, a macro input
       needs 118 ps of minimum delay at the fast corner. A tag address pin
       fed from an A-stage register a few microns away has about 30 ps and
       fails by about 90 ps, as do most of the 800 macro inputs
     - high
     - Clock the bank and tag macros about 60 ps before their drivers. M
       absorbs the offset and H gains it
     - The fast-corner hold report on every macro input pin after clock-tree
       synthesis and before hold repair, with the hold cells inserted and
       the macro-minus-driver latency per macro: run ``2026-12-20-cts`` in
       runs/. The SRAMs lead their drivers by about 60 ps at the slow corner
       but only 5 to 27 ps at the fast corner, 133 of 805 SRAM inputs miss
       hold before repair (worst -37.2 ps), and hold repair inserted 3,625
       cells in all (estimated parasitics, not yet routed)
   * - DR-2
     - A window load's base is written on ``wb_`` during the lookup, and the
       entry is allocated afterwards with the old value. Or an in-order
       load takes its base from the bypass and is validated before the
       producer's ``wb_`` write arrives
     - high
     - Compare ``wb_`` from the window input register on, through the lookup
       stages and in the entry. Validate only when the address, size and
       sign computed at A from the in-order base equal the entry's
     - ``+test=violation`` (base written at w-1 to w+5 on each lane, and a
       bypassed producer landing 0, 1 and 2 cycles after the in-order
       issue). The Murphi pipeline model (scenario P3)
   * - DR-3
     - A validated load returns on ``early_`` in the same cycle as an older
       pipe load on ``res_``, or overtakes an older load to the same
       register, which then lands last
     - high
     - Refuse validation when a pipe load reaches O in the same cycle as the
       early result, or when an older op in the pipe has the same
       destination
     - ``+test=collide`` (validated load one to five slots behind a pipe
       load, same and different destination), the bench's one-result-per-
       cycle monitor, the RTL assertion in ``lsu_early``. The Murphi pipeline
       model (scenario P4)
   * - DR-4
     - Three stores to one clean line at consecutive edges. The third
       reaches H while both store-buffer entries are full
     - high
     - A store leaves A only if free entries outnumber the stores in M and H.
       Otherwise a forced drain takes the slot and the store waits at I
     - ``+test=plain`` (bursts of three and four stores to one line and one
       doubleword, read back), both random mixes, the RTL assertion in
       ``lsu_store_buffer``. The Murphi pipeline model (scenario P2)
   * - DR-5
     - A miss with dirty victim Y fills the victim buffer while the L2 holds
       ``vic_ready`` low. A second miss with dirty victim W overwrites it
     - high
     - A miss with a dirty victim waits for an empty victim buffer before it
       invalidates and reads the victim
     - ``+test=miss`` (``vic_ready`` low for 60 cycles, two back-to-back
       misses with dirty victims, both lines reloaded). The Murphi message
       model (``broken_dr5`` fails without the fix)
   * - DR-6
     - A store to a clean line waits in the buffer. A miss in that set
       chooses the line as a clean victim, the store then drains into it,
       and the fill overwrites the store
     - high
     - Drain the store buffer before the victim is chosen, and count the
       victim dirty if a drained store wrote it
     - ``+test=miss`` (the exact sequence in two sets, then a load checked
       against the model). The Murphi pipeline model
   * - DR-7
     - After an odd number of accesses a lone ``rst_n`` makes a toggle
       handshake replay the last write or wait forever. A lone ``hresetn``
       in the request window lets the next access take the old acknowledge
     - high
     - Four-phase handshake. Each reset drops its own side to idle, the AHB
       side waits for the acknowledge low through a synchronizer that
       ``hresetn`` does not clear, and the core waits for the request low
     - ``+test=reset_core`` and ``+test=reset_ahb`` (each reset alone inside
       the request window and after one to four accesses, then a read and a
       write in the first cycle after it). The Murphi message model
       (scenarios M1 and M2)
   * - DR-8
     - With ``vic_ready`` registered at its pin, beat 0 goes out twice. A
       held-high ``miss_ready`` sends each request twice. ``hreadyout`` set
       before the address phase is seen completes a read with stale data
     - high
     - Handshake inputs feed the next-state logic of the registers at their
       pins directly. Outputs stay registered
     - ``+test=miss`` (ready inputs tied high, one request and four distinct
       beats per miss) and ``+test=ahb`` (protocol monitor on reads after
       idle and back-to-back reads)
   * - DR-9
     - A flipped tag bit in way 3 makes a load of a line that is dirty in
       way 0 miss and fill a second copy. The line ends up in three ways,
       and a dirty bad way is written back to an address never held
     - high
     - A parity error invalidates that way without a write-back, counts the
       error, sets a sticky bit and replays the op. ``CTRL.PAR_INJ``
       inverts the parity of the next tag write
     - ``+test=parity`` (errors on a clean and a dirty line, in a hitting and
       another way, then loads and stores to the set), the L2 model's check
       that every victim line was filled before, the RTL assertion in
       ``lsu_tag_array``. A clean line in a way the access does not hit is
       not reached from the ports (doc/verification.rst)
   * - DR-10
     - ``win_flush`` one cycle after a window load. The lookup still
       allocates an entry, which no in-order copy frees, and a later load
       reusing the tag is validated with the old data
     - high
     - ``win_flush`` drops window loads in the lookup stages and wins over a
       same-cycle allocation. At most one valid entry holds a tag
     - ``+test=early`` (``win_flush`` at w, w+1 and w+2, the tag then reused
       at another address), the tag-uniqueness assertion in
       ``lsu_early_entries``. The Murphi pipeline model (scenario P5)

The RTL assertions are evaluated by ``scripts/run_bench.py``, which builds
the testbench with assertions on. The sign-off bench build leaves them out.
