lane-swap-1: the lane-exchange ECO (release 1.2), first runs
==========================================================

Release 1.2 adds register ``DAC_LANES`` (interface specification, Lane exchange) as a functional ECO on
release 1.1's final database (``eco2/6_final.odb``). The RTL, model and bench changes are patches in
``eco/lane_swap``; ``make flow-lane-swap`` synthesizes the patched RTL, computes the patch and runs
``flow/eco_functional.tcl`` on the routed database (Implementation flow, Release 1.2).

All runs below used the release build folder, which already held release 1.1's database, so ``make``
found release 1.1's flow up to date. ``make signoff`` ran release 1.1's sign-off beside the ECO.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - step
     - commit
     - result
   * - trial
     - working tree
     - the ECO in a scratch folder, ``signoff run --only frozen`` on its database, and the Liberty views
       that are committed in ``views/``
   * - make signoff
     - efa2617 (ECO part at abbd9ee)
     - release 1.1 SIGNOFF OPEN as before; the ECO failed at its GDS step (a make race, fixed in
       abbd9ee), so its part ran again on its own (``make lane-swap-views lane-swap-signoff
       lane-swap-checks`` after the GDS step) and its sign-off showed the routing faults below
   * - make signoff
     - 106ed46
     - release 1.1 SIGNOFF OPEN, 29 checks passed, figures as in run release-2, ``make fourstate``,
       ``gates``, ``scan``, ``clocks`` pass; the ECO stopped at its fanout step (FLW-56, a reset net
       with 8 loads)
   * - make flow-lane-swap
     - 646007b
     - the ECO with every net routed again, 12 threads: three fanout buffers, and the detailed router
       brought all 54,155 nets to 0 violations; the machine stopped before the final report and GDS,
       and its build folder was lost with it, so the whole release ran again from a clean checkout
       (run lane-swap-2)

The patch
---------

``flow/eco_cones.py`` compared the two synthesized netlists. By gate structure alone, 368 registers looked
changed and 4,371 gates would have been copied: resynthesis maps the changed configuration module afresh,
and even ``pipit_lms`` and the peaking table path, whose RTL is unchanged, came out with a few gates more
or less. With unchanged modules trusted and the configuration and drive output modules compared by Yosys
equivalence, the patch holds exactly what the plan expected, the same in every run:

.. code-block:: text

   new registers: 2      u_control/u_config/dac_lanes[0], [1]
   changed registers: 67 stage_error[0], stage_word bits 1:0 of the first stage, 64 DAC data flops
   new gates: 328        the 64 selects (224 nand2), their select buffers, the decode and read-back
   old nets reused: 109

The ECO with only the changed nets rerouted (abbd9ee)
-----------------------------------------------------

.. code-block:: text

   eco: 2 registers and 328 gates created
   eco: 69 register inputs connected to their new cones
   eco: u_control/u_config/dac_lanes[0]$_DFFE_PN0P_ on clock leaf clk_control_tree_4_level_0_2 (6 sinks),
        scan ahead of u_control/u_config/stage_path\[1\]$_DFF_PN0_
   eco: u_control/u_config/dac_lanes[1]$_DFFE_PN0P_ on clock leaf clk_control_tree_3_level_0_1 (7 sinks),
        scan ahead of u_control/peak_write_word\[14\]$_DFF_PN0_
   eco: 43 gates without a load removed
   eco: 493 nets with changed pins to route
   eco: timing with extracted parasitics, eco_round1
   worst slack max 0.24
   worst slack min 0.04
   eco: 0 nets with changed pins to route
   eco: 133111 start fill cells put back, 483 taken by new cells, 347 new fill cells
   eco: 4 antenna diodes on clock nets

Its sign-off (``signoff run signoff/pipit_dpd_lane_swap.toml``, stopped before drc, lvs, ir and mutants):

.. code-block:: text

   PASS  rebuilt, lock, design, size, structure, placement, antenna, equiv, crossings, grid, frozen,
         bench, slack (39 of 39), corners, macros, coverage, clocks (16 of 16), constrained, exceptions,
         sdc, power, gatesim (24 of 24), rtl
   FAIL  parasitics   74 of 54152 loaded nets have no or partial parasitics: clk_cal_tree_7, ...
   FAIL  electrical   fanout 10 (at most 8) on u_input/s0_packet_i[13] and [3], 4 pins over
   FAIL  routing      74 nets open (e.g. clock_cal_tree_7_level_0_10/A on Metal1 does not reach
                      clock_cal_tree_7_level_1_3/X); 11 Metal2 spacing; 9,846 minimum-area faults,
                      most on the double-width clock routes
   frozen figures:    cells_added=344 cells_removed=43 cells_resized=0 cells_moved=0 nets_rerouted=36640

Equivalence with the resynthesized netlist, the comparison with the patched RTL, the gate-level bench,
the frozen keep items and timing passed, so the patch itself is right. The faults are the router's.

What failed and what changed
----------------------------

* The first trial placed each new flop on the control-clock leaf nearest to the centre of all its pins.
  ``dac_lanes[0]`` then sat among the peaking table's write registers, far from the packet decode that
  feeds it, and missed setup by 0.27 ns on extracted parasitics. The flops now take the leaf nearest to
  the gate that drives their input (worst setup on extracted parasitics +0.24 ns).
* The placer's fill step covered the start fill that had just been put back, so the ECO fills only the
  gaps that removed fill leaves beside new cells.
* The antenna repair put diodes on four clock feeds that the router had laid again. They are not tree
  cells, and sign-off's ``clock_tree`` keep does not count them; the ECO's own clock check lists them.
* The detailed router does not keep the wires that it is given: with the wires of only 493 nets taken
  off, it broke 74 double-width clock routes, and sign-off counted 36,640 nets rerouted against the
  goal of 600. The ECO now takes the wires off every net and routes them all again, as the timing ECO
  does, which routed clean in runs release-1 and release-2. The goal stays open (``signoff/pending``).
  Run lane-swap-2 later found that the ECO's own ``extract_parasitics``, run in the same session after
  the route, rewrote the wires; so part of the 36,640 and of the minimum-area faults here may be that
  fault's and not the router's. Which part was not measured.
* New loads took three ``s0_packet_i`` bits and a reset net past the fanout of 8 on start nets, which
  the repair may not touch. Such loads now move behind one new buffer, and the new flops take reset and
  scan-enable nets with room.

The whole sign-off of the ECO database that the flow now makes is run lane-swap-2.
