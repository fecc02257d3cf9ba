lane-swap-2: release 1.2 from a clean checkout
==============================================

Run lane-swap-2 built release 1.1 and the lane-exchange ECO from a clean checkout of 646007b with an
empty build folder, on a new machine of the same kind (15 cores), with 8 threads in every step, as
``make signoff`` runs them: ``make flow-eco``; then release 1.1's views, ``signoff run --record`` and
the four project checks beside ``make flow-lane-swap``; then the ECO's views, sign-off and checks. The
ECO's Liberty views were committed (``make lane-swap-views-commit``) before its sign-off, since the
sign-off compares them with a fresh build. Two faults that the ECO's sign-off found were fixed in the
flow, and the ECO ran again in the same build folder at each fix; release 1.1's part did not change.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - step
     - commit
     - result
   * - release 1.1: ``make flow-eco``, views, sign-off, checks
     - 646007b
     - flow 80 min to the second ECO round's GDS; SIGNOFF OPEN, 29 checks passed, open: mutants
       (24 of 30); ``rebuilt`` 3 of 3 against views/release-1.1, so the Liberty views of the rebuilt
       database are byte for byte release 1.1's; ``make fourstate``, ``gates``, ``scan``, ``clocks``
       PASS
   * - ECO, every net routed again
     - 646007b, views dcd0fd4
     - SIGNOFF FAIL, 27 checks passed: routing and drc failed, mutants and goals open (below)
   * - ECO, only the changed nets routed
     - ba2e416
     - routing failed (74 clock nets open, 147 minimum-area faults on clock routes); the sign-off was
       stopped after its routing check
   * - ECO, every net routed again, extraction in its own session, removed gates' gaps filled
     - 4666f1e
     - SIGNOFF OPEN, 29 checks passed, open: mutants (24 of 30) and the goal nets_rerouted (11,003
       against 600); signed off at bee78e9 with the views of this database; ``make lane-swap-checks``
       PASS

Release 1.1 again
-----------------

.. code-block:: text

   SIGNOFF OPEN pipit_dpd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels,
   faults, record
   figures: synth_cells=47614 power_mw=107.06 setup_slack_ns=0.17869 hold_slack_ns=0.027231
   make clocks, slow: insertion clk_smp 2.363, clk_obs 0.695; skew clk_smp 0.550, G_CAL 0.234,
   G_LOOKUP 0.222, G_MAIN 0.367, G_PEAK 0.348, clk_obs 0.012; gated share 93.6% (4482 of 4789)
   make clocks, fast: insertion clk_smp 1.066, clk_obs 0.308; skew clk_smp 0.247
   FOURSTATE PASS, GATES PASS (RTL and netlist), SCANSHIFT PASS, CLOCKCHECK PASS

Every figure is run release-2's.

The ECO with every net routed again (646007b)
---------------------------------------------

.. code-block:: text

   eco: 2 registers and 328 gates created
   eco: 69 register inputs connected to their new cones
   eco: 43 gates without a load removed
   eco: s0_packet_i\[13\] (10 loads) drives 4 new loads through eco_lane_swap_fanout_0
   eco: s0_packet_i\[2\] (9 loads) drives 3 new loads through eco_lane_swap_fanout_1
   eco: s0_packet_i\[3\] (10 loads) drives 3 new loads through eco_lane_swap_fanout_2
   eco: 54155 nets to route                      detailed route: 0 violations
   eco: timing with extracted parasitics, eco_round1
   worst slack max 0.17
   worst slack min 0.09

   SIGNOFF FAIL pipit_dpd_lane_swap (not signed off): 27 passed; failed: routing, drc; open: mutants,
   goals
   FAIL  routing   Metal2 minimum area 8,754, Metal3 737, Metal4 356; Metal2 spacing 4; NS Metal 2
   FAIL  drc       M2.d 45,105, M3.d 4,682, M4.d 2,193, M2.a 2, M2.b 2, NW.b 4
   OPEN  goals     nets_rerouted 38,304 (at most 600)
   frozen figures: cells_added 347, cells_removed 43, cells_resized 0, cells_moved 0
   figures: synth_cells=47818 power_mw=107.25 setup_slack_ns=0.16616 hold_slack_ns=0.026766

The router had ended with no violation, yet sign-off found 9,800 minimum-area faults, 8,379 of them on
signal nets. The ECO's session was run again in a scratch folder with its database written at each
step, and OpenROAD's own checker (``drt::check_drc``) read a 100 um box of the control area
(150 to 250 um by 650 to 750 um) in each copy:

.. code-block:: text

   eco2/6_final.odb (start)                      0 markers
   after the first route                         0 markers
   after extract_parasitics and timing           1932 markers (920 minimum area, 908 shorts, 104 spacing)
   after the second round, the fill, the final   1932 markers

``extract_parasitics`` rewrote the wires of the session that it ran in, after a clean route. The ECO now
writes its database and extracts a copy in an OpenROAD session of its own (``flow/eco_extract.tcl``); the
SPEF that it writes is the same as before, line for line but for its date. The fault explains run
lane-swap-1 too, whose route was extracted in the same session. The timing ECO (``flow/eco.tcl``)
extracts only before it takes every wire off, and so never met it.

The four NW.b faults lay in the configuration's rows, where removed start gates had left empty sites
beside new cells; the ECO put fill back only where start fill had been. It now fills the removed
gates' gaps too.

The ECO with only the changed nets routed (ba2e416)
---------------------------------------------------

With the extraction in its own session, the ECO took the wires off only the 495 nets whose pins had
changed, and the router kept the others (it routed them to 0 violations). Sign-off, stopped after its
routing check:

.. code-block:: text

   FAIL  routing   74 of 54155 signal nets open: clk_cal_tree_7_level_1_3
                   (clock_cal_tree_7_level_0_10/A on Metal1 at 1430.690 806.825 um does not reach
                   clock_cal_tree_7_level_1_3/X), ... and 69 more
                   Metal4 minimum area 50, Metal5 97, on clock nets such as clk_cal_tree_11_level_1_1
   PASS  lock, design, size, structure, equiv, placement, antenna, bench, frozen, grid, coverage,
         constrained, clocks, sdc, exceptions, macros, power, gatesim, rtl

None of these clock nets had changed pins: the router does not hand back the double-width clock routes
that it reads. Run lane-swap-1 had 74 open clock nets as well, the first of them the same net. The ECO therefore routes every
net again in its first round. The goal of 600 nets rerouted stays open (``signoff/pending``).

The release (ECO at 4666f1e, sign-off at bee78e9)
-------------------------------------------------

.. code-block:: text

   eco: 2 registers and 328 gates created, 69 register inputs connected, 43 gates removed,
        3 fanout buffers; dac_lanes[0] on clk_control_tree_4_level_0_2 (6 sinks), dac_lanes[1] on
        clk_control_tree_3_level_0_1 (7 sinks), both in scan chain 2
   eco: 54155 nets to route                      detailed route: 0 violations, then 0 after antennas
   eco: timing with extracted parasitics, eco_round1
   worst slack max 0.17
   worst slack min 0.09
   eco: 133109 start fill cells put back, 485 taken by new cells, 410 new fill cells
   eco: 0 antenna diodes on clock nets
   drt::check_drc in the same 100 um box: 0 markers

   SIGNOFF OPEN pipit_dpd_lane_swap (not signed off): 29 passed; open: mutants, goals
   PASS  rebuilt, lock, design, size, structure, placement, antenna, equiv, grid, crossings,
         parasitics, electrical, slack (39 of 39), corners, frozen (7 of 7), power, clocks, constrained,
         exceptions, sdc, routing, bench (16 of 16), macros, coverage, gatesim (24 of 24), rtl, ir, lvs,
         drc
   OPEN  mutants   all 24 of 30 (80%, bar 85%), control 17 of 20
   OPEN  goals     nets_rerouted 11003 (at most 600); cells_added 347 (370), cells_removed 43 (127) pass
   frozen figures: cells_added 347, cells_removed 43, cells_resized 0, cells_moved 0
   slack: setup +0.166 ns slow (u_main_drive/u_port/drive_i[11] to dac_main_i[11]); hold +0.087 ns
          fast func (polar_data_pin[9]), +0.027 ns fast shift (dac_valid)
   clock slew 31.9 ps; IR VDD 0.109% (1.30 mV), VSS 0.099%; power 107.25 mW typical (estimate)
   coverage lines 100% (894 of 894), branches 99.7% (318 of 319); synth_cells 47818

   make lane-swap-checks
   FOURSTATE PASS; GATES PASS (RTL of the patched copy, 39,170 edges); SCANSHIFT PASS
   (chains 684/684/686/684/684/684/685 on clk_smp, 59 on clk_obs); CLOCKCHECK PASS:
   slow: insertion clk_smp 2.363, clk_obs 0.695; skew clk_smp 0.549, G_CAL 0.228, G_LOOKUP 0.220,
         G_MAIN 0.368, G_PEAK 0.348, clk_obs 0.013; gate arrivals +0.029 to +0.116; gated 93.6%
   fast: insertion clk_smp 1.065, clk_obs 0.308; skew clk_smp 0.247

Slack before and after: release 1.1's database signs off at +0.179 ns setup (slow) and +0.027 ns hold
(fast, shift); the ECO database at +0.166 ns and +0.027 ns. The worst setup path is the same DAC output
(``dac_main_i[11]``), 13 ps less after the router laid every net again. Every register-to-register
path, the new ones through the lane selects included, meets setup at slow by at least +0.216 ns (the
worst, ``u_control/peak_write_word[29]``).

What was not run or not checked: the route that holds the other nets' wires (the next attempt on
``nets_rerouted``); ``make scan`` and ``make clocks`` read the ECO database and the sign-off run's
extraction, not a separate one; the partial-route sign-off of ba2e416 was stopped after its routing
check, so its other figures were not read.
