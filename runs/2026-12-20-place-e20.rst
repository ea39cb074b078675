2026-12-20-place-e20: placement at 20 entries
=============================================

The trial netlist at the chosen ``EARLY_ENTRIES`` of 20, through global
placement and placement repair (6 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Synthesis
     - 65 s
     - 26,010 cells (13 macros), 10,138.6 um2, 3,808 um2 of standard cells,
       6,965 flops, 60 clock gates
   * - Floorplan
     - 18 s
     - core 203.904 x 100.440 um, die 206.064 x 102.600 um, utilization
       53.06%, aspect 2.03
   * - Power grid
     - 65 s
     - VDD and VSS connected
   * - Placement
     - 437 s
     - 29,066 instances (taps left out), 4,728 um2, utilization 54.0%

.. code-block:: text

   worst slack max 3.63
   worst slack min 19.83
   tns max 0.00
   R    22773   78.3%
   L     4819   16.6%
   SL    1474    5.1%

The worst paths are ``vic_ready`` into the next state of the 128-bit
``vic_data`` register (+3.6 ps), which a handshake input must drive
directly, and the pipe's head registers into the bank chip enables and the
early-entry check (+3.7 to +4.4 ps). The estimated routing demand (RUDY)
peaks at 48% in the centre band between the bank rows, where the read data
runs east, and the channels west of the banks stay free of cells.

.. image:: 2026-12-20-place-e20.png

``signoff run --early`` on this database passed lock, placement (taps),
constrained, exceptions and sdc in both modes (SIGNOFF PARTIAL, 16,424
timed endpoints, 10 exceptions). scripts/check_floorplan.py passed 17 items,
with scan chains not yet stitched.

Not run: clock tree, routing, hold at the fast corner, power and IR drop.
