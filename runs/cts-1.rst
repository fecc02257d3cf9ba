cts-1: first clock tree from the trunk plan, through global route
=================================================================

From ``3_place.odb`` of placement-1, with ``flow/scan_enable.tcl``, ``flow/trunk.tcl``, ``flow/cts_pre.tcl``
and ``flow/cts_post.tcl`` (see doc/flow.rst, "First clock tree"), 6 threads: ``make flow-redo-4_1_cts
flow-redo-4_cts flow-redo-5_1_grt``, then ``make flow-clock`` (one OpenROAD run a corner). Detailed routing
was not started.

Scan enable: the 871 ``sg13g2_buf_1`` that ``repair_design`` had put on ``scan_en`` (slews to 1.7 ns) were
replaced by a placed tree of 695 buffers; its worst path then has +0.94 ns at slow in the flow's view.

Two passes: a ``sg13g2_buf_16`` every 250 um along the trunk as planned put every leaf 0.3 to 0.4 ns late
and the peak DAC flops at 2.1 ns; one buffer at each tap (kept) gave the figures below.

.. list-table::
   :header-rows: 1

   * - target (slow corner, after global route)
     - measured
     - result
   * - insertion at most 2.7 ns
     - clk_smp 2.01, clk_obs 0.71
     - met
   * - skew across clk_smp at most 0.7 ns
     - 0.82 over registers
     - miss
   * - skew under each gate at most 0.5 ns
     - G_CAL 0.53, G_LOOKUP 0.27, G_MAIN 0.29, G_PEAK 0.27 (registers)
     - G_CAL misses
   * - skew in clk_obs at most 0.5 ns
     - 0.15
     - met
   * - each gate within 150 ps of its plan
     - G_CAL 0.25 (plan 0.45), G_LOOKUP 0.37 (0.75), G_MAIN and G_PEAK 0.48 (1.00)
     - all early
   * - DAC output flops at about 1.7 ns at most
     - main 1.37, peak 1.78
     - peak misses
   * - gated share at least 85%
     - 4,485 of 4,792 clk_smp flops (93.6%)
     - met

Setup is met at both corners after global route; hold misses by up to 0.30 ns (slow) and 0.19 ns (fast) on
SRAM inputs (``u_main_table`` A_DIN[5], A_DIN[3], ``u_rec_iq`` B_ADDR). Global route: no overflow, 18.4% of
capacity. ORFS's own view with both corners loaded gives -0.12 ns setup on ``dac_valid`` and met hold, which
disagrees with the single-corner reports and is still to be explained.

Causes: the tree builder moves each branch root to the centre of its sinks, which put the G_MAIN and G_PEAK
roots about 250 um from their gates; the trunk is routed on Metal2 to Metal5, since nothing holds it to
Metal5; and the CTS-stage estimate reads 0.5 to 0.9 ns later than global route. Next: a fixed buffer beside
each gate ahead of the moved root, the trunk held to Metal5, gate arrivals of the plan revised to the
measured gate delay, G_CAL split, and hold at the SRAM inputs closed at single-corner timing. These figures
come from the project's own reports (OpenROAD report_clock_latency, report_clock_skew, pin arrivals), not
from signoff.
