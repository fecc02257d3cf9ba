Design review
=============

Each finding below is a fault of the plan, shown by a concrete case worked
through it before design work began. The first table holds the faults found
in the plan's own cases and budgets, and the second those found by holding
the plan against the requirements. Each fault has its fix in the plan or the
interface specification and a test or check that covers it. Entries named
``test=...`` are runs of the testbench (Pipit-DPD verification, Runs). The
others are make targets, sign-off checks or run records.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All signal pins of the macro are on its y = 0 edge, so with the plan's
       labels the pins of all eight stacked macros faced the core edge or the
       trunk channel; the read flop of M_LIVE bit 15 sat about 490 um away
       (85 fF against the 64 fF pin limit).
     - high
     - north row and the row below the channel R0, the row above the channel
       and the south row MX, CAP R0 over the obs band
     - ``make flow-check`` (macro orientation and pin edge items), run
       placement-1
   * - R2
     - Port A and UPD port B are behind G_CAL, which was closed whenever
       calibration was idle, and host writes were only allowed then: a write of
       main bin 100 after reset returned good status and wrote nothing.
     - high
     - G_CAL's enable also takes the host table request; fixed status latency;
       host table access refused while calibration runs
     - ``test=lookup``, ``test=packets``, ``make gates`` (G_CAL edges)
   * - R3
     - Feedback of record 0 returns after the block's 2N + 9 cycles plus the
       outside loop, so lags 0 to 15 held only noise.
     - high
     - configured coarse delay C before the capture request
     - ``test=cal_lag0``, ``test=cal_lag15``
   * - R4
     - 512 feedback samples at 16 lags need 527 + (T - 1) records, so at lag
       15 the first samples read unwritten records.
     - medium
     - one fixed window of 490 samples for every lag and phase, with the
       record index of each feedback index given in the specification
     - ``test=cal_lag15``
   * - R5
     - The search found a delay of L + 1/2, but the update compared unfiltered
       feedback with the record at lag L, and the tables converged to the
       wrong curve.
     - high
     - the update filters the feedback at the winning phase before its CORDIC
     - ``test=cal_half``
   * - R6
     - With the G_LOOKUP enable registered from S0, the first sample after a
       receive slot was overwritten in S0 before V1 saw an edge.
     - medium
     - the G_LOOKUP enable flop takes ``up_rx_slot`` from the port
     - ``test=rx_slot``, ``make gates`` (G_LOOKUP edges around each slot)
   * - R7
     - Sample *s* + 1 read the old UPD word in the cycle in which the write of
       sample *s* landed, and overwrote its step.
     - medium
     - forwarding of in-flight and landing write data to a matching read
     - ``test=cal_lag0`` (consecutive records on the same bins),
       ``test=cal_half``
   * - R8
     - A ``rst_obs_n`` pulse mid-capture left the request high and the
       acknowledge low, so the capture restarted late and the update took 512
       wrong steps with good status; a ``rst_smp_n`` pulse let an old capture
       pass as new.
     - high
     - reset state crosses as a synchronized level; request and acknowledge
       carry a tag; abandon on request low; minimum reset length 8 cycles
     - ``test=reset_smp``, ``test=reset_obs``, ``test=reset_both``
   * - R9
     - Packet cycles, ``up_valid`` gaps, a receive slot or an ``fb_valid`` gap
       put records and feedback out of step with the single lag.
     - high
     - capture refused in a slot and abandoned on any gap, packet, slot or
       feedback gap, each reported in ``FLAGS``
     - ``test=cal_abort``, ``test=rx_slot``
   * - R10
     - Input (-32768, -32768) could not be folded in 16 bits, an envelope of
       76,312 wrapped to a low bin, and bin 511 read the unwritten NEXT[511].
     - medium
     - 17-bit fold and envelope, saturation to bin 511 with fraction 0, 17x16
       multiplier, slope forced to zero by a select
     - ``test=lookup`` (full scale including -32768, bins 510 and 511 at
       several fractions)
   * - R11
     - An asynchronous reset assertion inside the write window could write
       LIVE[*j*] and not NEXT[*j* - 1].
     - medium
     - every flop that drives a table macro's port A clears synchronously
       from the synchronized reset in functional mode, so the clear is a
       timed data path and reaches all three copies at one edge
     - ``test=reset_smp`` (reset in the cycle of a write, then lookup against
       read-back); sign-off ``slack`` check, setup and hold of that path in
       both modes at both corners (run release-1.3)
   * - R12
     - Four parallel complex multiply-accumulates needed 7,800 to 10,400 cells
       against 5,000 budgeted, 12 to 21% over the block's size.
     - medium
     - one complex multiply-accumulate, pairs in turn
     - run synthesis-1 (cell count by unit from ``flow/synth_count.tcl``)
   * - R13
     - The read margin left out the scan flop's 0.32 ns setup, and the macros'
       input hold (1.0 to 1.4 ns at slow) was not budgeted.
     - medium
     - macro clocks planned 0.4 ns ahead of their input registers and no
       later than their read flops; about 450 delay cells budgeted
     - run cts-1 (hold at the SRAM inputs after the first tree), sign-off
       ``slack`` check in run final-2 (setup at slow, hold at every corner,
       macro pins included)

Plan against the requirements
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset synchronizer that times only the release lets its output fall
       asynchronously, so the clear could reach LIVE's write enable before an
       edge and NEXT's after it; a gate's enable flop clearing at the gate's
       closing edge could also clip a macro clock. Simulation clears every
       flop together and timing analysis does not check the assertion.
     - high
     - the reset synchronizer has no asynchronous clear, so assertion and
       release land on a clock edge; the release is timed at every reset pin,
       and the assertion at the table pins through their synchronous clear
       (R11); gate enable flops reset to open
     - ``test=reset_smp``; sign-off ``slack`` check, recovery and removal
       items in both modes (run final-2) and the table pin registers' clear
       as a data path (run release-1.3)
   * - S2
     - A status poll inside the record window leaves a cycle without sample;
       whether the DAC drops or keeps the gap, the records near it no longer
       pair with their feedback and both tables learn wrong steps.
     - high
     - any cycle without sample in the record window abandons the capture
       (flag 4); the host starts it again
     - ``test=cal_abort``
   * - S3
     - Adjacent phases 0xFFF0 and 0x0010 at fraction 64/128 interpolated to
       0x8000 instead of 0x0000; a drive of 46,340 wrapped to -19,196; an
       update of -3 on a gain of 2 gave 0xFFFF.
     - high
     - phase slope and phase error are 16-bit modulo differences, drive
       saturates to 16 bits, updated gains clamp to 0 .. 65535
     - ``test=lookup``, ``test=cal_lag0``
   * - S4
     - A 16-bit packet could not write a 32-bit bin: a gain packet overwrote
       the phase and the next packet the gain; a refused read returned an
       error code that is also a legal value.
     - medium
     - gain staging register written by ``TABLE_GAIN`` and used by
       ``TABLE_WRITE``; separate gain and phase reads; ``up_status_error``
     - ``test=packets``
   * - S5
     - A packet sent in the cycle after ``rst_smp_n`` rose met a port register
       still held in reset and was lost without a status word.
     - medium
     - registered ``up_ready`` output, low until the port logic has left reset;
       upstream sends only while it is high
     - ``test=reset_smp``, ``test=reset_both``

Release 1.2: lane exchange
--------------------------

The plan of the lane-exchange ECO (Pipit-DPD plan, Release 1.2) and the
interface specification's Lane exchange were reviewed against each other alone,
with N = 10 and a ``REG_WRITE`` of ``DAC_LANES`` in cycle 100 as the running
case. A write in full traffic, both bits at once, a read in the cycles around
the write, a write with bits 15:2 set, a write refused with ``BUSY``, a
test-mode pulse and the gate rule of G_MAIN and G_PEAK came out as the text
says. The faults below were found and fixed before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With both bits at 0 a ``REG_READ`` of 0x009 in cycle 100 answers
       0x0000 in cycle 105, where release 1.1 answered ``BAD_REQUEST``, so
       "every port behaves as in release 1.1" did not hold for
       ``up_status``.
     - medium
     - the specification names the register access as the one difference,
       and a read of 0x009 tells the releases apart
     - ``test=packets`` (reads and writes of 0x009)
   * - L2
     - A write in cycle 45 of a slot that started in cycle 40, after a sample
       in cycle 39, still exchanges the drives of samples 19 to 39, which
       leave in cycles 48 to 68; the text said the first exchanged drive was
       that of the first sample after the slot.
     - medium
     - the cycle rule holds in a slot too; the first sample after the slot is
       the first to show it only for a write 2N + 7 or more cycles after the
       last sample
     - ``test=rx_slot`` (write in a slot)
   * - L3
     - After a reset, a write in cycle 420 with samples from cycle 403 reaches
       back to every drive since the reset; and a ``CAL_START`` before the
       write leaves the lanes unchanged for a whole calibration, whose tables
       then fit the wrong lane order.
     - medium
     - drives leave in the normal order until a write takes effect; an
       instance that needs the exchange writes it before its first sample and
       first ``CAL_START`` after each reset (integration notes)
     - ``test=reset_smp`` (read and drives after reset)
   * - L4
     - A set in cycle 100 and a clear in cycle 101 exchange only the drive of
       cycle 103, against "every later one"; "changes no port" ignored the
       status word.
     - low
     - "until a later write takes effect"; "changes no DAC port"
     - ``test=packets`` (opposite writes in consecutive cycles)
   * - L6
     - The select is a single-cycle path from the control clock into the DAC
       flops, which take the earliest clock under their gates, with 32 loads a
       bit and a longer D path; the plan repaired only drive and hold.
     - medium
     - the ECO repairs setup too on its own cells, times its result with
       extracted parasitics at both corners, and sign-off times the path with
       no exception
     - sign-off ``timing``, ECO run record
   * - L7
     - Resynthesis maps unchanged logic afresh, so "a register whose cone
       differs" would take in registers whose function is unchanged, or miss
       one by a name match.
     - medium
     - modules whose RTL is unchanged keep their registers; the changed
       modules with logic of their own are compared by equivalence, register
       by register; expected: 2 new flops, the 64 DAC data flops, two bits of
       the first status word and its error flag
     - patch report, sign-off ``equiv`` and ``rtl``
   * - L8
     - The plan did not say which reset the new flops take; on the reset
       before the test-mode select, ``DAC_LANES`` would survive a test-mode
       pulse.
     - medium
     - the new flops take the reset net of their clock neighbour, which comes
       from the synchronizer's test-mode select
     - ``test=reset_smp`` (test-mode pulse), gate simulation in sign-off
   * - L9
     - After scan shift the register holds chain data, so function would
       start with an unknown lane order; two flops lengthen a chain.
     - low
     - the specification asks for a reset and a new write after scan; the
       chains are traced again on the ECO database
     - ``make lane-swap-checks`` (scan shift)
   * - L10
     - The plan named modules that its unit table does not list, and the
       model of release 1.1 has no register 0x009.
     - low
     - the plan names the unit (configuration, drive output flops); the
       specification says where the patched model is
     - review of the text

L5 (packets in the cycles before a reset get no status word) restates the
existing rules of Resets and Test-mode reset and needed no change.
