function-1: testbench, coverage and mutants
===========================================

``signoff run signoff/pipit_dpd.toml --only lock,design,bench,coverage,mutants`` at commit 5be9e7b
(N = 10):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   figures: bench_latency_cycles=29 bench_samples_per_kcycle=1000

The first mutant run (commit 66c50c7) caught 21 of 30 in the all-module draw. Two survivors had port-level
tests that reach them: peaking-path forwarding of a landed write (a calibration whose peaking path updates
bin c + 1 right after a skipped update of it) and bit 8 of the correlator's imaginary sum (a constant input
on which all 64 pairs tie, so the first must win and CAL_PEAK sits one step from the mutant's). With those,
23 of 30 are caught (77%, bar 85%) and 17 of 20 in control logic (85%, bar 70%).

The seven remaining survivors change no port in any legal sequence: three clock-gate enables that only
decide whether zeros are clocked (power only), three flops whose reset is redundant because the clock runs
through the minimum reset, and one state term that the record counter makes unreachable. The test plan
lists them. The mutants item stays in signoff/pending.
