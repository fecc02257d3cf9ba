final-2: the trunk repeater, two ECO rounds, and the whole sign-off run
=======================================================================

The placement of final-1 (same commit, same files) taken again from the clock tree with the trunk repeater
at 1,090 um, through routing, fill, the base GDS and two rounds of ``flow/eco.tcl``, on 8 threads. Then
``signoff run signoff/pipit_dpd.toml -j 8 --record`` on the second round's database (variant ``eco2``),
``make clocks``, ``make views``, ``make scan`` and ``make fourstate``.

The first round ran before the step that buffers slow clock nets was added to ``flow/eco.tcl``; the second
round ran with it. A clean ``make flow-eco`` runs that step in both rounds, so its database will not be
this one bit for bit.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - found on its extraction
     - changes
     - sign-off after the round
   * - 1 (variant ``eco``)
     - 87 slew and 57 capacitance misses, 27 hold endpoints
     - 48 long nets buffered, 29 hold buffers
     - setup -0.54 ns (24 endpoints), ``dac_valid`` -0.057, hold -0.155 (3), 90 clock pins over 150 ps
       at typical (550 ps)
   * - 2 (variant ``eco2``)
     - 8 slew and 20 capacitance misses, 16 hold endpoints
     - 2 long nets and 20 clock nets buffered, 16 hold buffers
     - setup -0.72 ns (42 endpoints), ``dac_valid`` -0.066, hold -0.026 (2), 20 clock pins at 173 ps

Each round removes every wire and routes again along the guides, because buffers put on routed nets leave
diagonal jumpers that the detailed router refuses, and one SRAM clock net already held such a jumper. The
new routes move the worst setup paths, so setup does not converge from one round to the next; hold,
electrical and clock slew do.

Sign-off
--------

The run took 26 minutes with 8 jobs. Verdict SIGNOFF FAIL: slack, electrical and clocks failed; mutants
open. With those items entered in signoff/pending, a second whole run on the same database (6 jobs,
29 minutes) ended in SIGNOFF OPEN: 26 passed (record included), open mutants, slack, clocks and
electrical.

.. code-block:: text

   setup/func/slow         -0.720  u_control/u_records/polar_word[23] to u_control/peak_read; 42 of 10179
   output_setup/func/slow  -0.066  u_main_drive/drive_valid to dac_valid; 1 of 92
   hold/func/fast          -0.026  u_control/u_records/iq_data_pin[31] to iq_address_pin[2]/SCD; 2 of 10168
   electrical, slow        2 pins over slew (2.71 ns against 2.51), 5 over capacitance (333 fF against 300)
   clocks, typical         20 of 4847 clock pins over 150 ps (173 ps); port register skew passes

Passed: lock, design, bench, coverage (lines 100%, branches 99.4%), size (47,592 cells against 49,500),
structure, equiv, rtl, gatesim, crossings, placement, macros, grid, routing, antenna, power, ir, lvs,
corners, parasitics, constrained, exceptions, sdc, goals (throughput, latency and the outline).

Project checks on the same database
-----------------------------------

``make clocks`` (sign-off's SPEF of each corner):

.. code-block:: text

   slow   insertion clk_smp   2.653     skew clk_smp 0.933 FAIL   G_CAL 0.933 FAIL   G_LOOKUP 0.553 FAIL
          G_MAIN 0.485   G_PEAK 0.419   clk_obs 0.016   gates -0.064 to +0.009 against plan   share 93.6%
   fast   insertion clk_smp   1.309     skew clk_smp 0.576        G_CAL 0.576 FAIL   G_LOOKUP 0.311
          G_MAIN 0.256   G_PEAK 0.220   clk_obs 0.017   gates -0.073 to -0.045 against plan

Under G_CAL, six of the eight parts spread by 0.14 to 0.16 ns between 1.66 and 1.91 ns at slow. Parts 6
and 7 reach 2.62 and 2.42 ns: they lie where the middle channel crosses the trunk channel, and the tree
builder's nets there were routed round the crowding. G_LOOKUP's parts 1 and 4 are alike. The same crossing
holds the clock pins that miss their slew at typical.

``make scan`` on the final database returns each chain's pattern after exactly its length. ``make
fourstate`` passes. ``make views`` wrote every view; the fast Liberty's clock-to-output differs from the
slow one's.
