route-1: first routed block and first whole sign-off run
=========================================================

The cts-1 database (commit 336d60a) taken through detailed routing, fill and GDS with
``make -f flow/flow.mk flow-redo-5_2_route ... flow-redo-finish flow-redo-gds NUM_CORES=8``, with plain fill
cells added to the configuration. Detailed routing took under 15 minutes and ended with no violation.
The sign-off command then ran every check (``signoff run``, 6 jobs, 29 minutes, DRC the longest at 29).

The database named 697 nets exactly like an instance (695 scan enable buffers, two ``clk_obs`` split
buffers), which Yosys refuses when it reads the written netlist. The run therefore read a copy in which
those instances had ``_cell`` appended; the flow scripts now give such nets their own names. The layout
and the GDS are unchanged by that copy.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, structure, equiv, rtl, gatesim, crossings
     - pass (lines 100%, branches 99.4%)
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass (router violations 0, wire 2.46 m)
   * - power, ir
     - pass (116.0 mW at typical, drop 0.13%)
   * - corners, parasitics, constrained, exceptions, sdc
     - pass
   * - mutants
     - open: 23 of 30 (77%), control 17 of 20, as listed in signoff/pending
   * - size
     - failed only because a pending row stood over a passing check (47,592 cells against 49,500)
   * - slack
     - fail, see below
   * - electrical
     - fail: 180 pins over the slew limit at slow (worst 3.89 ns against 2.51), 49 over 300 fF
   * - clocks
     - fail: port register skew 0.53 ns against 0.5 at slow; clock slew 169 ps at typical on four pins
   * - record
     - error: runs/signoff.csv had no row yet

Slack at sign-off, extracted parasitics:

.. code-block:: text

   setup/func/slow          -0.5604  u_vector/envelope[8] to u_main_table/u_next/u_macro/B_ADDR[5]; 62 of 10179 endpoints
   output_setup/func/slow   -0.4033  u_main_drive/drive_valid to dac_valid; 65 of 92 endpoints
   hold/func/fast           -0.0175  u_control/peak_write_word[2] to u_peak_table/u_upd/u_macro/A_DIN[2]; 1 endpoint
   output_hold/shift/fast   -0.0108  u_peak_drive/drive_i[9] to dac_peak_i[9]; 17 endpoints

Findings
--------

* The clock figures of cts-1 were too low. ``flow/report_clock.tcl`` read the guide file before estimating
  global-route parasitics, and ``read_guides`` drops the routes held in the database, so the trunk's long
  nets read a tenth of their capacitance. With the extraction, the registers' clocks arrive 0.4 to 1.0 ns
  later than reported at cts-1 (insertion 3.04 ns at slow, DAC flops 2.08 to 2.27 ns), which is why the DAC
  outputs miss. The script no longer reads guides.
* The hold misses that the single-corner reports showed at the SRAM inputs (-0.30 ns) were the same
  artefact. Sign-off finds one endpoint short by 17 ps at fast.
* The slew and capacitance misses are long nets driven by small cells and hold buffers. The flow's repair at
  global route saw 23 of them; the extraction sees 180. They need a repair on extracted parasitics.
