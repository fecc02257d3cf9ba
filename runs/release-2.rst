release-2: one make signoff from a clean checkout
================================================

``make signoff`` in a fresh clone of commit 9196823 (the last flow change is 9515021; 9196823 adds only
records), on 8 threads: synthesis to GDS, both ECO rounds, the hand-off views and the sign-off run. The
clock tree is the one of run parts-1: parts cut by placement band, the flow's own part trees, a buffer
at each macro's clock pins, and an ECO that leaves the tree alone. Synthesis through global routing came
out as in parts-1's trial D: the same balance passes (59, 46, 32 and 28 stage cells changed) and the same
window line. The flow to the second round's GDS took 2 h 44 min on this machine (global route 26 min,
detailed route 37 min with its antenna pass, each ECO round about 25 min, since each routes every net
again).

The first pass had no Liberty views of this database to compare, so sign-off's ``rebuilt`` check failed
on it, and its ``slack`` and ``clocks`` checks failed only because two rows of signoff/pending had
nothing left under them (hold at fast, clock slew at typical). The third row, the skew of the project's
own clock check, had nothing under it either. The project's clock check, run by
hand on the first pass's extraction, passed every limit. The first pass was stopped while sign-off's DRC
ran, once every other sign-off check had given its verdict, so its project checks did not run. The views were committed and the three rows
removed (cdc90b2), and ``make signoff`` was run again in the same clone. It found the flow and the views up to
date (it merged the base variant's GDS again, which is not a hand-off view), and ran sign-off and the
project's checks on the same database.

Global route (the estimate)
---------------------------

.. code-block:: text

   clock window: DAC outputs from 1.721 ns, latest drive register +0.316 (plan +0.4),
                 latest register +0.490 (plan +0.6), insertion 2.210 (plan 2.55)
   clock slew: worst 0.050 ns at u_control/u_lms/main_landed_bin[10]$_DFF_PN0_/CLK, 0 pins over 0.18 ns
   parts: 44, longest leaf net 201 um (clk_lookup_tree_5), farthest flop 143 um; no leaf net spans a macro
   repair: setup +0.07 ns, hold +0.09 ns (flow's estimate), 255 hold buffers, no macro pin short

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - found on its own extraction
     - changes
   * - 1 (``eco``)
     - setup +0.09 ns, hold -0.11 ns, 10 slew and 3 capacitance misses on data nets (the CAP and REC
       address nets)
     - 8 long nets buffered, 1 cell upsized, 168 hold buffers; 1,063 clock nets unchanged
   * - 2 (``eco2``)
     - setup -0.44 ns (``u_main_interp/phase_delta[13]``, 40 endpoints), hold +0.07 ns, 1 slew miss
     - 1 long net buffered, 6 cells upsized, 14 hold buffers; 1,063 clock nets unchanged

The first round's setup miss on the second round's extraction comes from the first round's own edits,
which it times without parasitics on their new nets; the second round mends it. Neither round touched a
clock net, and the check that fails a round that would (FLW-40) did not fire.

Sign-off
--------

Second pass (cdc90b2, same database, 8 jobs, about 50 minutes, most of it in DRC at 2,956 s): **SIGNOFF OPEN**,
29 checks passed, open: mutants, under its row in signoff/pending. The block is not signed off.

.. code-block:: text

   setup/func/slow         +0.179 ns (dac_main_i[11] from u_main_drive/u_port/drive_i[11])
   hold/func/fast          +0.081 ns (u_control/u_records/polar_data_pin[9] from u_vector/angle[9])
   hold/shift/fast         +0.027 ns (dac_valid from u_main_drive/u_port/drive_valid)
   electrical              every slew, capacitance and fanout limit met at all corners
   clocks                  16 of 16 items, no clock pin over 150 ps at typical
   mutants, all            23 of 30 (76.7%, bar 85%); control 17 of 20
   coverage                lines 100% (889 of 889), branches 99.4% (309 of 311)
   power                   107.06 mW at typical
   ir                      VDD 0.109% (1.31 mV), VSS 0.098% (1.18 mV)
   size                    47,614 synthesized cells (bar 49,500)

Passed: lock, rebuilt, design, size, structure, placement, equiv, antenna, crossings, bench, grid,
parasitics, electrical, slack, macros, corners, coverage, routing, power, rtl, gatesim, clocks,
constrained, exceptions, sdc, ir, lvs, drc, goals. Not applicable: frozen, levels, faults, record (the
figures went to runs/signoff.csv). The lock is checked where the locked limits sit beside the checkout.

Project checks
--------------

``make fourstate`` (529 cycles), ``make gates`` (39,170 edges) and ``make scan`` (seven ``clk_smp``
chains of 684 and 685 flops and one ``clk_obs`` chain of 59, each returned after exactly its length) pass
on the final database. ``make views`` passes its LEF outline check and the standalone-SDC check of both
modes. ``make clocks`` on the sign-off extraction:

.. code-block:: text

   slow   insertion clk_smp       2.363 (4806 pins)                   <= 2.7        PASS
   slow   skew clk_smp            0.550 (1.813 to 2.363, 4789 pins)   <= 0.7        PASS
   slow   skew G_CAL              0.234 (2.128 to 2.363, 1889 pins)   <= 0.5        PASS
   slow   skew G_LOOKUP           0.222 (2.088 to 2.309, 1298 pins)   <= 0.5        PASS
   slow   skew G_MAIN             0.367 (1.813 to 2.180, 648 pins)    <= 0.5        PASS
   slow   skew G_PEAK             0.348 (1.834 to 2.182, 647 pins)    <= 0.5        PASS
   slow   skew clk_obs            0.012 (0.683 to 0.695, 59 pins)     <= 0.5        PASS
   slow   arrival G_CAL / G_LOOKUP / G_MAIN / G_PEAK  +0.029 / +0.086 / +0.116 / +0.116 of plan  PASS
   slow   gated share clk_smp     93.6% (4482 of 4789 flops)          >= 85%        PASS
   fast   insertion 1.066, skew clk_smp 0.247, gates 0.132 to 0.194, every gate within 0.063 of plan  all PASS

Against release-1 the skew across ``clk_smp`` fell from 0.764 to 0.550 ns and the insertion delay from
2.655 to 2.363 ns at slow. Without the DAC output flops the ``clk_smp`` registers span only 0.312 ns.

Noticed and left alone
----------------------

- Port A of both LIVE macros and of the main NEXT macro is clocked with the registers (2.05 to 2.15 ns
  at slow) rather than about 0.6 ns ahead as the trunk plan intends; their paths meet setup and hold in
  sign-off, and the spur was not examined further.
- The first ECO round's edits are timed without parasitics on their new nets; the second round found
  -0.44 ns of setup from them and mended it with six upsized cells.
- Each ECO round routes every net again (about 25 minutes a round).
- The balance between parts leaves up to 0.19 ns between part means under one gate (G_CAL parts 10 and
  2, G_LOOKUP parts 3 and 5, at slow), inside the limits.

Review items of release 1.0
---------------------------

Each item of the review of release 1.0, with what this run shows.

1. Parts cut by band, roots at the part centres, leaf report. Done in flow/trunk.tcl and
   flow/clock_leaves.tcl (runs/parts-1.rst). In this run 44 parts, none with a macro in its box, the
   longest leaf net 201 um and the farthest flop 143 um from its leaf buffer; the stage fails with FLW-30
   on a leaf net over a macro (seen failing on 47 nets of the tree builder's own trees in parts-1).
2. Tree final after the clock-tree stage. Both ECO rounds left all 1,063 clock nets unchanged (their
   check, FLW-40, was seen failing on release-1's base with a resized trunk buffer); clock slew at
   global routing at most 0.050 ns at slow against the stage's limit of 0.18 ns, and sign-off finds no
   clock pin over 150 ps at typical.
3. Skew window. In the trunk plan (Skew window). On the estimate: latest register 0.490 ns after the
   earliest DAC flop (plan 0.6), 0.316 ns under the drive gates (plan 0.4), insertion 2.210 ns (plan
   2.55). Extracted: skew 0.550 ns across ``clk_smp``, 0.367 and 0.348 ns under G_MAIN and G_PEAK,
   insertion 2.363 ns. The DAC outputs had 0.141 ns of setup slack in release-1 and have 0.179 ns
   here, so the spur was not planned later.
4. Hold after the last reroute. In release-1 the final reroute moved the repaired endpoints whose clocks
   it did not change by at most 7 ps, and the five endpoints that ended between -0.005 and +0.060 ns all
   had ECO clock buffers in their capture clock, which this tree no longer has; the margin of 0.1 ns was
   kept. Hold at sign-off: +0.081 ns at fast in func and +0.027 ns in shift.
5. One clock routing rule. ``-apply_ndr none`` stays in CTS_ARGS, since the tree builder's default
   puts its own rule on its trees; the double-width rule of flow/global_route_pre.tcl is the one that
   acts (369 upper tree nets). The control parts still use delay cells (three a part, 1.17 ns on ``clock_control_tree_2`` at slow),
   because buffers and wire would need about a dozen ``sg13g2_buf_16`` stages a part; the trunk plan
   says so (Balance).
6. Unchecked cycles and survivors. The bench now checks reset entry and release, the drive at zero
   while ``dac_valid`` is low and the results read during a calibration (doc/verification.rst,
   Unchecked cycles). The draw still catches 23 of 30 and 17 of 20; each survivor stays listed with its
   reason, and the mutants row of signoff/pending names its three attempts.
7. Small items. The ``[[timing.offset]]`` reason has no figures; the README's release line is fixed;
   the integration notes say that the views carry the 5% derate and the chip sets its derate of the two
   instances back to 1.0; the trunk plan lists the plan revision of each run (Plan revisions).
