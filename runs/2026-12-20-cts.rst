2026-12-20-cts: scan stitching, clock tree and the first global route
=====================================================================

Commit 4c1a3cb, 8 threads, from the placement of ``ci-38fc322`` (29,309
instances, WNS +0.5 ps).

Scan
----

Eight chains are stitched by placement: seven of 980 flops on ``clk`` and one
of 105 on ``hclk``. The first attempt stopped on ODB-0372, because placement
had marked the scan-input tie nets dont_touch, and the flag is now cleared
before stitching. scripts/scan_shift_sim.py shifted a pattern through all
eight chains of ``3_scan.v`` and saw each chain's length and inversion.

.. code-block:: text

   chain 0  clk     980 flops    5337.5 um of SI net half-perimeter
   chain 6  clk     980 flops    2909.0 um of SI net half-perimeter
   chain 7  hclk    105 flops     724.5 um of SI net half-perimeter

Clock tree and DR-1
-------------------

The 13 SRAM clock pins are taken off the tree before clock_tree_synthesis.
Each is then driven by its own BUFx12, fed from the input net of an
ungated tree buffer, and of eight candidate taps the one nearest 60 ps
ahead of the flops is kept. Hanging the pins straight on upper tree nets
gave 450 to 660 ps against a target of 432 ps, because the 25 fF clock pin
is slow to drive. Fast-corner hold on every SRAM input, before hold repair
(estimated parasitics):

.. code-block:: text

   flop clock latency (clk, 6860 flops): mean 495.4 ps slow, 223.7 ps fast
   macro                        inputs     worst       < 0  off slow  off fast
   u_data.u_bank_w0_even.u_ram      74      31.3         0     -62.5     -10.0
   u_data.u_bank_w1_odd.u_ram       74      14.5         0      -8.6      18.2
   u_data.u_bank_w3_even.u_ram      74     -17.5        66     -64.0      -9.5
   u_tags.u_tag_w3.u_ram            35     -37.2        30     -38.1       7.0
   all SRAM inputs: 805, worst hold slack -37.2 ps, 133 below zero

The SRAMs lead their drivers by about 60 ps at the slow corner, but only by
5 to 27 ps at the fast corner, where the tree is faster, and three SRAMs
(bank w1 odd, tags w1 and w3) end up behind. So the offset alone does not
hold the fast corner, and hold repair covers the rest.

The first hold repair (15 ps margin) found 4,491 failing endpoints, 2,991 of
them scan inputs between neighbouring flops, and stopped on RSZ-0060 at
6,759 buffers. With the kit's HB delay cells freed for hold repair it
converged:

.. code-block:: text

   hold cells inserted: 3625
   worst slack max 2.11
   worst slack min 9.35
   clk  slow flops  6860  latency min  432.9 mean  492.9 max  536.1 ps  port registers  945 from  -40.1 to   42.2 ps of the mean
   clk  fast flops  6860  latency min  191.7 mean  222.7 max  250.1 ps  port registers  945 from  -21.1 to   27.4 ps of the mean

After the tree the block has 33,101 instances, 5,309 um2 of cells and 56.8%
utilization. Port registers lie within 42 ps of the mean at the slow
corner.

Global routing
--------------

Global routing of this database with a 0.25 layer adjustment on M2 to M7
did not converge and was stopped after 25 minutes. A diagnostic run with
five repair iterations ended with 565 overflows, 456 of them on M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              368562        127641           34.63%             4 /  0 / 51
   M4              390708        109231           27.96%             3 /  0 / 52
   M6              331338        100861           30.44%             4 /  0 / 456
   M7              388271          9149            2.36%             0 /  2 /  4
   Total          2427755        598159           24.64%            12 /  2 / 565

The overflow lies in the columns at x = 120 to 140 um and in the centre
band around them, where the way read data, the tag data and the repair
buffers cross, while M7 stays nearly empty. Not checked: whether the M8
strap vias down to M5 take the M6 tracks there.

The overflow sits where the tracks run out, while three quarters of the
routing resource is free, so the next run lowered the capacity adjustment on
M2 to M7 from 0.25 to 0.10. Global routing then took 18 minutes and left 16
overflows:

.. code-block:: text

   M2              433725        140320           32.35%             1 /  0 /  1
   M4              439191         99442           22.64%             1 /  0 /  1
   M6              428372         97906           22.86%             1 /  0 / 14
   Total          2913317        598253           20.54%             3 /  0 / 16

Most of the 16 are single nets in global-routing cells with no horizontal
capacity at all (``capacity:0 usage:1``) at y = 34.8 um over the odd bank
row and at y = 48.5 um on the centre band's south edge, at x = 104 to
163 um. A lower adjustment cannot give tracks there. Which blockage zeroes
them (the bank obstructions, the M6 straps over the banks or the M8 strap
vias) was not found in this session, and detailed routing was not started,
since it needs no overflow first.

Grid fix
--------

The zero-capacity cells lie under the M8 straps. M8 ran parallel to M6 and
reached the grid through via stacks down to the M5 straps, so every M5
crossing under an M8 strap blocked M6, and over the banks, which block M2
and M4, no horizontal track was left in those rows. The grid now has M7
straps (0.544 um, 10.8 um pitch), with M6 to M7 and M7 to M8 connections,
and no M5 to M8 stack. M7 carried almost no signal wire, so the straps cost
little. Rebuilt from the grid at 8 threads:

.. code-block:: text

   3_place   worst slack max -0.99   tns max -0.99   (ideal clocks)
   4_cts     worst slack max 2.74    worst slack min 4.14   hold cells inserted: 3957
   5_route   M6   444788   124041   27.89%   0 / 0 / 0
             Total 2874702 564243   19.63%   0 / 0 / 0
             Global routing runtime = 00:00:46

Global routing now ends with no overflow in 46 s. With global-route
parasitics the slow-corner setup slack is -65.0 ps (TNS -2,050 ps) and the fast-corner hold
slack -14.8 ps, against +2.7 and +4.1 ps on placement estimates, so timing
repair after global routing is needed before the detailed route is judged.
check_floorplan and ``signoff run --early`` pass on the rebuilt placement.

Detailed routing
----------------

After the repair round on global-route parasitics (commit cc90caa) the
stage reported:

.. code-block:: text

   worst slack max -53.08
   worst slack min 6.25
   tns max -379.46

Detailed routing was started on that database with 8 threads. Its first
iteration was still running when the session ended, with 9,628 markers at
70% of the die after about 50 minutes and 16.8 GB of memory. No later
iteration, fill, final database or GDS was reached, so nothing routed is
recorded here. Setup at -53 ps is 4.5% of the period, which is short of
"nearly met", and the next run should close more of it on global-route
parasitics (the pipe's head registers and the ``vic_ready`` next-state
logic lead the list) before detailed routing is started again.
