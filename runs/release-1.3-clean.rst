release-1.3-clean: release 1.3 repeated by one make signoff from a clean checkout
===================================================================================

Run release-1.3 built release 1.3 in the working build folder and was restarted at the clock tree and
at the ECO rounds as the scripts changed, so it was not one uninterrupted ``make signoff``. This run
is: a fresh clone of commit 54f9abc, its ``build/`` an empty folder, ``make signoff`` with 8 threads
pinned to 8 cores, and nothing else. Between c36c51c (the flow of run release-1.3) and 54f9abc the
layout's inputs are the same; only ``flow/report_reset_pulse.tcl``, the committed Liberty views,
documents and run records changed.

Time
----

Wall clock 2 h 06 min (13:09 to 15:15 UTC): flow to the routed database 36 min, the three ECO rounds 22,
20 and 14 min, the views 3 min, ``signoff run --record`` 28 min, and ``bench-n14``, ``fourstate``,
``gates``, ``scan``, ``clocks`` and ``reset-pulse`` 3 min. ``make`` ended with status 0.

Result
------

``SIGNOFF OPEN pipit_dpd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels,
faults, record``. The mutant draw is 80% (24 of 30, bar 85%), control 85% (17 of 20), with the same
survivors as run release-1.3 (1, 11, 15, 24, 25, 30; control 104, 108, 111).

Sign-off's report gives 90 figures. All of them equal run release-1.3's, except the RTL simulation's
run time (4.30 s against 4.03 s):

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.3-clean
   * - setup slack, slow func (``dac_peak_q[4]``)
     - +0.091 ns
   * - hold slack, fast func / fast shift (``dac_valid``)
     - +0.099 / +0.032 ns
   * - cells, buffers and ties aside / synthesized
     - 46,556 / 49,129
   * - wire length
     - 2,469,881 um
   * - power, typical, ``test=workload``
     - 108.7 mW
   * - static IR drop, VDD / VSS
     - 0.129% / 0.115%
   * - DRC markers
     - 0
   * - lines / branches covered
     - 100% / 99.7%

``rebuilt`` found 0 entries that differ between the committed Liberty views and the ones this run
wrote, for each of slow, typical and fast. ``equiv`` proved 84 of 84 outputs and 4,974 of 4,974
registers equal to the synthesized netlist; LVS and DRC passed.

Project checks on the same database: ``BENCH N14 PASS``, ``FOURSTATE PASS``, ``GATES PASS``,
``SCANSHIFT PASS``, ``CLOCKCHECK PASS``. The clock table is the same as run release-1.3's line for line:
insertion clk_smp 2.360 ns slow and 1.066 fast, skew clk_smp 0.558 slow (G_CAL 0.252, G_LOOKUP 0.248,
G_MAIN 0.410, G_PEAK 0.433, clk_obs 0.013), gated share 93.7%. The reset pulse report gives 0.877 ns
for ``rst_smp_n`` and 0.544 ns for ``rst_obs_n``, as before.

The database and GDS files differ from run release-1.3's in their bytes, but the DEF that OpenROAD
writes from each final database (``write_def`` on ``eco3/6_final.odb``) is the same byte for byte, so
the placement and routing are the same. The two GDS files were not compared shape by shape.

CI
--

``.ci/run`` on a clean clone of 54f9abc with an empty HOME, pinned to the other 7 cores while this run
went on: status 0 in 12 min 35 s.
