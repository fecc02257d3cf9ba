function-2: the test-mode reset and the mutant draw
===================================================

Commit 6cc0e2c adds a test of the test-mode reset to the ``reset_smp`` runs (interface specification,
Resets, Test-mode reset). With ``scan_mode`` at 1 the bench pulses ``rst_smp_n``, alone and then with
``rst_obs_n``, for 0.4 ns between a falling and the next rising edge of ``clk_smp`` in traffic, and then
checks every port as after a release whose third edge is the first edge after the pulse: drive and
``dac_valid`` at 0 until a new sample has crossed, no status word in flight, ``up_ready`` high from that
edge, the registers at their reset values. This is the fourth attempt on the mutant draw.

What was read
-------------

Survivor 17 of release-2 (bin map sample flags without reset) changes a port only when the sample flags
are cleared without the clock running through the five stages. A functional reset is at least 8 cycles
long with the clock running and G_LOOKUP open, so zeros always refill the stages. The specification's
test mode resets every register straight from the port, and the bench had never set ``scan_mode``: the
test-mode arm of the reset synchronizer was one of the two branches that coverage listed as not reached
(the other is the saturation of ``CAL_PEAK``). None of the other six survivors (1, 12, 16, 24, 25, 30) changes a port
after such a pulse: the gate enables still only decide whether zeros are clocked, the REC_POL write of
12 is overwritten before any read, the step count of 25 is replaced at every pass start, and 24 needs a
state that an accepted ``CAL_START`` cannot reach.

The new check failed on two broken copies of the RTL, built with the bench as sign-off builds it:
the reset synchronizer without its test-mode bypass (``dac_valid`` high with a drive after the pulse,
seeds 1 and 4) and the bin map sample flags without reset (``dac_valid`` high with a zero drive after
the pulse, seeds 1 and 4).

Function checks in a fresh clone
--------------------------------

``signoff run signoff/pipit_dpd.toml --only lock,design,bench,coverage,mutants -j 6`` in a fresh clone of
6cc0e2c (lock not applicable there, since no locked limits sat beside that clone):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed        lines 100% (889 of 889), branches 99.7% (310 of 311)
   OPEN  mutants      1 of 2 items passed        all 24 of 30 (80%, bar 85%); control 17 of 20
   mutant 17: caught by test=reset_smp,seed=4

Branch coverage rose from 309 to 310 of 311: the test-mode arm of ``pipit_reset_sync`` is now reached. The
one branch left is the saturation of ``CAL_PEAK`` in the calibration control.

A trial of the same check in a scratch clone with ``patience = 6`` in the configuration ran the proofs
under the same 20 CPU-second limit, left the same empty proof logs and gave the same 23 of 30 on the old
bench. The setting was not kept.

Whole sign-off of release-2's database
--------------------------------------

The release clone of run release-2 was brought to 6cc0e2c and ``make signoff`` run there on 8 threads.
The flow and the views were up to date, so the database is release-2's; sign-off (about 46 minutes, DRC
2,731 s) and the project checks ran again with the new bench.

.. code-block:: text

   SIGNOFF OPEN pipit_dpd (not signed off): 29 passed; open: mutants
   gatesim      24 of 24 (the new test on the synthesized and the final netlist)
   mutants      all 24 of 30 (80%), control 17 of 20 (85%)
   setup        +0.179 ns slow (dac_main_i[11]); hold +0.081 ns fast func, +0.027 ns fast shift
   FOURSTATE PASS, GATES PASS (39,170 edges), SCANSHIFT PASS, CLOCKCHECK PASS

The figures that runs/signoff.csv records came out as in release-2 (the file is unchanged), and so did
every figure of ``make clocks``.

Still open
----------

The draw needs 26 of 30. The six survivors stay in signoff/pending and in doc/verification.rst (Mutants)
with their reasons; the design and the draw were not changed.
