Pipit-DPD verification
======================

The block is checked at its ports only. The testbench ``tb/pipit_dpd_tb.sv``
drives ``pipit_dpd`` as upstream, DAC and outside loop would, and compares
every output cycle with the reference model ``model/pipit_model.py``, which
implements the interface specification bit for bit. Neither was written from
the RTL, and the bench has no hierarchical reference into ``dut``. The regional
clock gates change nothing at the ports, so a separate gate simulation checks
them from inside the design (see Project checks).

Reference model
---------------

The model is plain Python 3 with the standard library. It covers:

* the datapath: vectoring CORDIC, table index with saturation, interpolation
  with the modulo phase slope, amplitude, rotator and drive saturation, for N
  from 10 to 14
* the tables with the write and lookup timing (a host write of cycle *c* lands
  at edge *c* + 2, a sample of cycle *k* reads at edge *k* + N + 1)
* packets, registers, status words five cycles after their packet, the error
  precedence, the staging register and ``FLAGS`` clear-on-read
* the start and record window of a calibration, and its abandon by a gap, a
  packet or a receive slot
* the calibration itself: fractional-delay filter, delay search over 16 lags
  and four phases, LMS update with clamping and the peaking transition bin

The model does not use the formula l = 2N + 3 + E - C. It builds the feedback
from the drive of each clk_smp edge through the loop below and runs the
search, so each case checks that formula as a side effect.

``model/gen_cases.py`` writes every file under ``tests/cases`` from fixed
seeds:

.. code-block:: text

   python3 model/gen_cases.py --out tests/cases

It refuses a calibration case whose search does not find the intended lag and
phase. The records of the large-signal cases include runs on the same bins,
the same bins again after one to three records that update other bins, only
the main path or nothing, and records whose gains clamp at 0 or 65,535; the
generator checks that clamps and repeated bins occur in ``cal_lag0``. They also
hold a record on bin *c* at fraction 0, whose second update is skipped,
followed by a record on other bins and then one on bin *c* + 1 that the
peaking path updates. The generator checks that this occurs in ``cal_lag0``,
``cal_lag15`` and ``cal_half``.

``cal_constant`` holds one input, (16a + 8, 0) with *a* odd, for every sample.
The main words of its bin and the next are set so that the loop returns
(8192 + d, 8192 + e) with d and e below 32, and the peaking gain there is 0.
Every term of the search is then (256a, -256a), so all 64 pairs tie and the
first must win. The imaginary terms are odd multiples of 256, so bit 8 of the
imaginary sum changes with every term. The winning magnitude is 2 (125,440
*a*)^2, and the generator picks *a* so that it lies close enough below a
multiple of 2^48 that an imaginary sum larger by 490 x 256 = 125,440 (an
inverted bit 8 in the accumulator) changes ``CAL_PEAK``. With the squared
magnitude the step is only about 0.13 of a ``CAL_PEAK`` step, so one
direction of the error can be pinned and the other cannot. Its ``CAL_DELAY`` is 2N + 6 + E (l = -3), so feedback 0 to 511
carry records 0 to 511 and no pair reads the cycle of ``CAL_START``.

Testbench
---------

The bench measures the latency of a single sample after reset and takes N =
(latency - 9) / 2, so it runs unchanged at any N. It then checks its own
SystemVerilog copy of the datapath against ``datapath.txt`` for that N before
any traffic. That copy predicts the drive of random traffic in the reset and
calibration runs. The other expectations come from the model's vectors.

One process at the falling edge of ``clk_smp`` checks the outputs of each
cycle and then drives its inputs, so the bench has a single clock of its own
and no race with the design. Every cycle is checked:

* ``dac_valid`` and the four drive words against the sample of cycle
  *k* - 2N - 9, or all zero when that cycle carried no sample
* the four drive words at 0 whenever ``dac_valid`` is 0
* ``up_status_valid`` in exactly the cycle five after each accepted packet and
  in no other, with ``up_status_error`` and the status word
* ``up_ready`` at 1 until the second edge after ``rst_smp_n`` falls, at 0
  from there until the third edge after the release, and at 1 again from then
  on

A reset of ``clk_smp`` clears the pipeline at the second edge after the fall.
The outputs of the two cycles before that edge are checked as in normal
operation. From that edge until the first sample taken after the release has
left, the bench expects ``dac_valid`` and the drive at 0, and it expects no
status word until five cycles after the first packet taken after the
release. After power-up it expects ``dac_valid`` at 0 in every cycle of the
latency measurement but the one in which the single sample leaves.

The drive of a sample is not compared while its table words are unknown: for
a bin that was never written, after a reset that may have cut a host write
(until the bin is written again or read back), and from the first ``CAL_STATE`` read that shows
the update until the calibration has ended, because the cycle of each LMS
write is not specified. ``dac_valid`` is checked throughout. From 600 cycles
after ``CAL_START`` until that read, the drive is compared with the tables as
they stood before the calibration. A mismatch there is held, and it fails the
run as soon as a ``CAL_STATE`` read of a later cycle shows the capture or the
search, since no LMS write lands before the update. Each run prints how many
drive samples it compared in this way. ``CAL_RESULT``, ``CAL_PEAK`` and
``CAL_COUNT`` read while a calibration runs are judged in the same way against
their old values, and a ``CAL_STATE`` read then must give 0x0000 or a state
with the busy bit set.

Unchecked cycles
~~~~~~~~~~~~~~~~

The table lists every class of cycle in which the bench leaves a port or part
of one unchecked, or checks it only in part, with what the interface
specification (Pipit-DPD interface) gives for it. There are no ``fb_``
outputs, since every ``fb_`` port is an input. Rows marked *new* were
unchecked before the checks above were added.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - cycles
     - specification
     - bench
   * - the first two cycles after ``rst_smp_n`` falls
     - The reset acts from the second edge after the fall (Resets), so the
       block runs on: drive of the sample of cycle *k* - 2N - 9, status five
       cycles after each packet, ``up_ready`` at 1.
     - *new*: every output checked as in normal operation
   * - ``rst_smp_n`` low, from the second edge after the fall to the release
     - ``up_ready``, ``up_status_valid`` and ``dac_valid`` at 0, drive
       outputs cleared (Resets), and the drive words at 0 with ``dac_valid``
       at 0 (Sample path). ``up_status`` and ``up_status_error`` have no
       given reset value and are defined only with ``up_status_valid`` at 1
       (Ports, Packets).
     - ``up_ready``, ``up_status_valid`` and ``dac_valid`` as before; *new*:
       the drive words at 0. ``up_status`` and ``up_status_error`` are not
       checked because no value is defined.
   * - from the release until the first sample taken after it has left, and
       until five cycles after the first packet taken after it
     - The pipeline was cleared and a transfer while ``up_ready`` is 0 is
       ignored and gets no status word (Resets; Minimum length and the first
       access), so ``dac_valid`` and the drive are 0 and
       ``up_status_valid`` is 0.
     - *new*: ``dac_valid``, drive and ``up_status_valid`` at 0 (before,
       only the receive-slot case of ``reset_smp`` checked ``dac_valid``)
   * - power-up, from the release through the latency measurement
     - As after any release. The drive of the measured sample is undefined,
       because the tables are undefined at power-up (Resets).
     - *new*: ``dac_valid`` at 0 except in the one cycle in which the sample
       leaves, drive at 0 with it, no status word. The measured drive is not
       compared.
   * - drive of a sample whose bin, or next bin below 511, was never written
     - undefined (Resets)
     - ``dac_valid`` only
   * - drive of a bin after a host write that the port took at the second
       edge after an ``rst_smp_n`` fall, or that had not landed at a
       test-mode pulse, until the bin is written again
     - the whole word or none of it at the second edge (Resets), none at a
       test-mode pulse (Test-mode reset). A write taken at the first edge
       after the fall, or earlier, lands in all three copies (Resets).
     - ``dac_valid`` only. The drive after a write that must land is
       compared with the new word.
   * - drive from 600 cycles after ``CAL_START`` until ``CAL_STATE`` shows the
       update
     - Tables change only by host writes and by the update (Table update;
       Lookup of a bin that is being written), so the drive is that of the
       tables before the calibration.
     - *new*: compared, and a mismatch fails once a later ``CAL_STATE`` read
       shows the capture or the search
   * - drive while the update runs, until the bench has seen its end
     - The cycle of each LMS write is not specified (Table update), so the
       words are undefined.
     - ``dac_valid`` only
   * - ``CAL_STATE`` read while a calibration may run
     - [1:0] the step and [2] busy (Registers). The cycle of each step change
       is not specified.
     - *new*: 0x0000, 0x0004 or a step with the busy bit (before, only the
       polling loops judged the value)
   * - ``CAL_RESULT``, ``CAL_PEAK`` and ``CAL_COUNT`` read while a calibration
       runs
     - the values of the last completed calibration until the last update
       lands (Registers; Table update)
     - *new*: the old value, judged once a later ``CAL_STATE`` read shows the
       capture or the search
   * - result registers, table reads and ``CAL_START`` answered while the
       bench does not know whether a calibration runs or whether the
       ``clk_obs`` side is seen in reset (after an abandon, near an
       ``rst_obs_n`` edge, in the first 20 cycles after an ``rst_smp_n``
       release)
     - one of two outcomes, such as ``BUSY`` or the word, or ``PEER_RESET``
       or acceptance (Packets; Minimum length and the first access)
     - presence of the status word, and for the result registers the error
       flag. The tests that send ``CAL_START`` there judge the answer
       themselves. No test sends a table read there.
   * - the cycle in which an abandoned capture stops refusing with ``BUSY``
       and shows its flag
     - at most 40 cycles after the cause (Start and capture)
     - read at least 40 cycles later
   * - reads in flight when the end of ``BUSY`` after an update is seen
     - accepted, with the final word (Packets, Requests on one resource)
     - *new*: the final gain
   * - after a stream, the status words of its last five cycles and the drive
       of its last 2N + 9 cycles
     - as in the stream. The words depend on tables that the stream wrote and
       that the bench does not follow.
     - *new*: presence of each status word and ``dac_valid``, drive at 0
       where no sample was taken. The words are not compared because the
       vectors end first. This leaves the drive of the last three probes of
       the ``lookup`` stream unchecked.
   * - cycles with ``scan_mode`` at 1
     - as in functional mode, except that each reset port acts on its
       domain's registers directly, at once and without a clock edge (Ports;
       Resets, Test-mode reset)
     - *new*: two test-mode reset pulses in each ``reset_smp`` run; every
       output checked as after a release whose third edge is the first edge
       after the pulse. What the ``clk_obs`` pulse clears shows at no port
       while no calibration runs, so it is checked only in that the block
       goes on and later calibrations complete. ``scan_en`` stays 0 in every
       run.
   * - ``scan_out``, every cycle
     - low in the RTL, driven by the chains after scan insertion (Ports)
     - not checked, apart from being known after reset, because the same runs
       are repeated on the final netlist, in which ``scan_out`` carries the
       last flop of each chain and has no value that the specification
       gives. The scan shift simulation covers the chains.

The new checks were each seen to fail once on a broken copy of the RTL in a
scratch folder, built with the bench as the sign-off's bench check builds it:

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - check
     - broken copy
     - first failure
   * - drive at 0 with ``dac_valid`` low
     - drive output registers reset to 0x0001
     - ``lookup``, cycle 14, in the power-up reset
   * - the two cycles after the fall
     - reset synchronizer asserting after its first flop
     - ``reset_smp``, ``up_ready`` and ``dac_valid`` low in the second
       cycle after the fall
   * - drive at 0 after a release, and at power-up
     - bin map sample flags reset to 1
     - ``lookup``, ``dac_valid`` high after power-up; ``reset_both``,
       ``dac_valid`` after each release
   * - no status word after a release
     - status delay line reset to a word in its last stage
     - ``reset_both``, a status word in the cycles after each release
   * - drive before the update
     - peaking table written by every packet while a calibration runs
     - ``workload`` and ``cal_lag0``, a peaking drive held and then judged
       after a ``CAL_STATE`` read showed the search
   * - ``CAL_STATE`` while a calibration runs
     - busy bit read as 0
     - ``workload``, ``CAL_STATE`` 0x0002
   * - result registers while a calibration runs
     - ``CAL_COUNT`` read as one more while busy
     - ``packets``, judged after the next ``CAL_STATE`` read
   * - reads in flight at the end of ``BUSY``
     - peaking table reads refused for three cycles more
     - ``cal_lag0`` and ``cal_half``, ``BUSY`` after the final gain
   * - one ``dac_valid`` per sample at power-up
     - drive valid held for two cycles
     - ``lookup``, ``dac_valid`` high twice
   * - the test-mode reset
     - reset synchronizer without its test-mode bypass
     - ``reset_smp`` (seeds 1 and 4), ``dac_valid`` high with a drive in
       the cycles after the pulse
   * - the test-mode reset
     - bin map sample flags without reset
     - ``reset_smp`` (seeds 1 and 4), ``dac_valid`` high with a zero drive
       in the cycles after the pulse
   * - status presence and ``dac_valid`` after a stream
     - a bench copy that records the stream's samples and packets the wrong
       way round
     - ``lookup`` and ``rx_slot``, in the cycles after each stream

A calibration is followed by polling ``CAL_STATE`` every 150 cycles, with a
receive slot of one to four cycles between polls, until it shows the update
(0x0007). From then on the bench reads, in every cycle, the gain of the last
bin that the update writes on the main path and on the peaking path in turn,
every eighth read inside a receive slot. Each read must be refused with
``BUSY`` until one returns the final gain, so that the end of ``BUSY`` is
checked against the last write to the cycle.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_smp`` runs at ``+period_ns``. ``clk_obs`` has the same period and a
fixed phase lag of 3.1 ns, or with ``+seed`` other than 1 a lag drawn between
1.2 and 6.7 ns. The bench can hold ``clk_obs`` low to withhold the
acknowledge. Resets are asserted and released at arbitrary points of a cycle,
never within 0.5 ns of a ``clk_smp`` edge, and last 8 cycles (the minimum) or
up to 28. A test-mode reset pulse, with ``scan_mode`` at 1 from a few cycles
before it to three cycles after the first access, falls at least 0.3 ns after
a falling edge of ``clk_smp``, lasts 0.4 ns and ends at least 0.6 ns before
the next rising edge.

Outside loop
~~~~~~~~~~~~

The loop model is the same in bench and model. For the drive registered at
``clk_smp`` edge *k*:

.. code-block:: text

   F(k) = ((dac_main_i + dac_peak_i) >>> 1, (dac_main_q + dac_peak_q) >>> 1)

The value sampled at ``clk_obs`` edge *k* + E (the first ``clk_obs`` edge after
``clk_smp`` edge *k* is edge *k*) is F(*k*), optionally rotated by a quarter
turn per step as (I, Q) to (-Q, I) in 16 bits. The half-sample loop returns
((F(*k*) + F(*k* - 1)) >>> 1) per part. ``fb_valid`` is 1 except where a run
drops it.

The two tests below use a loop that only the bench has. It returns the main
drive alone, scaled by a gain *g* and turned by an angle theta, with the same
timing:

.. code-block:: text

   c = round(32768 g cos(theta));  s = round(32768 g sin(theta))
   F(k) = (saturate((c * main_i - s * main_q + 2^14) >>> 15),
           saturate((s * main_i + c * main_q + 2^14) >>> 15))

Calibrations of the bench's own signals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two tests calibrate on signals that the bench generates itself, so their
expectations come from the interface specification and not from the model.
Both write gain 48,334 and phase 0 to every bin of both paths, set
``PEAK_START`` to 511 and send 64 samples, ``CAL_START`` and 576 more samples,
one in every cycle. They then poll ``CAL_STATE`` every 26 cycles, with random
traffic between the reads, until it reads idle. The drive is compared as in
any calibration until the update. The tables are then forgotten, and the
result registers, ``CAL_COUNT`` and ``FLAGS`` are read. Each calibration
prints the cycles from ``CAL_START`` to the last busy read and to the first
idle read, and each test prints its largest idle figure less C, so that the
bound of C + 34,000 cycles can be judged from the log.

* Carrier search (``test=cal_lag15``, after its case). The samples are
  (a + jb) e^(j 2 pi 0.1 k), where a and b are independent one-pole noise
  a[k] = 0.85 a[k-1] + 0.527 w[k] with w uniform at 7,000 RMS, and I and Q
  are each clipped to 30,000. ``CAL_STEP`` is 0x00FF, so the tables hardly
  move. Four trials, each with its own ``$urandom`` seed, use (l, E, theta)
  of (9, 3, 0), (2, 6, pi/8), (12, 2, pi/4) and (6, 5, 3 pi/8) with g = 0.8
  and ``CAL_DELAY`` = 2N + 3 + E - l, and each must give ``CAL_RESULT``
  0x8000 | l. At a carrier of 0.1 of the sample rate the pairs a quarter
  sample apart carry almost the same power, turned by 9 degrees, so the right
  pair wins by about 1.5% of magnitude. A ranking by ``|re| + |im|``, which
  changes by up to 41% with the turn alone, fails three of the four trials
  (for example 0x8018 where 0x8009 is due). The tables are written again
  before each trial.
* Table top (``test=cal_lag0``, after its case). The samples are uniform over
  the disc of radius 36,000, each part saturated to 16 bits, so about 17% of
  them lie above magnitude 32,768, which the table index maps to bin 511 with
  fraction 0. The loop returns the main drive unchanged (g = 1, theta = 0,
  E = 3), with ``CAL_STEP`` at 0x0022 and ``CAL_DELAY`` = 2N + 3 + 3 - 6.
  Three calibrations follow each other on the same tables. Each must give
  ``CAL_RESULT`` 0x8006, and after each the bench reads every word back and
  requires the gains of main bins 510 and 511 and of peaking bin 511 to lie
  within 2% of 48,334. With the loop already right every error is zero up to
  rounding. A feedback index without the saturation of the record's index
  gives each record above the top a gain error of down to about -6,600,
  which drives bin 511 to 0 and to 65,535 on alternate calibrations and
  moves bin 510 by several percent.

The sign-off bench runs the design at its default N. ``make bench-n14``
builds the same bench against the design at ``CORDIC_ITERATIONS`` = 14 and
runs ``test=cal_lag15`` (see Project checks).

Runs
----

Each run starts with both resets, measures the latency and checks the
bench's reference. All twelve take about 5 s together at N = 10
(about 790,000 cycles).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - checks
     - covers
   * - ``+test=workload``
     - sample every cycle for 20,000 cycles with a calibration in the
       background (loop delay 3, 180 degree turn); drive before and after the
       calibration, ``CAL_RESULT``, ``CAL_PEAK``, ``CAL_COUNT``, ``FLAGS``;
       prints ``FIGURE samples_per_kcycle`` and ``FIGURE latency_cycles``
     - throughput, latency, power activity
   * - ``+test=cal_lag0``
     - calibration with residual lag 0; gains that clamp at 0 and 65,535;
       records on the same bins back to back; every table word read back;
       drive after the update. Then the table-top test: three calibrations
       with inputs above the table's top and a perfect loop, gains of bins
       510 and 511 within 2%
     - R3, R7, S3 (case 3)
   * - ``+test=cal_lag15``
     - calibration with residual lag 15 and a quarter turn in the loop;
       window pairing at the largest lag; read-back. Then the carrier search:
       four calibrations on a carrier at 0.1 of the sample rate, each giving
       its lag with phase 0
     - R3, R4
   * - ``+test=cal_half``
     - loop delay of 1.5 samples; the search gives phase 2 and the update
       matches the model; read-back. Then ``cal_constant``: all pairs tie,
       ``CAL_RESULT`` shows lag 0 and phase 0, ``CAL_PEAK`` exact, 490
       updates of the same two bins, read-back
     - R5, R7
   * - ``+test=packets``
     - every opcode and register, masks, read-only and unknown registers,
       unknown opcodes, error precedence, status five cycles after back to
       back packets, staging register with 16-bit packet pairs and half-word
       reads, ``up_status_error``, ``FLAGS`` with FIFO events in the cycle of
       the read and the one before, refusals in and after the record window
       and during the search, the result registers read during the search,
       ``PEER_RESET`` and ``RX_SLOT`` precedence while ``clk_obs`` is in
       reset, flag 8
     - R2, S4 (case 4)
   * - ``+test=lookup``
     - every bin of both paths written while idle and looked up in traffic;
       samples of cycles *c* - N, *c* + 1 - N and *c* + 2 - N around a write
       of cycle *c*, on the written bin and the bin below, both paths, bins 0,
       1, 200, 300, 510, 511; full scale including I = Q = -32768; bins 510
       and 511 at several fractions; phase pairs across 0x0000 and 0x8000;
       gain slopes of -65,535 and 65,535; drive saturation
     - R2, R10, S3 (case 3)
   * - ``+test=rx_slot``
     - slots of 1, 2, 3, 5, 40, 60 and 70 cycles; a sample in the cycle in
       which the slot falls, on both paths; a single sample just before a
       slot; packets and a table write inside a slot; ``CAL_START`` refused
       with ``RX_SLOT``; a slot after the record window abandons the capture
       (flag 5)
     - R6, R9
   * - ``+test=cal_abort``
     - a gap and a packet in the record window (flag 4, the packet still
       answered); ``fb_valid`` low before the capture window (no effect) and
       inside it (flag 6); ``clk_obs`` held (flag 7 after 4,096 cycles);
       ``CAL_RESULT`` and ``CAL_COUNT`` unchanged, every table word read back
       unchanged, then a whole calibration with samples below 1,500 and
       peaking updates from bin 0
     - R9, S2 (case 2)
   * - ``+test=reset_smp +seed=1``, ``+test=reset_smp +seed=4``
     - ``rst_smp_n`` alone in random traffic at 8 cycles and longer; a packet
       in the first cycle with ``up_ready`` high after each reset, and
       ignored transfers before it; reset falling while samples drain into a
       receive slot, with ``up_rx_slot`` high through it and falling with a
       sample in each of the first six cycles after the release (ignored
       before ``up_ready`` rises, driven from then on), and ``dac_valid`` at 0
       from the release until that sample leaves; reset falling in the cycle
       of a host write or in the next two, then the read-back must be the new
       word and the lookups of that bin and the bin below must follow it;
       reset in each handshake phase (before the request, waiting for the acknowledge, in
       every cycle from 508 to 530 after ``CAL_START`` around the acknowledge
       and the fall of the request, in the search); ``CAL_START`` in the first cycle with
       ``up_ready`` high after a reset in mid-capture, completed against the
       model; reset during the update, then every word read back and the
       lookups checked against it; two test-mode reset pulses between two
       edges in traffic, of ``rst_smp_n`` alone and of both resets, each
       followed by the first access and the reset values of the registers

       Once every bin is written, each run sends a ``TABLE_WRITE`` to one bin
       of each path that the port takes at the first edge after ``rst_smp_n``
       falls. The fall comes a quarter period after the packet is presented
       on one path and a quarter period before it on the other, the other way
       round in the second seed. After the release the bin must read back the
       new word with ``TABLE_READ_GAIN`` and ``TABLE_READ_PHASE``, and the
       drives of 40 samples on that bin and the bin below must follow it. An asynchronous
       clear of the table pin registers, as in the RTL before they were made
       to clear synchronously (927635e), loses the write, so both seeds fail
       with the old word read back.
     - R8, R11, S1 (case 1), S5 (case 5)
   * - ``+test=reset_obs +seed=2``
     - ``rst_obs_n`` alone with and without a calibration (traffic unchanged,
       flag 8 only when one ran, ``PEER_RESET`` while in reset); in the same
       handshake phases as above and in the search; ``CAL_START`` in the first cycle
       after the release, refused or completed against the model
     - R8
   * - ``+test=reset_both +seed=3``
     - both resets from random activity, in random order, at 8 cycles and
       longer; in each handshake phase (every third cycle around the
       acknowledge); ``CAL_START`` in the first cycle after both releases,
       completed against the model
     - R8, S5 (case 5)

R1, R12 and R13 are layout and synthesis findings. The placed-design check
covers R1, the cell count of the first synthesis covers R12, and setup and
hold at the macro pins after clock tree synthesis cover R13.

Vectors
-------

``tests/cases/nN/`` holds one set for each N from 10 to 14. Every file begins
with a comment line naming its generator. Hex numbers are 16 or 32 bits, two's
complement where signed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``datapath.txt``
     - count, then per line: I, Q, main L and U words, peak L and U words,
       and the four drive words
   * - ``packets.txt``, ``lookup.txt``, ``rx_slot.txt``
     - count, then one line per cycle: control (bit 0 ``up_valid``, bit 1
       ``up_packet``, bit 2 ``up_rx_slot``), ``dac_fifo_status``, ``up_i``,
       ``up_q``, status check (0 none, 1 word, 2 presence only), error flag,
       status word, ``dac_valid`` and the four drive words expected in that
       cycle
   * - ``cal_lag0.hex``, ``cal_lag15.hex``, ``cal_half.hex``, ``workload.hex``,
       ``cal_small.hex``, ``cal_constant.hex``, ``reset_start.hex``
     - ``$readmemh`` image: parameters at 0x000 (N, ``CAL_DELAY``, E, half
       sample, quarter turns, ``CAL_STEP``, ``PEAK_START``, samples before
       ``CAL_START``, ``CAL_RESULT``, ``CAL_PEAK``, 512, the last bin written
       on the main path and on the peaking path plus 512), both tables before
       the calibration at 0x010 and 0x210, both after it at 0x410 and 0x610,
       and the samples from 0x810
   * - ``reset_start.hex``
     - a case with the reset values of the registers and no sample before
       ``CAL_START``, so that it can start in the first cycle after a reset

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. On the RTL of release 1.3 (commit 34add24, the draw of run
release-1.3) the runs above catch 24 of the 30 and 17 of the 20. The check set
one mutant of the first draw aside, because it changes only a RAM's idle pins,
and replaced two control mutants that it proved equivalent. The bar for the
first draw is 26 of 30, so that item stays open.

The check's analysis does not settle the survivors. The exact proof of each
runs under a limit of 20 CPU seconds and gives no answer. No input sequence
that the specification allows was found in which any of them changes a port,
and the wider checks of the bench (see Unchecked cycles) hold every cycle in
which they act.

Only a failing run of the bench catches a mutant. The check reads the RTL
with a Yosys script of its own in its build folder (``mutants/read_slang.ys``),
which calls ``read_slang`` with ``--ignore-assertions`` and then ``chformal
-remove``. An assertion in the RTL therefore cannot answer a survivor. The
command's help describes the same reading (the RTL as Yosys reads it, without
assertions), so the open item is the project's and not a fault of the command.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - mutant
     - change
     - why no port-level test reaches it
   * - 1
     - G_PEAK enable flop without reset
     - The flop is loaded at every edge while the reset is low, because the
       clock runs then. It differs from the design only inside a reset with
       ``up_rx_slot`` high, where it closes G_PEAK, and every flop behind
       that gate clears from the reset without a clock edge. The reset test
       holds ``up_rx_slot`` high through a reset, and the bench checks the
       drive at 0 in every cycle of it and until the first sample after the
       release has left. The drive stays at 0.
   * - 15
     - G_PEAK enable stuck at 1
     - The gate closes only when the peaking drive has drained, and a cycle
       without sample enters with amplitude 0, so an open gate loads the same
       zeros. The drive is checked at 0 in every cycle without ``dac_valid``,
       in slots and in resets, and shows nothing. It costs power only.
   * - 30
     - lookup drain count never below 16
     - G_LOOKUP, G_MAIN and G_PEAK stay open through every receive slot. As
       for mutant 15, the pipelines only load zeros there.
   * - 11
     - REC_POL write-enable flop without reset
     - A reset in the record window can make one more write of zeros into
       REC_POL at the first edge of the reset. A calibration writes all 512
       records before it reads any, and a reset ends the one that was
       running, so that word is never read. The calibrations started in the
       first cycle after such a reset match the model.
   * - 25
     - pass generator step count without reset
     - The count is replaced by zero at the start of every pass, before a
       read uses it. While idle it moves only the CAP address and the first and
       last tags, which are ignored without a read. The drive is compared
       through the search as well, and is unchanged.
   * - 24
     - ``capturing`` also true in the update
     - During the update the record counter has stopped at 1,023, because
       the search alone takes about 32,000 cycles. The record window, the
       record writes and the request therefore stay off. The acknowledge
       flag stays set from the capture to the next accepted ``CAL_START``,
       so a receive slot cannot abandon the update either. The bench sends
       every eighth table read of the update in a slot, and the update ends
       as in the model.
   * - 104
     - main path's UPD read enable stuck at 1 (control draw)
     - UPD then reads its last address at every edge and G_CAL stays open.
       The read word is taken only at the edge after a host or update read,
       whose address is then in the pins, so every result is the design's.
       It costs power only.
   * - 108
     - peaking rotator sample flag stuck at 1 (control draw)
     - The peaking drive's own sample flags only hold G_PEAK open, and
       ``dac_valid`` comes from the main drive. Without a sample the peaking
       words are 0, which the check of the drive with ``dac_valid`` low
       confirms.
   * - 111
     - ``busy_tail`` stuck at 0, so G_CAL closes one edge earlier after a
       calibration (control draw)
     - The last update has landed by then, and G_CAL still gets the first
       edge after the calibration. A host table read opens G_CAL itself, and
       the reads in flight when ``BUSY`` ends, which the bench checks, return
       the final gains. What the second edge would clear in the update
       pipeline is used only in an update, and the capture and search of the
       next calibration clear it first.

Mutants 1, 15 and 30 act on the regional clock gates alone, and 104, 108 and
111 on a gate enable alone. By the interface specification's own rule
(Regional clock gates) the gates change nothing at the ports, so no
port-level test can catch these mutants. The gate simulation (``make gates``)
holds every gate to the edges that the interface specification gives, and it
fails on each of them when the change is applied to a copy of the RTL. It
reads the gates inside the design, which a bench of the check must not do, so
it does not count in the check:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - mutant
     - ``make gates`` on the changed copy
   * - 1
     - G_PEAK wrong at 124 edges, all in reset windows with ``up_rx_slot``
       high, where the flop loads 0 (run function-2, 39,170 edges checked)
   * - 15
     - G_PEAK open at all 807 edges where it must be stopped (run function-2,
       as its mutant 16)
   * - 30
     - G_LOOKUP wrong at 1,224 edges, G_MAIN and G_PEAK at 796 each (run
       function-2)
   * - 104
     - G_CAL wrong at 5,341 edges, from edge 12 to 39,204 (release 1.3's RTL)
   * - 108
     - G_PEAK wrong at 796 edges (run function-2, as its mutant 103)
   * - 111
     - G_CAL stopped one edge early after the abandoned capture and after
       the completed calibration, 2 edges (run function-2, as its mutant 106)

Two mutants of this draw are caught only by tests that release 1.3 added.
Mutant 19, the table pin registers cleared from the reset pin in functional
mode as well, survived until ``test=reset_smp`` required a host write taken at
the first edge after the reset's fall to land. Mutant 9, bit 8 of the
imaginary sum inverted, is caught by ``test=cal_half``. ``cal_constant`` still
pins that error in one direction (see Reference model).

Lane exchange
-------------

The testbench checks the lane exchange (interface specification, Lane
exchange) in the runs below. The check of each
cycle compares all four drive words with the prediction in the lane order
that stands for that cycle: a write accepted in cycle *c* acts from cycle
*c* + 3, and a reset clears it. In the traffic and slot tests each change of
order must fall between two compared drives whose I and Q words differ on the
changed path, so every write there pins *c* + 3 as the first drive in the new
order and *c* + 2 as the last in the old.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - lane-exchange checks
   * - ``test=packets``
     - reads and writes of 0x009 in the vector stream; then writes in traffic
       through every order (0, 1, 3, 2, 0, 3, 0, 2, 1, 0), each read back in
       the next cycle; writes with bits 15:2 set; five writes back to back; a
       write undone one cycle later; a write refused with ``BUSY`` in a
       calibration
   * - ``test=rx_slot``
     - a write in a short slot while the drives before it still leave; in a
       long slot with the drive gates stopped, writes in its first and last
       cycles and a read back, and the first drive after the slot in the new
       order
   * - ``test=reset_smp``
     - ``DAC_LANES`` = 3 in traffic into a functional reset and into both
       test-mode pulses, read as 0 after each, drives in the normal order
       after each; random writes in the random activity
   * - ``test=reset_obs``, ``test=reset_both``
     - the register kept through an ``rst_obs_n`` pulse, cleared by each
       ``rst_smp_n`` release; random writes
   * - ``test=cal_lag15``
     - the whole calibration with both paths exchanged and an outside loop
       whose DACs undo it, with the model's results
   * - ``test=cal_lag0``, ``test=cal_half``, ``test=cal_abort``
     - a write refused with ``BUSY`` in the search, with the old order kept
   * - ``test=workload``
     - no change: latency 29 and 1,000 samples per 1,000 cycles

The testbench answers the two packets to 0x009 in the ``packets`` stream
from its own register model, and fails if such a packet comes during a
calibration. Regenerating the vectors with the model of the exchange changed
only those two status words.

When the exchange was added as release 1.2's ECO, each new check was seen to
fail on a broken copy of the patched RTL. The copies are patches in
``eco/lane_swap/faults``, applied after ``scripts/eco_copy.sh lane_swap`` with
``patch -p1 -d build/lane_swap/src``, and each was run with ``make
lane-swap-bench`` at commit 324cb11, where ``rtl/`` is release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - broken copy
     - failing runs
     - first failing check
   * - peaking select inverted
     - all twelve
     - the drive of every compared cycle in the wrong order
   * - write lands one cycle late
     - packets, rx_slot, reset runs
     - the drive of cycle *c* + 3 and the read in cycle *c* + 1
   * - register without reset
     - reset_smp (both seeds), reset_both
     - the read after the first reset, and the drives after a test-mode pulse
   * - write dropped in a receive slot
     - rx_slot
     - the drive of *c* + 3 in the short slot and the read in the long slot
   * - write not refused while busy
     - cal_lag0, cal_lag15, cal_half, cal_abort, packets
     - the status of the write (error 0, expected ``BUSY``)
   * - status word not masked
     - packets and the reset runs
     - the status word of a write with bits 15:2 set

The clean patched copy passed all twelve runs (design 14 of 14, bench 16 of
16).

Project checks
--------------

The sign-off command does not measure the items below, so the project checks them with short scripts of
its own. Each exits non-zero on a miss and on anything it could not measure, and each was run once on a
bad input to see it fail.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - what it holds
     - seen to fail on
   * - ``make bench-n14`` (``scripts/bench_n14.sh``)
     - Verilator: the testbench's ``test=cal_lag15`` against the design at ``CORDIC_ITERATIONS`` = 14,
       with N = 14 measured and BENCH PASS as the last line of the log
     - a copy whose expected lag was 11 where 12 is due, no ``verilator`` on the path, and a kit path without the SRAM model
   * - ``make fourstate`` (``scripts/fourstate.sh``)
     - Icarus, four-state: no control output unknown after either reset
     - the RTL with the reset of ``up_status_valid``, ``up_ready`` and ``dac_valid`` removed
   * - ``make gates`` (``scripts/gate_check.sh``)
     - Icarus: every edge of each regional gate against the rule of the interface specification
     - RTL copies with mutants 1, 16, 30, 103 and 106 (see Mutants)
   * - ``make scan`` (``scripts/scan_shift.sh``)
     - flat shift of a pattern through every chain of a database, each returning after exactly its length
     - a chain cut after flop 342, and a scan enable tied low
   * - ``make flow-check`` (``scripts/check_placed.tcl``)
     - floorplan, macros, channels, pins, grid, chains on one clock each, utilization
     - a database with ``M_NEXT`` turned from MX to R0
   * - ``make clocks`` (``scripts/clock_check.sh``)
     - at slow and fast, one OpenROAD session each: insertion at most 2.7 ns on each clock; skew over
       the flops of ``clk_smp`` at most 0.7 ns, under each gate and in ``clk_obs`` at most 0.5 ns; each
       gate's clock pin within 150 ps of its plan; at least 85% of ``clk_smp`` flops gated
     - see below
   * - LEF outline (``scripts/check_lef.tcl``, run by ``make views``)
     - every pin and obstruction of the abstract inside the outline, signal pins touching it, TopMetal1
       supply pins, obstructions on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2
     - the LEF of run final-2, whose pins reached 0.5 um outside; copies with VDD off TopMetal1, the
       Metal3 obstruction removed, a TopMetal2 obstruction added and a pin off the edge
   * - standalone SDC (``scripts/check_sdc.tcl``, run by ``make views``)
     - each hand-off SDC reads in a fresh OpenSTA session with only the netlist and the kit's slow
       standard-cell and SRAM Liberty, sources nothing, and leaves no register unclocked
     - a copy with a reference pin renamed (Error 130), and ``constraints/func.sdc``, which sources the
       machine's SDC procedures

The gate simulation (``tests/gates/``) reads the four gated clocks inside the
design 1 ns after each ``clk_smp`` edge and compares them with the rule, which
it computes from the ports and from the calibration state. It drives samples
with gaps and packets, receive slots of 1 to 70 cycles around both drain
windows (with and without a sample before the slot and in the cycle it
falls), packets and table requests inside slots, ``scan_en`` pulses in slots,
in traffic and in a reset, ``rst_smp_n`` held in a slot from mid-drain and
released with the slot falling in each of the first six cycles after it, a
capture abandoned by a gap, a ``CAL_START`` refused in a slot, and one whole
calibration with slots during its search. At N = 10 it checks 39,170 edges in
about 10 s. It fails unless each gate was seen open, stopped and opened by
``scan_en`` alone, a reset window fell in a slot and the calibration completed.
``--rtl FOLDER`` takes the RTL from a copy. Besides the mutants above, a drain
count of N + 4 and a drive enable without the output sample flag were each
seen to fail, and a missing simulator ends the run with ``GATES FAIL``.

``scripts/bench_n14.sh`` builds in ``build/bench_n14/`` with the kit's SRAM and
cell models. Verilator 5.046 accepts a ``defparam`` only one level down and
rejects a parameter override in a configuration, and Icarus cannot build the
testbench, which uses unpacked structures. The script therefore compiles a
copy of the top RTL file whose ``CORDIC_ITERATIONS`` default reads 14, and
stops unless that is the only line that differs. It fails on a missing tool or
kit file, a build error, a time-out after 300 s, a non-zero exit, a log
without N = 14, and a last line other than BENCH PASS. With only the third
carrier trial kept, a copy of the testbench that expected lag 11 failed with
``CAL_RESULT 800c, expected 800b``, and the same copy with lag 12 passed.

The skew figures are taken over flip-flops. The macro clocks are planned about 0.6 ns ahead of their
input registers (trunk plan, Macro clocks, which also gives where release 1.1 clocks some macro ports with
the registers), so they are reported beside the figure but not judged. The DAC output flops are judged with
the rest. The fast-corner plan of each gate is its slow figure times 0.46, the fast-to-slow ratio that the
trunk showed at global route in run closure-1 (``scripts/clock_plan.tcl``).

The clock checks take their defects as options, which change only the OpenROAD session. They were run on
the global-route database of the first clock tree (cts-1):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - option
     - result
   * - ``--move-gate G_CAL:0.5`` (plan moved by 0.5 ns)
     - gate arrival fails at both corners (-0.611 ns slow, -0.578 ns fast)
   * - ``--delay clk_obs_regs:4`` (four buffers added)
     - ``clk_obs`` insertion fails (3.229 ns at slow, from 0.751)
   * - ``--delay clk_main_output:1``
     - G_MAIN skew fails (0.567 ns at slow, from 0.454)
   * - ``--detach clk_cal_tree``
     - 1,889 clock pins without arrival, G_CAL skew has no pins, share 54.1%: all fail
   * - ``--bypass G_CAL``
     - gated share fails (54.1%) at both corners
   * - the placed database ``3_place.odb`` (no tree)
     - insertion, every gated skew and every gate arrival fail at both corners

What is not checked
-------------------

* Unknown (X) outputs: Verilator has two states, so the bench's check for X
  after reset only has force in a four-state simulator. The four-state reset
  simulation covers it.
* The cycle of each LMS write, and the drive while the update runs.
* The length of a calibration. The carrier and table-top tests print it to
  within 26 cycles, and the other tests poll ``CAL_STATE`` every few hundred
  cycles.
* The exact cycle from which an abandoned capture stops refusing packets with
  ``BUSY``, and from which ``FLAGS`` shows flags 4 to 9. The bench reads them
  at least 40 cycles later.
* A receive slot inside the record window, which sets flag 5 alone.
* Scan, which the scan shift simulation covers, and ``scan_out`` at 0 in the
  RTL (see Unchecked cycles).
* The drive of the last three probes of the ``lookup`` stream, which leaves
  after its vectors end. The generator would need a longer idle tail on that
  stream.
* The gates with ``scan_mode`` at 1, and at an N other than 10. The gate
  simulation runs the delivered N only.
* ``clk_obs`` at a period other than that of ``clk_smp``.
