placement-1: the designed floorplan through detailed placement
==============================================================

Commit 5be9e7b, N = 10, ``make flow-place NUM_CORES=4``, then ``make flow-timing`` on ``3_place.odb`` and
``make flow-check``. CI's own run of synthesis through global placement at the same commit took 6 minutes 19
seconds in all (bench and mutants included).

Floorplan
---------

The core is (611,556 + 9 x 150,650) / 0.52 = 3.78 mm2 as a 1.6:1 rectangle: 2,460.48 x 1,538.46 um (die
2,480.64 x 1,561.14 um). Utilization is 52.0% at the start and 55.0% after global placement. The macros
keep the corrected orientations: north row R0 and the row above the trunk channel MX, so that each path's
LIVE and NEXT face each other across their lookup band; the row below the channel R0 and the south row MX;
CAP R0 over an 80 um obs band. Column channels are 60 um and the trunk channel 110 um. The placed-design
check passes 34 of 34 items and failed, as intended, on a copy of the database with M_NEXT turned from MX to
R0 (32 passed, 2 failed).

Scan: 4,847 scan flops in seven ``clk_smp`` chains of 684 and one ``clk_obs`` chain of 59, stitched in
placement order. ``make scan`` (flat shift simulation in Verilator, no delays) returns each chain's pattern
after exactly its traced length; a copy with chain 3 cut after flop 342 and one with a scan enable tied low
both fail. The tree and hold buffers are not in this database, so the check must run again on later ones.

Timing
------

Slow corner, sign-off SDC (``func`` with case analysis), placement parasitics, ideal clocks, 5% derates,
0.25 ns setup uncertainty, scan flops and clock gates in:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   u_control/u_filter/g_part[1].sum_5[24]$_DFFE_PN0P_/D   7.51    7.48    0.03 (MET)
   u_control/u_records/iq_word[30]$_DFFE_PN0P_/D          7.55    7.49    0.06 (MET)
   u_control/main_write_word[17]$_DFF_PN0_/D              7.53    7.46    0.07 (MET)

* The filter path is one stage of about 30 cells: the tap's shared multiple, its phase mux and two adders.
  It is the first to watch once the tree's skew is in.
* The REC_IQ read passes an enable mux after the macro's 6.98 ns clock to output before its read flop; the
  table paths' UPD read register has the same form. The early macro clock of the trunk plan is what keeps
  these read paths.
* Hold misses only at the SRAM data inputs before the tree (worst -0.59 ns, ``u_rec_iq`` A_DIN[23]), which
  the early macro clocks and delay cells of the trunk plan are for.

ORFS's own report of the same stage gives WNS -3.85 ns. Those are ``scan_en`` paths only: in the flow the
enable is left free with the port budget, so that shift paths get hold repair, and ``repair_design`` built
its tree to 4,847 flops from ``sg13g2_buf_1`` cells with slews up to 1.7 ns. Sign-off holds ``scan_en`` at 0
in ``func`` and times it at 20 ns in ``shift``; the tree still has to be sized before the clock tree.

Not run: clock tree, routing, extraction, DRC and LVS.
