final-1: clean build to GDS with the ECO, and its sign-off run
==============================================================

``make flow-eco NUM_CORES=8`` from an empty ``build/flow``, with the clock tree of parts and hubs
(doc/flow.rst, Clock tree) but without the trunk repeater at 1,090 um, then ``signoff run`` with 6 jobs
(21 minutes). The ECO found 72 slew and 48 capacitance misses on its extraction, buffered 44 long nets
and added 97 hold buffers.

Sign-off: 25 checks pass, including equiv, rtl, gatesim, crossings, routing, antenna, drc, lvs, power
(116.3 mW) and ir. Failed: slack, clocks, electrical, and record (no row yet); mutants open as listed.

.. code-block:: text

   setup/func/slow         -0.409  u_vector/envelope[3] to u_main_table/address_bin[7]; 31 endpoints
   output_setup/func/slow  -0.529  u_main_drive/drive_valid to dac_valid; 65 of 92 endpoints
   hold/func/fast          -0.216  u_peak_table/read_word[29] to u_peak_table/x_phase_slope[3]/SCD; 2 endpoints
   electrical              15 pins over the slew limit at slow (3.08 ns against 2.51), 11 over 300 fF
   clocks                  81 clock pins over 150 ps of slew at typical (433 ps)

``make clocks`` on this database with the sign-off run's SPEFs, slow corner: insertion 3.16 ns, skew
1.38 ns across ``clk_smp``, G_CAL 0.94, G_LOOKUP 0.63; G_LOOKUP, G_MAIN and G_PEAK 0.39 to 0.40 ns late
against their plan. The cause was one net. The 750 um trunk segment from the G_CAL tap to the G_LOOKUP
tap was globally routed round the crowded Metal5 of the trunk channel, 2.8 mm in all (0.46 pF, 0.67 ns of
slew at the next buffer), which put every later tap 0.35 ns behind. A repeater at 1,090 um went into
``flow/trunk.tcl`` for final-2. The clock slew misses are a tree-builder net in the crossing of the middle
channel and the trunk channel, routed round the same way, with a register hung on it directly.
