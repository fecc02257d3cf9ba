parts-1: clock parts cut by placement band, judged at global route
=================================================================

Trials of the new clock tree on the placement of run release-1 (the same database bit for bit, since
synthesis and placement were unchanged), taken again from the clock-tree step through global routing on
8 threads, and judged with ``make clocks`` on the global-route estimate before any detailed route. The
trials ran on the working tree that became commit 9515021. Four trees were built, and each was read
before the next.

Tree builder on band parts
--------------------------

The first trial kept the tree builder for the parts and only changed the cut. Every part's box was clear
of macros, but the new leaf check stopped the clock-tree step:

.. code-block:: text

   clk_control_tree_3   82 registers, 16 leaf nets, longest leaf net 561 um, farthest flop 520 um
   clk_cal_tree_7       96 registers, 16 leaf nets, longest leaf net 544 um, farthest flop 504 um
   [ERROR FLW-0030] 47 clock leaf nets span a macro: {clk_peak_output_cluster_4 over
     u_peak_table/u_next/u_macro} {clknet_4_15__leaf_clk_control_tree_3 over
     u_control/u_records/u_rec_iq/u_macro} ...

The flops of ``clk_control_tree_3`` lie in the trunk channel at y = 742 to 758 um, and the tree builder
placed their leaf buffers at y = 1,060 to 1,068 um, north of REC_IQ. The channel was not full (0.42 of
its area after the tree), so the buffers were put there by the tree builder, not by legalization. Its
topology for a flat box of 594 x 76 um put branch points on the macro. This is the mechanism behind
release-1's late leaves as well.

Fix: the flow builds each part's tree itself, in groups of at most eight by band and by halves, with a
buffer at each group's centre, level by level. A first version left scattered control parts with leaf
nets up to 686 um (47 registers over 493 x 476 um), so a group whose box spans more than 200 um is
halved again. The DAC output clusters are built the same way, which ended the cluster of
``clk_peak_output`` that spanned the peaking NEXT macro.

Balance and hold
----------------

The second trial (own trees) reached global routing with no leaf net over 201 um, but the balance did not
settle: 76, 55 and 41 stage cells changed in its three passes, and G_MAIN's parts stayed 0.2 ns late.
The DAC spur's first stage sat on the gate's output, so each swap there changed the load of the weak
``sg13g2_slgcp_1`` and moved every register under the gate. Global routing then found 449 hold misses
(472 hold buffers, 712 s of repair) and 83 macro pins short of hold in a round, each delay cell
legalized one at a time. The registers now arrived about 0.15 ns earlier than in release-1, while the
tree builder's macro trees under G_CAL still spread from 1.60 to 2.16 ns. The trial was stopped.

Fixes: a feed buffer puts only ``sg13g2_buf_16`` inputs on each gate; each macro gets a buffer of its own
at its clock pins, fed from spur buffers beside the gate; the drive lead drops from 0.32 to 0.25 ns.

The third trial (C) then met hold with no macro pin short (291 hold buffers, 405 s), and the fourth (D)
added the per-part stage bias and a fourth balance pass. Both passed every limit of ``make clocks`` on
the estimate. D is what was committed.

.. list-table::
   :header-rows: 1

   * - figure (slow, global-route estimate)
     - release-1 (extracted)
     - trial C
     - trial D
     - plan on the estimate
   * - skew ``clk_smp``
     - 0.764
     - 0.610
     - 0.514
     - 0.6
   * - skew G_CAL / G_LOOKUP
     - 0.575 / 0.351
     - 0.178 / 0.257
     - 0.204 / 0.165
     - 0.5
   * - skew G_MAIN / G_PEAK
     - 0.459 / 0.516
     - 0.344 / 0.326
     - 0.315 / 0.319
     - 0.4
   * - insertion ``clk_smp``
     - 2.655
     - 2.355
     - 2.265
     - 2.55
   * - worst clock pin slew
     - 168.6 ps at typical
     - 0.050 ns
     - 0.050 ns
     - 0.18 ns
   * - gates against plan
     - +0.015 to +0.084
     - -0.008 to +0.011
     - -0.008 to +0.011
     - 0.15
   * - setup / hold (flow's view)
     - 
     - +0.15 / +0.09
     - +0.07 / +0.09
     - 

Each part's registers spread by at most 0.07 ns in trial C, so what is left of the skew is the balance's
residue between parts (means 2.03 to 2.28 ns in C) and the DAC spur, 0.25 ns ahead of the drive parts on
purpose. Fast-corner skew in D is 0.224 ns across ``clk_smp``.

Not judged here: the extraction after detailed routing, and the ECO. Those come from run release-2.
