lane-swap-3: release 1.2.1, the ECO routes only the nets that it changes
========================================================================

Release 1.2.1 is release 1.2's patch with a new route (Implementation flow, The route): each ECO
round is written as DEF and routed in a scratch OpenROAD session in which every net that the round did
not change is a special net with fixed special wires, and the routed wires are replayed onto the ECO's
database. Release 1.1's RTL, constraints, flow and database are unchanged, and so are the patch, its
cells and their places.

Runs, all at 8 threads on a machine of 15 cores:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - run
     - what
     - result
   * - splice-1
     - the scratch route once, by hand, on the ECO's first-round DEF, 64 router iterations, no release
     - stopped after 39 iterations: the router's faults fell from 1,057 after the first iteration to
       218 after 14 and stayed there (221 after 39); 263 held nets were among the sources of the
       faults after two iterations
   * - splice-2
     - the whole ECO with the release loop, in a scratch folder
     - round 1 in three attempts, 599 nets, no router fault; it then stopped on a fault of the replay
       script (a variable set inside a procedure), fixed before lane-swap-3
   * - lane-swap-3
     - the ECO of 38c3590 in the working build folder on release 1.1's database of run lane-swap-2,
       its views (committed at 0a170c6), its whole ``signoff run``, the macro clock report
     - below
   * - release-1.2.1
     - one ``make signoff`` from a clean checkout of f408aa7 and an empty build folder
     - below

Run lane-swap-3: the ECO
------------------------

From ``6_0_eco.log`` and the scratch routes' logs (``round1_N_route.log``):

.. code-block:: text

   eco: 2 registers and 328 gates created
   eco: 69 register inputs connected to their new cones
   eco: 43 gates without a load removed
   eco: 495 nets to route
   attempt 1: 53,660 nets held as special wires, 495 routed; faults by iteration 1057 705 679 331 264
              251 243 241 238 235 231 228 226 218 218 218 216 269 248 239 236:
              236 left (171 Metal2 shorts, 65 Metal2 spacing), 92 held nets among their sources
   attempt 2: 53,568 held, 587 routed; faults 835 369 334 39 18 18 14 ... 14: 14 left, 12 held nets
   attempt 3: 53,556 held, 599 routed; faults 857 337 300 17 4 4 0; antenna repair: 4 diodes, then
              34 7 10 0; 0 antenna faults left
   eco: round1: 599 nets routed, 4 antenna diodes, 0 antenna faults left
   eco: timing with extracted parasitics, eco_round1
   worst slack max 0.16
   worst slack min 0.08
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 nets to route                                  (round 2)
   eco: 133108 start fill cells put back, 486 taken by new cells, 411 new fill cells
   eco: 0 antenna diodes on clock nets:

The faults against held wires are at the pins of new cells: these sit in former fill sites, and the
held nets' Metal2 wires run over their pins, where release 1.1's router had no pin to avoid. A probe
on the same DEF found 121 held nets with Metal2 or Via1 shapes over the pin boxes of the 333 new cells.

The held wires against the start (``flow/eco_wires.py``, ``wires.txt``):

.. code-block:: text

   start nets (signal and clock): 53851
   ECO nets (signal and clock): 54155
   nets removed by the ECO: 43
   nets added by the ECO: 347
   nets whose wire is as at the start: 53560
   nets with a new or changed wire: 595
   nets that the ECO routed: 599
   nets with a new or changed wire that the ECO did not route: 0
   eco wires: PASS

Every net that the ECO did not route holds release 1.1's wire opcode for opcode, the clock nets
included. The check failed, as it should, when it was given an empty list of routed nets (595 nets
changed that the ECO did not route). The scratch route stopped with an error when it was given a net
that the DEF does not hold.

Each step's wall time (``step_times.txt``):

.. code-block:: text

   patch and placement                          25.2 s
   round1 drive repair                          10.0 s
   round1 attempt 1 DEF written                  0.7 s
   round1 attempt 1 scratch route              562.2 s
   round1 attempt 2 DEF written                  1.2 s
   round1 attempt 2 scratch route             1038.1 s
   round1 attempt 3 DEF written                  1.2 s
   round1 attempt 3 scratch route              287.8 s
   round1 wires replayed                         0.4 s
   eco_round1 extraction and timing             45.1 s
   round2 timing repair                          9.0 s
   fill and clock-tree check                     5.1 s
   whole ECO                                  1994.0 s

The ECO took 33 minutes, as long as release 1.2's, and not the few minutes that a patch of this size
should take. Each scratch route spends about a minute on pin access of all 54,000 cells, and the
router's iterations took 25 to 60 s each against the held shapes, even with 14 faults left; the
release attempts cost 27 of the 33 minutes. Not tuned in this release.

The four antenna diodes went where the antenna repair put them, beside the loads of two rerouted
start nets (three on ``s0_packet_i[2]``, one on a scan-enable net), in former fill sites, and not
beside new cells: the repair places a diode at the gate that breaks the rule. No start cell moved.

Run lane-swap-3: sign-off of the ECO database
---------------------------------------------

``signoff run signoff/pipit_dpd_lane_swap.toml -j 6`` in the working build folder, with the views
of this database committed (0a170c6):

.. code-block:: text

   SIGNOFF OPEN pipit_dpd_lane_swap (not signed off): 30 passed; open: mutants, goals; not
   applicable: levels, faults
   PASS rebuilt 3 of 3, routing 6 of 6, antenna, drc 3 of 3 (1,836 s), lvs 10 of 10, frozen 7 of 7
   (0 changes each), slack 39 of 39, electrical 19 of 19, clocks 16 of 16, ir, power, equiv, gatesim
   OPEN mutants 1 of 2 (24 of 30 in the draw)
   OPEN goals 7 of 8: cells_added 347 (at most 370), cells_removed 43 (at most 127),
        nets_rerouted 638 (at most 600)
   setup/func/slow           +0.226 ns  u_control/u_config/step[0] to u_control/peak_write_word[29]
   output_setup/func/slow    +0.164 ns  u_main_drive/u_port/drive_i[11] to dac_main_i[11]
   setup/func/fast           +1.486 ns
   hold/func/slow            +0.210 ns
   hold/func/fast            +0.081 ns  u_vector/angle[9] to u_control/u_records/polar_data_pin[9]
   output_hold/shift/fast    +0.027 ns  u_main_drive/u_port/drive_valid to dac_valid
   clock slew 31.8 ps at typical; IR VDD 0.109%, VSS 0.098%; power 107.24 mW at typical
   synth_cells 47818; placed cells 54,015; wire 2,408,377 um; vias 341,877

Sign-off's nets_rerouted (638) is the ECO's 595 nets with new wires and the 43 nets of the removed
gates.

Slack before and after the ECO (ns, worst over every path group of the mode; before: release 1.1's
sign-off in run lane-swap-2):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.1
     - release 1.2.1 (lane-swap-3)
   * - setup, func, slow
     - +0.179
     - +0.164 (``dac_main_i[11]``)
   * - setup, func, fast
     - +1.490
     - +1.486
   * - hold, func, slow
     - +0.209
     - +0.210
   * - hold, func, fast
     - +0.081
     - +0.081
   * - hold, shift, fast
     - +0.027
     - +0.027 (``dac_valid``)

Run lane-swap-3: project checks
-------------------------------

``make lane-swap-checks`` on the ECO database with the sign-off run's extraction:

.. code-block:: text

   FOURSTATE PASS, GATES PASS (RTL and netlist), SCANSHIFT PASS (chain 2: 686 flops), CLOCKCHECK PASS
   slow: insertion clk_smp 2.363, clk_obs 0.695; skew clk_smp 0.550, G_CAL 0.235, G_LOOKUP 0.222,
         G_MAIN 0.367, G_PEAK 0.348, clk_obs 0.012; gate arrivals +0.029 to +0.116; gated share 93.6%
   fast: insertion clk_smp 1.066, clk_obs 0.308; skew clk_smp 0.247, G_CAL 0.132, G_LOOKUP 0.146,
         G_MAIN 0.194, G_PEAK 0.185, clk_obs 0.011; gate arrivals +0.005 to +0.063
   with the macro clock pins (report only), slow: clk_smp 0.833, G_CAL 0.833, G_LOOKUP 0.757

Release 1.1's figures (run lane-swap-2) are 0.550, 0.234, 0.222, 0.367, 0.348 and 0.012 at slow: the
held clock routes give the tree of release 1.1 to within 1 ps, where release 1.2's full reroute had
moved it by up to 7 ps.

Run lane-swap-3: macro clocks
-----------------------------

``flow/report_macro_clocks.tcl`` on the ECO database with the sign-off run's slow and fast
extractions, one session a corner (latest rising arrival, ns, slow / fast):

.. code-block:: text

   CAP A 0.523 / 0.230      CAP B 1.491 / 0.656
   REC_IQ A, B 1.757 / 0.766     REC_POL A, B 1.696 / 0.716
   M_UPD A, B 1.760 / 0.769      M_LIVE A 2.054 / 0.923, B 1.528 / 0.690
   M_NEXT A 2.047 / 0.917, B 1.524 / 0.686      P_LIVE A 2.153 / 0.992, B 1.539 / 0.700
   P_NEXT A 1.565 / 0.704, B 1.535 / 0.696      P_UPD A, B 1.538 / 0.683

Every macro clock pin is within 1 ps of the trunk plan's table (run release-2, release 1.1), so that
table holds for the ECO database.

Run release-1.2.1: one make signoff from a clean checkout
--------------------------------------------------------

A fresh clone of f408aa7 with an empty build folder and the locked limits beside it, ``make signoff``
at 8 threads: 161 min 46 s, exit 0, working tree clean afterwards but for the sign-off's record
(runs/signoff.csv, committed).

.. code-block:: text

   SIGNOFF OPEN pipit_dpd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels,
   faults, record
   FOURSTATE PASS, GATES PASS, SCANSHIFT PASS, CLOCKCHECK PASS            (release 1.1)
   ECO: 599 nets routed in three attempts (92 and 12 held nets released), whole ECO 1,976.7 s;
   eco wires: 53,560 nets as at the start, 595 with a new wire, 0 changed that the ECO did not route
   SIGNOFF OPEN pipit_dpd_lane_swap (not signed off): 29 passed; open: mutants, goals; not
   applicable: levels, faults, record
   PASS rebuilt 3 of 3 (the committed views of 0a170c6), drc 3 of 3 (1,730 s), lvs, routing, antenna,
   frozen 7 of 7, slack 39 of 39; OPEN goals 7 of 8: nets_rerouted 638 (at most 600)
   FOURSTATE PASS, GATES PASS, SCANSHIFT PASS (chain 2: 686), CLOCKCHECK PASS   (ECO)

Every sign-off figure of the ECO database equals lane-swap-3's (only the RTL simulation's time
differs), and ``make clocks`` gave the same table. Step times of this run's ECO: attempt 1 515.8 s,
attempt 2 1,085.1 s, attempt 3 283.1 s, extraction 40.3 s, the rest under 25 s each.

What failed or went unchecked:

* nets_rerouted: 638 against 600, open (signoff/pending, four attempts).
* The four antenna diodes sit beside start gates, not beside new cells.
* The ECO takes 33 minutes; the release attempts are most of it.
* The scratch route's guard against a moved start cell was not seen to fail on a bad input; its guard
  on an unknown net and ``flow/eco_wires.py`` were.
