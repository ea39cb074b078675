2026-12-19-place-e16: first full netlist at 16 entries
======================================================

The first run of the whole RTL through synthesis and placement, with
``EARLY_ENTRIES`` at the planned 16. Its purpose was to count cells and set
the entry count.

.. code-block:: text

   24101 9.79E+03 cells                      (synthesis, 13 macros included)
   cells 27162 (flops 6263, clock gates 52, buffers and inverters 5709), area 4343.9 um2
   worst slack max 2.69
   worst slack min 19.68
   tns max 0.00

The plan assumed about 50,000 placed instances at 0.14 um2 each. The block
comes out at about 27,000, because ASAP7's flops and gates are small and the
entry arrays are mostly flops. Each entry adds about 500 placed instances,
so no accepted size (12 to 20) reaches 50,000. We set ``EARLY_ENTRIES`` to
20, the size nearest the plan, and added no logic to reach a count.

Earlier trial placements of unfinished RTL missed setup by up to 73 ps on
the ``scan_en`` fanout tree and by 12 ps on the pipe's head registers. They
are not kept as records, since the RTL changed under them. This run met
setup with 2.7 ps to spare.

Not run: clock tree, routing, hold at the fast corner.
