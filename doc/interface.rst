Pipit-DPD interface
===================

``pipit_dpd`` takes one complex sample per ``clk_smp`` cycle, splits it into
main and peaking drive through two calibrated gain and phase tables, and keeps
those tables calibrated from the observation receiver's feedback on
``clk_obs``. This document gives what is seen at the ports: the port list,
timing in cycles, the packet protocol, the registers, the status words, the
arithmetic of the datapath and of the calibration, and the behaviour of each
reset. The reference model (``model/pipit_model.py``) implements exactly this
text, and the testbench checks the RTL against it. Release 1.2's register
``DAC_LANES`` is in the patched copies of the model, the RTL and the
testbench that the lane-exchange ECO builds (Pipit-DPD plan, Release 1.2).

Conventions
-----------

* Cycle *k* of a clock is the period that ends with its rising edge *k*. An
  input presented in cycle *k* is sampled at edge *k*. A register loaded at
  edge *k* is seen at an output in cycle *k* + 1.
* Numbers are two's complement where signed. ``>>>`` is an arithmetic shift
  right, which rounds towards minus infinity. ``mod 2^16`` keeps the low 16
  bits, and "as signed 16 bits" reads those bits as two's complement.
* Angles are 16 bits with a full turn equal to 2^16, so 0x4000 is 90 degrees.
* ``N`` is the parameter ``CORDIC_ITERATIONS`` (10 to 14). The delivered
  design uses the value given in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk_smp``
     - in
     -
     - sample clock, 122.88 MHz; 50 MHz scan clock in shift
   * - ``rst_smp_n``
     - in
     - async
     - reset of the ``clk_smp`` domain, active low
   * - ``clk_obs``
     - in
     -
     - observation clock, 122.88 MHz nominal, asynchronous to ``clk_smp``.
       Its paths are signed off at 8.138 ns, and the cycle bounds of the
       calibration and of the resets below hold for ``clk_obs`` within 3% of
       that rate
   * - ``rst_obs_n``
     - in
     - async
     - reset of the ``clk_obs`` domain, active low
   * - ``up_i[15:0]``, ``up_q[15:0]``
     - in
     - smp
     - sample I and Q, or a packet (opcode and address in ``up_i``, data in ``up_q``)
   * - ``up_valid``
     - in
     - smp
     - a sample or packet is present
   * - ``up_packet``
     - in
     - smp
     - with ``up_valid``, the word is a packet
   * - ``up_rx_slot``
     - in
     - smp
     - TDD receive slot
   * - ``up_ready``
     - out
     - smp
     - the port accepts transfers (registered)
   * - ``up_status[15:0]``
     - out
     - smp
     - status word (registered)
   * - ``up_status_valid``
     - out
     - smp
     - a status word is present (registered)
   * - ``up_status_error``
     - out
     - smp
     - the packet was refused; ``up_status`` holds an error code (registered)
   * - ``fb_i[15:0]``, ``fb_q[15:0]``
     - in
     - obs
     - feedback I and Q
   * - ``fb_valid``
     - in
     - obs
     - feedback sample present
   * - ``dac_main_i[15:0]``, ``dac_main_q[15:0]``
     - out
     - smp
     - main drive (registered)
   * - ``dac_peak_i[15:0]``, ``dac_peak_q[15:0]``
     - out
     - smp
     - peaking drive (registered)
   * - ``dac_valid``
     - out
     - smp
     - drive sample present (registered)
   * - ``dac_fifo_status[3:0]``
     - in
     - smp
     - DAC FIFO flags: [0] main underflow, [1] main overflow, [2] peak underflow, [3] peak overflow
   * - ``scan_en``
     - in
     - both
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - both
     - test mode; 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - both
     - scan chain inputs; chains 0 to 6 on ``clk_smp``, chain 7 on ``clk_obs``
   * - ``scan_out[7:0]``
     - out
     - both
     - scan chain outputs; low in the RTL, driven by the chains after scan insertion

Every output is driven from a register. In functional mode ``scan_en`` and
``scan_mode`` must be 0. With ``scan_mode`` at 1 each domain's flops are reset
straight from its reset port, and with ``scan_en`` at 1 every clock gate is
open.

Sample path
-----------

A cycle carries a sample when ``up_ready`` and ``up_valid`` are 1 and
``up_packet`` and ``up_rx_slot`` are 0. Every other cycle carries no sample and enters the
pipeline as I = Q = 0. The block never stalls: one sample per cycle is always
accepted.

The drive for a sample presented in cycle *k* leaves in cycle *k* + 2N + 9 (33
cycles at N = 12). ``dac_valid`` is 1 in that cycle exactly when cycle *k*
carried a sample. When ``dac_valid`` is 0 all four drive words are 0.

Envelope and angle
~~~~~~~~~~~~~~~~~~

The vectoring CORDIC folds the input into the right half plane and then runs
N iterations. With ``I``, ``Q`` the input (zero for a cycle without sample):

.. code-block:: text

   if I < 0:  x = -I;  y = -Q;  z = 0x8000
   else:      x =  I;  y =  Q;  z = 0
   for i in 0 .. N-1:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   envelope = x            (17 bits unsigned)
   angle    = z mod 2^16

``A[i] = round(atan(2^-i) * 2^16 / (2*pi))``: 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1 for i = 0 to 13. Both updates in an
iteration use the values from before it. ``x`` and ``y`` never exceed 19 bits
signed, so no intermediate value wraps. The envelope carries the CORDIC gain
(about 1.6468), and reaches 76,311 at I = Q = -32768 (76,312 at N = 13 and
14).

Table index
~~~~~~~~~~~

The envelope is scaled by the fixed constant 4975 / 4096 (1 + 2^-2 - 2^-5 -
2^-8 - 2^-12, which is 2 / 1.6468 within 0.01%) to a 17-bit index, so that an
input magnitude of 32,768 maps to the top of the table:

.. code-block:: text

   index = (envelope * 4975) >> 12
   if index >= 65536:  bin = 511;  fraction = 0
   else:               bin = index[15:7];  fraction = index[6:0]

The 16-bit value ``{bin, fraction}`` is the sample's table index.

Table word and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each path (main, peak) has a table of 512 words. A word holds gain in bits
[31:16] (unsigned) and phase in bits [15:0] (an angle). ``L`` is the word of
the sample's bin and ``U`` the word of the next bin:

.. code-block:: text

   if bin == 511:  gain_slope = 0;  phase_slope = 0
   else:
       gain_slope  = U.gain - L.gain                        (17 bits signed)
       phase_slope = (U.phase - L.phase) mod 2^16, as signed 16 bits
   gain  = L.gain  + ((fraction * gain_slope)  >>> 7)
   phase = (L.phase + ((fraction * phase_slope) >>> 7)) mod 2^16

The phase slope is the shorter way round the circle, so adjacent phases
0xFFF0 and 0x0010 interpolate through 0x0000. The gain always lies between the
two bins' gains, so it stays in 16 bits.

Drive
~~~~~

Each path forms an amplitude and a drive angle, and a rotation CORDIC of N
iterations returns them to I and Q:

.. code-block:: text

   amplitude = (envelope * gain) >> 17                      (16 bits unsigned)
   theta     = (angle + phase) mod 2^16
   if theta[15:14] is 01 or 10:  z = (theta + 0x8000) mod 2^16;  flip = 1
   else:                         z = theta;                    flip = 0
   z as signed 16 bits;  x = amplitude;  y = 0
   for i in 0 .. N-1:
       if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
       else:       x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
   if flip:  x, y = -x, -y
   drive_i = saturate(x);  drive_q = saturate(y)

``saturate`` limits to -32768 .. 32767. The rotator's gain (about 1.6468) and
the vectoring gain both act on the drive, so a table gain of 48,334 (0xBCCE)
gives unity net gain at N = 12. The z update uses 16-bit wrapping arithmetic
like the angle, and ``x`` and ``y`` need 19 bits signed.

Main drive leaves on ``dac_main_*`` and peaking drive on ``dac_peak_*``,
``drive_i`` on the ``_i`` lane and ``drive_q`` on the ``_q`` lane unless
``DAC_LANES`` exchanges them.

Lane exchange
~~~~~~~~~~~~~

Release 1.2 adds register ``DAC_LANES``. With bit 0 at 1, ``dac_main_i``
carries the main drive's ``drive_q`` and ``dac_main_q`` its ``drive_i``; bit 1
does the same for ``dac_peak_i`` and ``dac_peak_q``. The chip places the block
twice and sets each instance on its own, so that each matches the lane order
of its DACs. With both bits at 0 every port behaves as in release 1.1,
except that a ``REG_WRITE`` or ``REG_READ`` of 0x009 is accepted where release
1.1 refused it with ``BAD_REQUEST`` (``ID`` is unchanged, so a read of 0x009
tells the two releases apart). The exchange changes nothing else: ``dac_valid``, the latency of 2N + 9 cycles, the
throughput, which cycle carries which sample's drive, the calibration and every
other register are as without it.

The exchange acts where a drive is loaded into the output flops, so each
drive leaves whole, in one lane order or the other, and both lanes of a path
change order at the same edge. A ``REG_WRITE`` of ``DAC_LANES`` in cycle *c*:

* is decoded in cycle *c* + 1 and loads the register at edge *c* + 1; its
  status word in cycle *c* + 5 carries the register's new value, and a
  ``REG_READ`` in cycle *c* + 1 or later returns it;
* loads the output flops in the new order from edge *c* + 2, so the drive on
  the DAC ports in cycle *c* + 3 and every later one leaves in the new order
  until a later write takes effect, and the drive in cycle *c* + 2 and every
  earlier one in the old order.

In traffic the drive of the sample presented in cycle *s* is on the ports in
cycle *s* + 2N + 9, so the samples of cycles *c* - 2N - 6 and later leave in
the new order and those before in the old (at N = 10: from cycle *c* - 26). No
sample in flight is held, dropped or repeated, and ``dac_valid`` does not
change. A write that sets a bit that is already set, or clears one that is
clear, changes no DAC port.

A write in a receive slot is taken like any other and follows the same rule.
Drives still in flight when it lands leave in the new order from cycle *c* +
3. Once the drive gates have stopped, the output flops hold zero drives with
``dac_valid`` at 0, which read the same in either order, so a write that comes
2N + 7 or more cycles after the last sample before the slot shows first in
the drive of the first sample after the slot.

A write refused with ``BUSY`` (a calibration runs) changes nothing.
``rst_smp_n`` clears ``DAC_LANES`` to 0 with the output flops, in functional
and in test mode. After a reset every drive leaves in the normal order until
a write takes effect by the rule above, and a write reaches back to the
samples of the 2N + 6 cycles before it. An instance whose DACs need the
exchange must therefore write ``DAC_LANES`` before its first sample and
before its first ``CAL_START`` after each reset, because a calibration
refuses the write with ``BUSY`` until it ends. ``DAC_LANES`` is a scan
register like the others: after scan shift it holds what was shifted in, so
the chip resets the block and writes ``DAC_LANES`` again before it enables
the DACs.

Lookup of a bin that is being written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table write lands at one clock edge and changes the word of one bin in all
three copies at once. A sample presented in cycle *k* reads its two table
words at edge *k* + N + 1. A write landing at that same edge is returned to
the sample, and so is every earlier one. The rule applies to the word of the
sample's bin and to the word of the next bin alike. A host write by a packet
in cycle *c* lands at edge *c* + 2, so the samples presented in cycles
*c* + 1 - N and later see it, and those before do not.

Receive slots
-------------

While ``up_rx_slot`` is 1 no cycle carries a sample, so the pipeline drains
to zero and its regional clocks stop. The first sample in the cycle in which
``up_rx_slot`` returns to 0 is processed like any other and leaves 2N + 9
cycles later. Packets are taken during a receive slot as usual; only the
calibration start is refused (see below).

Packets
-------

A packet is one word with ``up_valid`` and ``up_packet`` at 1 while
``up_ready`` is 1:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - meaning
   * - ``up_i[15:12]``
     - opcode
   * - ``up_i[11:0]``
     - address: a register number, or for table opcodes ``up_i[9]`` = path
       (0 main, 1 peak) and ``up_i[8:0]`` = bin; ``up_i[11:10]`` are ignored
   * - ``up_q[15:0]``
     - data

Each packet gets exactly one status word, five cycles later: a packet in
cycle *c* has ``up_status_valid`` at 1 in cycle *c* + 5 and in no other cycle
on its account. Packets may follow each other in every cycle, and their status
words follow in the same order. ``up_status_error`` is 0 for an accepted
packet and 1 for a refused one, and a refused packet changes no state.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - opcode
     - name
     - action
     - status word
   * - 0x1
     - ``REG_WRITE``
     - write ``up_q`` to the register
     - the register's value after the write
   * - 0x2
     - ``REG_READ``
     - read the register
     - the register's value
   * - 0x3
     - ``TABLE_GAIN``
     - hold ``up_q`` in the gain staging register (one, shared by both paths)
     - ``up_q``
   * - 0x4
     - ``TABLE_WRITE``
     - write {staged gain, ``up_q``} to the bin of the path, in all three copies
     - ``up_q``
   * - 0x5
     - ``TABLE_READ_GAIN``
     - read the gain of the bin (updater copy)
     - the gain
   * - 0x6
     - ``TABLE_READ_PHASE``
     - read the phase of the bin (updater copy)
     - the phase
   * - 0x7
     - ``CAL_START``
     - start a calibration with the next cycle's sample as record 0
     - 0x0000
   * - others
     - 
     - none
     - error ``BAD_REQUEST``

The gain staging register resets to 0 and keeps its value after a
``TABLE_WRITE``, so one ``TABLE_GAIN`` serves any number of writes. Writing a
whole word therefore takes a ``TABLE_GAIN`` and then a ``TABLE_WRITE``.
``TABLE_WRITE``, ``TABLE_READ_GAIN`` and ``TABLE_READ_PHASE`` are refused with
``BUSY`` while a calibration runs; ``TABLE_GAIN`` is accepted then (from the accepted ``CAL_START`` to its end
or abort). A ``REG_WRITE`` to a read-only or unknown register, and a
``REG_READ`` of an unknown one, are refused with ``BAD_REQUEST``.

Error codes, in ``up_status`` with ``up_status_error`` at 1:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - code
     - name
     - cause
   * - 0x0001
     - ``BAD_REQUEST``
     - unknown opcode, unknown register, or write to a read-only register
   * - 0x0002
     - ``BUSY``
     - table access, ``CAL_START``, or a write of ``CAL_DELAY``,
       ``CAL_STEP``, ``PEAK_START`` or ``DAC_LANES`` while a calibration runs
   * - 0x0003
     - ``RX_SLOT``
     - ``CAL_START`` in a cycle with ``up_rx_slot`` at 1
   * - 0x0004
     - ``PEER_RESET``
     - ``CAL_START`` while the ``clk_smp`` side sees the ``clk_obs`` domain
       in reset (see Resets) or its last capture handshake has not returned
       to idle

Where more than one applies, the lowest code is given.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

* Packets are handled one per cycle in arrival order, so two packets never
  meet. A ``REG_READ`` returns the register as it stands after every earlier
  packet. A ``REG_READ`` after a ``REG_WRITE`` of the same register returns the
  new value, and a ``TABLE_READ_*`` after a ``TABLE_WRITE`` of the same bin
  returns the new word.
* A ``TABLE_WRITE`` and the lookup of the same bin: see "Lookup of a bin that
  is being written".
* Table access by the host and by the calibration never meet, because the host
  is refused while a calibration runs.
* A ``REG_READ`` of ``FLAGS`` in cycle *c* returns every flag set by an
  event up to cycle *c* - 1 and clears it. An event of cycle *c* or later is
  kept for the next read, even when its flag was just returned.
* ``REG_WRITE`` to ``CAL_DELAY``, ``CAL_STEP``, ``PEAK_START`` or
  ``DAC_LANES`` is refused with ``BUSY`` while a calibration runs, so a
  calibration works with the values that stood at its start, and the lane
  order of the drives does not change while one is recorded.
* A ``CAL_START`` (or any other packet refused while a calibration runs) is
  refused with ``BUSY`` exactly when a ``REG_READ`` of ``CAL_STATE`` in the
  same cycle would return busy.
* ``CAL_START`` is also refused with ``PEER_RESET`` for the few cycles after a
  capture in which the acknowledge is still returning to idle (at most 8
  cycles after ``CAL_STATE`` first reads idle).

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - number
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5D01
     - block identifier
   * - 0x001
     - ``CAL_DELAY``
     - RW
     - 0x0018
     - [9:0] coarse delay C in cycles; [15:10] read as 0
   * - 0x002
     - ``CAL_STEP``
     - RW
     - 0x0022
     - [3:0] gain step shift ``mu_g``; [7:4] phase step shift ``mu_p``; [15:8] read as 0
   * - 0x003
     - ``PEAK_START``
     - RW
     - 0x0100
     - [8:0] transition bin; peaking updates only from this bin up; [15:9] read as 0
   * - 0x004
     - ``CAL_STATE``
     - RO
     - 0x0000
     - [1:0] 0 idle, 1 capture, 2 search, 3 update; [2] busy, which is 1
       exactly when [1:0] is not 0. The steps follow in this order, and the
       cycle of each change of step is free.
   * - 0x005
     - ``CAL_RESULT``
     - RO
     - 0x0000
     - [3:0] lag, [5:4] phase, [15] valid; from the last completed calibration
   * - 0x006
     - ``CAL_PEAK``
     - RO
     - 0x0000
     - the winning pair's magnitude, ``min(magnitude >> 48, 0xFFFF)``
   * - 0x007
     - ``FLAGS``
     - RO, clear on read
     - 0x0000
     - sticky flags, below
   * - 0x008
     - ``CAL_COUNT``
     - RO
     - 0x0000
     - completed calibrations, wrapping at 2^16
   * - 0x009
     - ``DAC_LANES``
     - RW
     - 0x0000
     - [0] exchange the main drive's lanes; [1] exchange the peaking drive's
       lanes; [15:2] read as 0 (release 1.2; see "Lane exchange")

``FLAGS`` bits, each set by its event and cleared by a read that returns it:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - bit
     - event
   * - 0
     - ``dac_fifo_status[0]`` seen high (main FIFO underflow)
   * - 1
     - ``dac_fifo_status[1]`` seen high (main FIFO overflow)
   * - 2
     - ``dac_fifo_status[2]`` seen high (peak FIFO underflow)
   * - 3
     - ``dac_fifo_status[3]`` seen high (peak FIFO overflow)
   * - 4
     - capture abandoned: a cycle without sample (gap or packet) inside the
       record window. A record-window cycle with ``up_rx_slot`` at 1 sets
       flag 5 only, also when it carries a packet.
   * - 5
     - capture abandoned: a receive slot started before the capture ended
   * - 6
     - capture abandoned by the ``clk_obs`` side: ``fb_valid`` low inside its window
   * - 7
     - capture abandoned: no acknowledge within 4,096 cycles of the request (watchdog)
   * - 8
     - calibration abandoned: the ``clk_obs`` domain entered reset
   * - 9
     - calibration completed

``dac_fifo_status`` is sampled in every ``clk_smp`` cycle from the one that
ends at the edge at which ``up_ready`` rises, so a flag high in cycle *k* is
an event of cycle *k*.

Calibration
-----------

A calibration runs in the background while samples flow. It has three steps:
capture, delay search and table update. A calibration that is not abandoned
reads idle at most 33,000 cycles after its acknowledge arrives, which is at
most C + 34,000 cycles after its ``CAL_START`` while ``clk_obs`` runs.

Start and capture
~~~~~~~~~~~~~~~~~

A ``CAL_START`` in cycle *c* is accepted when no calibration runs, ``up_rx_slot``
is 0 in cycle *c*, and the ``clk_smp`` side sees the ``clk_obs`` domain out
of reset (see Resets) with its handshake idle. The samples presented in
cycles *c* + 1 to *c* + 512 are records 0 to 511. Each record holds the sample's I and Q, its table index and
its angle. Each of those 512 cycles must carry a sample: a cycle without one
(``up_valid`` low, a packet, or ``up_ready`` low) abandons the capture with
flag 4. A packet in that window is still handled and answered.

At edge *c* + 1 + C (C from ``CAL_DELAY``) the ``clk_smp`` side raises its
capture request. The ``clk_obs`` side sees it through a two-flop synchronizer
and writes the feedback samples taken at the third and following ``clk_obs``
rising edges after that ``clk_smp`` edge: the sample at the third edge is
feedback 0 and the sample at edge 3 + *i* is feedback *i*, for *i* up to 511.
``fb_valid`` must be 1 at each of those 512 edges, or the ``clk_obs`` side
abandons the capture and reports it (flag 6). The ``clk_obs`` side then returns
its acknowledge with the request's one-bit tag, and the request and the
acknowledge fall in turn. The acknowledge arrives at most 3 ``clk_obs``
cycles and 3 ``clk_smp`` cycles after the ``clk_obs`` edge of feedback 511,
or of the edge at which ``fb_valid`` was low. A receive slot in that interval
may or may not abandon the capture.

The capture is also abandoned when ``up_rx_slot`` is 1 in any cycle from *c* +
1 until the acknowledge arrives (flag 5), when no acknowledge has arrived
4,096 cycles after the request rose (flag 7, at edge *c* + 1 + C + 4096), and
when the ``clk_obs`` domain enters reset (flag 8). Where several causes meet
in one cycle, each sets its flag. Once a cause has ended the calibration,
causes of later cycles set no flag. A cause on the ``clk_smp`` side up to 3
``clk_obs`` cycles and 4 ``clk_smp`` cycles after the ``clk_obs`` edge at
which ``fb_valid`` was low may end the calibration first, and flag 6 is then
not set. A ``clk_obs`` reset that is seen in the cycle in which the last
update lands still abandons the calibration: the results are not updated and
only flag 8 is set. A reset of the ``clk_obs`` domain that the ``clk_smp``
side sees during the search or the update also ends the calibration with
flag 8. After any abandon the tables keep what they hold, ``CAL_RESULT`` keeps
its last value and the block returns to idle, with its flag set, at most 40
cycles after the cause. When the
``clk_obs`` side drops a capture because the request fell, it sets no flag of
its own, since the ``clk_smp`` side has already reported the cause.

C covers the block's own 2N + 9 cycles and the outside loop, so that the
remaining delay falls in the search range below.

Fractional-delay filter
~~~~~~~~~~~~~~~~~~~~~~~

Feedback ``f[m]`` (complex, 16-bit parts) is filtered at four phases *p* (0 to
3, delays of 0, 1/4, 1/2 and 3/4 sample) by eight-tap filters, separately on I
and Q:

.. code-block:: text

   y_p[m] = (sum over k = 0..7 of h_p[k] * f[m + k]) >>> 8        (17 bits signed)

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - phase
     - h_p[0] .. h_p[7]
   * - 0
     - 0, 0, 0, 256, 0, 0, 0, 0
   * - 1
     - -3, 13, -38, 228, 72, -22, 7, -1
   * - 2
     - -3, 13, -41, 159, 159, -41, 13, -3
   * - 3
     - -1, 7, -22, 72, 228, -38, 13, -3

Each phase sums to 256. Phase 3 is phase 1 mirrored and phase 2 is
symmetric. ``y_p[m]`` estimates the feedback at the fractional index *m* + 3 +
*p*/4, so the filter's group delay is three samples.

Delay search
~~~~~~~~~~~~

The search correlates the records with the filtered feedback over a window of
W = 512 - 15 - 7 = 490 samples, for each lag *l* (0 to 15) and phase *p*:

.. code-block:: text

   r[n]   = record n's I and Q, each >>> 4                (12 bits signed)
   v[m]   = y_p[m], each part >>> 5                       (12 bits signed)
   acc(l, p) = sum over n = 0 .. W-1 of r[n] * conj(v[n + l])
   re = sum (r_i * v_i + r_q * v_q);   im = sum (r_q * v_i - r_i * v_q)
   magnitude(l, p) = re^2 + im^2                         (exact, 65 bits)

Pairs are visited in the order *l* = 0 .. 15, and for each *l*, *p* = 0 .. 3.
The first pair sets the best; a later pair replaces it only with a strictly
larger magnitude. No pass reads a feedback sample past 511 or a record past
489. The magnitude must not depend on the angle of the correlation: for a
signal whose spectrum is not symmetric about DC that angle turns from pair to
pair, and a measure such as ``|re| + |im|``, which varies by up to 1.41 with the
angle, ranks a neighbouring pair above the right one.

The winning pair (*l*, *p*) means that feedback index *n* + *l* + 3 + *p*/4
carries the sample of record *n*. Take ``clk_obs`` at the period of
``clk_smp`` with a fixed phase, and an outside loop that returns the drive
registered at ``clk_smp`` edge *e* to the ``fb_`` port in time for the
``clk_obs`` edge ``E`` cycles after the first ``clk_obs`` edge that follows
*e*. The capture timing above then gives

.. code-block:: text

   l = 2N + 3 + E - C,   p = 0

An outside loop of ``E`` cycles plus a half sample gives the same *l* with
*p* = 2. The registers show the result as ``CAL_RESULT`` and ``CAL_PEAK``,
updated when the calibration completes.

Table update
~~~~~~~~~~~~

For each record *n* = 0 .. W-1 in order, the feedback filtered at the winning
phase is vectored like the input, but from 17-bit parts (``y`` at the winning
phase, index *n* + *l*; ``x`` and ``y`` need 20 bits signed). Its envelope
``e_fb`` (18 bits) and angle ``a_fb``
give the errors against the record's table index ``idx_rec`` and angle
``a_rec``:

.. code-block:: text

   idx_fb  = (e_fb * 4975) >> 12, or 65,408 ({511, 0}) when that is 65,536 or more
   e_gain  = idx_rec - idx_fb                       (signed)
   e_phase = (a_rec - a_fb) mod 2^16, as signed 16 bits

The feedback's index saturates as the record's does, so a loop that is
already right gives no gain error for inputs above magnitude 32,768 either.

A record whose I and Q are both 0 is skipped. Otherwise the record's bin *b*
and fraction *f* give two updates with weights 128 - *f* (bin *b*) and *f*
(bin *b* + 1). An update with weight 0, and any update of bin 512, is
skipped. Each update of bin *j* with weight *w* is a read-modify-write of the
path's word:

.. code-block:: text

   gain'  = clamp(gain + ((e_gain * w) >>> (7 + mu_g)), 0, 65535)
   phase' = (phase + ((e_phase * w) >>> (7 + mu_p))) mod 2^16

The main path takes both updates of every record. The peaking path takes them
only when *b* is at least ``PEAK_START``. The two paths are independent, and
within a path the updates are applied strictly in order (bin *b* then *b* + 1,
then the next record), each reading the result of the one before. While the
update runs the lookup sees each write as it lands, by the rule above.
``CAL_STATE``, ``CAL_RESULT``, ``CAL_PEAK``, ``CAL_COUNT`` and flag 9 change
when the last update has landed.

Every update of a calibration takes its error from the one capture, so a bin
moves by the sum of the steps of its records. The gain of a bin converges
only while the sum of *w* times ``idx_rec`` over those records stays below
2^(8 + ``mu_g``) times the bin's gain, and its phase only while the sum of *w*
stays below 2^(8 + ``mu_p``). A tone puts all 490 records on two bins and
needs ``mu_g`` of at least 9 and ``mu_p`` of at least 8.

Resets
------

Each reset is asserted and released synchronously to its own clock, through a
synchronizer of two flops. The clock must run while its reset is low.
``clk_obs`` may stop while ``rst_obs_n`` is high. A capture still waiting for
it when the watchdog expires ends with flag 7, and ``CAL_START`` may be
refused with ``PEER_RESET`` until ``clk_obs`` has run 3 cycles and 4
``clk_smp`` cycles more have passed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_smp_n``
     - Clears every ``clk_smp`` register to its reset value: pipeline, drive
       outputs, registers, flags, staging register and calibration state.
       ``up_ready``, ``up_status_valid`` and ``dac_valid`` are 0 from the
       second ``clk_smp`` edge after the fall until the release. A calibration
       in progress is abandoned, and the ``clk_obs`` side, seeing its peer in
       reset, abandons its capture and returns its handshake to idle.
   * - ``rst_obs_n``
     - Clears every ``clk_obs`` register. The ``clk_smp`` side sees the fall
       at most 3 ``clk_obs`` cycles and 4 ``clk_smp`` cycles after it. A
       ``CAL_START`` before then may be accepted, and that calibration ends
       with flag 8. From then until the release has crossed, a calibration in
       progress ends with flag 8 and ``CAL_START`` is refused with
       ``PEER_RESET``.

Tables are undefined at power-up, and the drive of a sample whose bin, or
whose next bin below 511, was never written is undefined. Tables are never
cleared by a reset, and a table write can never be cut in half: a
reset that asserts in the cycle of a write either lets the whole write land in
all three copies or stops all of it. A host table write whose packet the
port takes at the first ``clk_smp`` edge after ``rst_smp_n`` falls, or
earlier, lands in all three copies. Every flop that drives a table's write
pins clears synchronously, at the first ``clk_smp`` edge after the
synchronizer's output falls, so the clear is a timed path that reaches all
pins at one edge. In test mode these flops clear at once with every other
register.

Minimum length and the first access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 8 cycles of the slower of the two
clocks (65.1 ns at 122.88 MHz), which covers both synchronizers and the
capture handshake. ``up_ready`` rises at the third ``clk_smp`` edge after
``rst_smp_n`` rises, and the port accepts a sample or packet in the first
cycle with ``up_ready`` at 1. A transfer while ``up_ready`` is 0 is ignored
and gets no status word. A ``CAL_START`` sent in the first cycles after
``rst_obs_n`` rises is either refused with ``PEER_RESET`` or accepted and
completed normally. From the cycle that begins at the 8th ``clk_smp`` edge
after the later of the two releases it is accepted.

Test-mode reset
~~~~~~~~~~~~~~~

With ``scan_mode`` at 1 each reset port acts on its domain's registers
directly, as the scan patterns need: a low level on ``rst_smp_n`` clears
every ``clk_smp`` register at once, without a clock edge, and ``rst_obs_n``
does the same for ``clk_obs``. Each port must then stay low for at least 1 ns.
That covers the kit's minimum low pulse width of the flops' reset pin at the
slow corner at the reset tree's slowest edge, and the tree's shortening of
the pulse: 0.82 ns at ``rst_smp_n`` and 0.55 ns at ``rst_obs_n`` in run
release-1.3.1 (``make reset-pulse``). The synchronizers
keep their state. The rules above on the minimum length and on the clock
running in reset are those of functional mode. The block's views do not
time the reset ports in this mode, so the chip moves them there only with
the clocks stopped, or between edges with the margin of its own analysis.

A test-mode pulse that falls and rises between two ``clk_smp`` edges, with
``rst_smp_n`` high through the neighbouring cycles, acts at the ports as a
functional reset whose third edge after the release is the first edge after
the pulse:

* The outputs clear at the fall: ``up_ready``, ``up_status_valid``,
  ``dac_valid`` and the drive are 0 at once. Every sample, drive and status
  word in flight is lost, and a transfer in the cycle that ends at the first
  edge after the pulse is ignored.
* ``up_ready`` rises at the first edge after the pulse, and the port accepts
  a transfer in the next cycle. Every register reads its reset value, and
  ``dac_valid`` stays 0 until the drive of a sample accepted after the pulse
  leaves.
* Each regional gate passes the first edge after the pulse, and from the next
  edge its condition counts only cycles that end at or after that edge.
* A table write that has not landed by the fall of the pulse does not land
  in any copy.
* ``CAL_START`` is accepted from the cycle that begins at the 8th ``clk_smp``
  edge after the later of the two domains' pulses. What a test-mode pulse
  does to a calibration in progress is not specified: the other domain may not see a pulse shorter than
  its synchronizer.

Setting ``scan_mode`` to 1 or back to 0 while both reset ports and both
synchronizers are high changes nothing else at the ports.

Regional clock gates
--------------------

Four latch-based gates divide ``clk_smp`` into regions: G_LOOKUP (vectoring
CORDIC, bin map, lookup reads and interpolation), G_MAIN and G_PEAK (the two
drives with their output flops) and G_CAL (calibration and the table write
ports). The control logic runs on the ungated clock. The gates change nothing
at the ports and the reference model leaves them out, but the power figures
and the gate simulation rely on the edges that each gate passes, so they are
given here exactly. A gate passes edge *e* when its region's clock rises at
*e*, and stops the edge otherwise.

Every gate passes:

* every edge from the third after ``rst_smp_n`` falls through the third after
  it rises (the reset window), because the enable flops reset to open
* every edge *e* with ``scan_en`` at 1 in cycle *e*

Any other edge is passed exactly when the gate's condition below holds. A
cycle counts for these conditions only if it ends at or after the third edge
after the last release of ``rst_smp_n``, so a reset discards every cycle before
it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - gate
     - passes edge *e* when
     - at N = 10
   * - G_LOOKUP
     - ``up_rx_slot`` was 0 in one of the cycles *e* - N - 6 to *e* - 1
     - 16 edges after each cycle outside a slot
   * - G_MAIN, G_PEAK
     - as G_LOOKUP, or one of the cycles *e* - 2N - 10 to *e* - 1 carried a
       sample
     - also 30 edges after each sample
   * - G_CAL
     - the port took a packet in cycle *e* - 2 (accepted or refused), a
       ``TABLE_READ_GAIN`` or ``TABLE_READ_PHASE`` was accepted in cycle
       *e* - 3, or a ``REG_READ`` of ``CAL_STATE`` in cycle *e* - 2 or *e* - 3
       would return busy
     -

In traffic the three datapath gates pass every edge, whether or not the cycles
carry samples. When a receive slot follows cycle *k*, the sample of cycle *k*
reaches I2 at edge *k* + N + 5, and G_LOOKUP passes one edge more, which clears
the sample flag of I2. It stops from edge *k* + N + 7, and when ``up_rx_slot``
returns to 0 in cycle *j* it passes again from edge *j* + 1, which takes the
sample of cycle *j* into V1. A slot of at most N + 5 cycles therefore never
stops G_LOOKUP. The drive of a sample of cycle *s* is registered at edge *s* +
2N + 8, the output flops load zero at the next edge, and G_MAIN and G_PEAK
pass one edge beyond that. Without samples in the last cycles before the slot,
the drives stop with G_LOOKUP.

G_CAL passes the edge at which a host write lands (*c* + 2 for a packet in
cycle *c*) and, for an accepted table read, the edge after it, which registers
the word. A calibration accepted in cycle *c* keeps G_CAL open from edge
*c* + 2 through the third edge after the last cycle in which ``CAL_STATE``
reads busy, so an abandoned capture is covered like a completed calibration.
G_CAL is stopped in an idle block without packets.

A reset held inside a receive slot keeps every gate open through the third
edge after the release. G_CAL stops from the next edge, and so do G_LOOKUP,
G_MAIN and G_PEAK if ``up_rx_slot`` is still 1 in the cycle that ends at the
third edge, because nothing that entered the pipeline before the reset counts.
