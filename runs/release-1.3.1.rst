release-1.3.1: an antenna diode at each input pin
==================================================

Release 1.3's abstract LEF carries no antenna values, and 80 of its 86 input ports had no antenna
cell on their nets (the flow's antenna repair had put one on six). A chip's router and antenna check
then see no gate behind those pins, so the chip's wire to a pin charges the block's input gates
unseen, and the block's own antenna check cannot see that wire either. The flow now places one
``sg13g2_antennanp`` on each input port's net at its pin before global routing
(``flow/port_diodes.tcl``, sourced from ``flow/global_route_pre.tcl``), then ``global_connect`` and
``detailed_placement``. RTL, constraints and every other flow script are release 1.3's.

Trial
-----

On release 1.3's clock-tree database (``4_cts.odb`` of the working build folder) the step added 86
diodes in 1 s, legal with 0 placement failures; a second call added none. 80 lay within 18 um of
their pin; the six test inputs whose pins lie above the north-edge macros (``scan_in[2]`` to
``scan_in[5]``, ``scan_en``, ``scan_mode``) went to the nearest free rows, 76 to 245 um away. The
global-route stage of the working build folder then ran with the step (7 threads): no overflow, worst
setup +0.10 ns and hold +0.10 ns at the stage's end.

Run
---

One ``make signoff`` from a clean clone of d369df6, ``build/`` an empty folder, 8 threads pinned to 8
cores: 2 h 12 min (15:22 to 17:34 UTC). Flow to the routed database 40 min, the three ECO rounds 22,
19 and 20 min (each printed ``port diodes: 0 added, 86 input ports already had an antenna cell``),
views 2 min, ``signoff run --record`` 26 min, the project's checks 3 min.

Its sign-off ended ``SIGNOFF FAIL pipit_dpd (not signed off): 28 passed; failed: rebuilt; open:
mutants``: ``rebuilt`` compares the committed Liberty views, still release 1.3's, with the new ones,
as it should. ``make views-commit`` then took the new views into ``views/`` (commit 90967c9), and a
second whole ``signoff run signoff/pipit_dpd.toml -j 8 --record`` on the same database, in the same
clone brought up to that commit, ran with its own output folder.

Result
------

The second sign-off (17:19 to 17:41 UTC, 7 cores) ended ``SIGNOFF OPEN pipit_dpd (not signed off): 29
passed; open: mutants; not applicable: frozen, levels, faults, record``, with ``rebuilt`` 3 of 3. Its
90 figures equal the first sign-off's but the RTL simulation's run time (4.30 s against 3.99 s); they
are in runs/signoff.csv. The mutant draw is 80% (24 of 30, bar 85%), control 85% (17 of 20), with
release 1.3's survivors (1, 11, 15, 24, 25, 30; control 104, 108, 111). Release 1.3's figures below
are those of run release-1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.3
     - release-1.3.1
   * - setup slack, slow func (``dac_peak_q[4]``)
     - +0.091 ns
     - +0.084 ns
   * - hold slack, fast func
     - +0.099 ns
     - +0.101 ns (``u_rec_iq`` ``A_DIN[0]``)
   * - hold slack, fast shift
     - +0.032 ns (``dac_valid``)
     - +0.038 ns (``dac_main_i[14]``)
   * - cells, buffers and ties aside / placed
     - 46,556 / 55,342
     - 46,556 / 55,454
   * - standard-cell area
     - 816,863 um2
     - 817,730 um2
   * - wire length
     - 2,469,881 um
     - 2,469,816 um
   * - power, typical, ``test=workload``
     - 108.7 mW
     - 108.8 mW
   * - static IR drop, VDD / VSS
     - 0.129% / 0.115%
     - 0.130% / 0.119%
   * - mean register arrival clk_smp, slow
     - 2.053 ns
     - 2.067 ns
   * - DRC markers; LVS
     - 0; clean
     - 0; clean

Project checks on the final database and sign-off's extraction: ``BENCH N14 PASS``, ``FOURSTATE
PASS``, ``GATES PASS``, ``SCANSHIFT PASS`` (chains as release 1.3), ``CLOCKCHECK PASS``: insertion
clk_smp 2.359 ns slow and 1.060 fast, clk_obs 0.701 and 0.309; skew clk_smp 0.548 slow (G_CAL 0.226,
G_LOOKUP 0.248, G_MAIN 0.410, G_PEAK 0.439, clk_obs 0.014) and 0.249 fast (gates at most 0.228);
gate arrivals +0.030 to +0.100 ns from the plan at slow, +0.005 to +0.052 at fast; gated share 93.7%.
``make reset-pulse``: ``rst_smp_n`` needs 0.822 ns, ``rst_obs_n`` 0.550 ns (release 1.3: 0.877 and
0.544), inside the specification's 1 ns.

Diodes on the final database (``eco3/6_final.odb``, read by a one-off OpenROAD query, centre of the
diode to centre of the pin): all 86 input ports have one; 45 lie within 20 um, 35 more within 70 um
(the 32 feedback pins and the west edge's inputs stand 4.2 um apart, and the repair's later
legalizations moved some), and the six test inputs above the north-edge macros at 74 to 244 um.

The abstract LEF is the same file as release 1.3's, byte for byte. In the slow Liberty view the
functional input pins' capacitance changed by -2 to +9 fF, and ``scan_en``, ``scan_mode`` and
``scan_in[2]`` by +44, +36 and -47 fF.

CI
--

``.ci/run`` on a clean clone of 66166dc (the flow change and its notes) with an empty HOME, on the other
7 cores while the run went on: status 0 in 11 min 35 s. CI stops at global placement, so it does not
run the diode step.

Not done
--------

- The diodes' effect was not checked at a chip: no chip GDS exists, and the block's own antenna check
  cannot see a chip's wire. The kit's stricter antenna deck that counts such diodes was not run on
  the block.
- The diodes are placed, not fixed, so the repair's later legalizations moved some away from their
  pins (up to 69 um on the functional inputs).
