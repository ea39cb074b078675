2026-12-20-floorplan: open channels, padding and honest global-route timing
===========================================================================

The netlist of the frozen RTL (33f2aeb) was placed again with the flow of
commit fdac978, and judged at global routing before any RTL change, so that
the floorplan's share of the gain can be told apart from the RTL's. The run
used 4 threads to global routing and 6 for the detailed-routing trial.

Cause
-----

In run ``2026-12-20-signoff`` soft blockages covered the whole west channel
of every bank (11 um of the 13), so the logic packed the centre band and the
east block at the placement density of 0.62 while the channels stood empty.
The one-site padding was given to global placement only, and detailed
placement dropped it. The router's 1,654 markers after two iterations lie
over all the logic areas, mostly M2 and M3 end-of-line spacing between
neighbouring cells, and not in a congested spot (``5_route_drc.png`` of that
run, drawn by ``markers.py``).

The same run reported -52 ps on global-route parasitics after repair and
-170 ps after routing. Routing the repaired database again from scratch, in
a session of its own, gave -147 ps at the same endpoint. The repair had run
inside an incremental global route, which took the nets that it changed the
short way, so the -52 ps was not the global-route figure of the database
that the stage wrote:

.. code-block:: text

   endpoint (run 2026-12-20-signoff)    fresh GR   routed   difference (ps)
   par_inj/D                              -147.0   -170.3   -23.3
   u_data.u_bank_w0_odd.ce/D               -98.3   -132.9   -34.6
   u_pipe.u_write_data_gate.u_icg/ENA     -118.8   -132.9   -14.1
   u_data.u_bank_w0_even.we/D              -76.7   -118.9   -42.2
   bank_addr[7]/D                          -94.8   -109.3   -14.5
   u_entries.entry_state[47]/D            -105.4   -109.2    -3.8
   mean over the 723 endpoints failing after routing         -7.2

In the worst path the launch clock arrives 101 ps after the capture clock in
both, and the data path is 1.19 ns on the fresh global route and 1.22 ns
routed. One net, a ``BUFx24`` driving 40 fF across the die into an
``AND5x2``, takes 159 ps in both, where the incremental route had it at
27 fF and 73 ps.

Fix
---

- A 3 um soft blockage beside each bank's pins replaces the channel-wide
  one, and the rest of each channel takes cells. The target density drops
  from 0.62 to 0.55.
- ``set_placement_padding`` keeps one site on each side of every cell
  through each legalisation.
- Global-route repair runs in two rounds, each ended by a fresh global
  route of the whole database, on which the stage's figures are read.
- The outline is fixed at that of the frozen RTL, the SRAM clock taps are
  set at the fast corner (DR-1) and the hold margin is 5 ps.

.. image:: 2026-12-20-floorplan.png
   :alt: Placement with the bank channels open, macros named

Figures
-------

.. code-block:: text

                                   2026-12-20-signoff   this run
   floorplan utilization           53.0%                53.0% (fixed outline)
   placed cells                    29,234, 4,759 um2    28,885, 4,727 um2
   setup after placement repair    +2.3 ps              +0.7 ps
   hold cells at the clock tree    3,612                1,881
   SRAM inputs with hold < 0 (FF)  131 of 805           0 of 805 (worst +28.5 ps)
   global route, before repair     -176.0 ps            -85.2 ps
   global route, after repair      -52.2 ps (incr.)     -30.4 ps, then -20.1 ps (fresh)
   TNS after repair                -436 ps (incr.)      -51 ps, 8 endpoints
   hold after repair (FF)          -15.3 ps             -6.5 ps
   global-route overflow           0                    0

The endpoints left at -20 ps are the validation at A (``head_q`` through the
36-bit address add and the compare over all entries into ``a_inorder_q``,
``event_valid`` and ``event_fail``), then a bank chip enable and two
``bank_addr`` bits within 4 ps.

Detailed routing trial
----------------------

The global-routed database of this run was routed with the flow's
``route.tcl`` at 6 threads on a shared machine, to see whether the markers
fall faster than in run ``2026-12-20-signoff``. The trial was stopped in
its third iteration to free the cores for the full run, so no routed
database came of it.

.. code-block:: text

   iteration   2026-12-20-signoff (12 threads)   this trial (6 threads)
   0           11,458 markers, about 27 min        9,963 markers, 39 min
   1            1,654 markers, about 28 min        1,133 markers, 37 min
