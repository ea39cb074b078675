2026-12-21-cts-repeat: why the clock-tree stage did not repeat
===============================================================

Of three clean runs of the release 1.1 content at ``THREADS=10
ROUTE_THREADS=12``, two ended the clock-tree stage at 281,624.9 um of HPWL
and one at 281,625.1 um, and every later stage differed. We ran ``cts.tcl``
of ef46569 by hand on one ``3_scan.odb`` (md5 9183c661), at ``-threads 10``
unless noted, in clones of the repository in several folders, and compared
the ``4_cts.odb`` files. Outcome A is c8228f44 (281,624.9 um), outcome B is
935a66b9 (281,625.1 um). A full ``make signoff`` of ef46569 beside the
project folder gave A, with the same bytes.

.. list-table::
   :header-rows: 1

   * - Runs
     - Folder
     - Setting
     - ``4_cts.odb``
   * - R01, Q01, D01, W02
     - a1
     - plain, with a write before the mirroring, with its debug print, with
       ``PWD`` set to a2's path
     - B
   * - N01
     - a1
     - ``setarch -R`` (no address-space randomisation)
     - B
   * - F01
     - a1
     - ``env -i`` with a fixed environment
     - A
   * - T01
     - a1
     - ``-threads 1``
     - A
   * - P01, P02, R02, D02, F03
     - a2
     - plain, with DEF checkpoints after nine steps, debug print,
       ``env -i``
     - A
   * - R03
     - a3
     - plain
     - A
   * - F02
     - a longer path
     - ``env -i``
     - B

Folders a1, a2 and a3 have paths of the same length. Within one folder,
environment and thread count every repeat gave the same result (a1 five
times B, a2 six times A).

Cause
-----

The logs of the two outcomes are the same from the start through the last
``detailed_placement`` (legalised HPWL 284,893.6 um), including the tree,
the buffer counts and every repair table, and the database written just
before ``optimize_mirroring`` is the same byte for byte (deffa783). The
mirroring then takes the same 30,685 candidate nets in a different order,
and the two results differ in a single flop (``u_entries.entry_pc[201]``
mirrored in B, ``entry_pc[690]`` in A). The command keeps its nets in a map
keyed by their addresses and sorts them by HPWL without a stable order, so
nets of equal HPWL keep an order set by where the session allocated them.
About 2,000 nets are created in the session, and their place in memory
followed the folder, the environment and the thread count. A uniform shift
of the heap keeps that order, which is why ``setarch -R`` changed nothing.

Fix
---

``optimize_mirroring`` now runs in a session of its own that reads the
stage's database and does nothing else first (``mirror.tcl``), at the end
of the placement, scan and clock-tree stages. On the same input, that
split gave A in every folder and setting tried:

.. code-block:: text

   run  folder          setting     unmirrored db   4_cts.odb
   X01  longer path     env -i      96f2e365        c8228f44  (F02 there gave B)
   X02  a1              plain       96f2e365        c8228f44  (R01 there gave B)
   X03  a3              setarch -R  96f2e365        c8228f44
   S01  a1              plain       deffa783        c8228f44
   S02  longer path     plain       deffa783        c8228f44

Ten more runs of the mirroring alone on the unmirrored database, and four
in other folders (one with an environment variable of random size), all
gave A. The tree stage's reports now show the placement before mirroring,
which on this input moves the worst setup slack from -48.1 to -49.9 ps and
hold from +3.3 to +5.0 ps, with the tree, the cell usage and the macro
clock report unchanged.

Two clean runs of the fix
-------------------------

Two clean clones of d301ed3 beside the project folder (``rel_a`` and
``rel_b``) ran ``make signoff THREADS=7 ROUTE_THREADS=7`` side by side. We
wrote a DEF from every database of both and compared them. They are the
same at every stage through global routing, as are ``1_synth.v``,
``3_scan.v``, the SRAM clock report and the timing reports of the tree and
global-routing stages:

.. code-block:: text

   database        DEF (both runs)   database bytes that differ
   3_place.odb     db74bffb          1,387 of 19,413,531
   3_scan.odb      ef537701          differ
   4_cts.odb       93f5db49          1,057
   5_grt.odb       c996b108          differ

Every differing byte belongs to the block's table of instance headers, one
record per master in use, which DEF does not carry. A record takes a free
slot when its master gets a first instance and frees it when the last one
goes, and freed slots are reused last in, first out. In the placement stage
``repair_timing`` swapped two ``AO33x2_ASAP7_75t_R`` and three other cells to
SLVT in another order in ``rel_a``, so one slot was freed before, not after,
a new master took it. The final cells are the same in both. Five runs of
``place.tcl`` at two and four threads, in other folders and environments,
and six runs of ``repair_timing`` alone at one to four threads all gave the
order of ``rel_b``, so the order of ``rel_a`` was not reproduced and the
line in the tool that sets it was not found. From there on every master
used for the first time lands in another slot, so no later database of the
pair can be equal byte for byte. A fresh ``read_db`` and ``write_db`` keeps
the bytes as they are. The detailed router, the legaliser and
``global_connect`` do not depend on that order, as far as the OpenROAD
source was read.

The two runs were stopped during detailed routing, to give one run of
commit b342d78 the machine, so the pair was not compared through the final
netlist and DEF.

Not checked
-----------

- Why folders with paths of one length lay out memory differently was not
  found. The ``PWD`` variable alone does not do it (W02).
- The placement and scan stages also mirror after creating nets. Their
  outputs repeated in every recorded run, and they get the same split
  without a probe of their own.
- Whether the swap order of ``repair_timing`` follows the thread count
  (``rel_a`` ran at seven threads on a loaded machine) was not tested.
