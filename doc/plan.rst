Pipit-DPD plan
==============

Pipit-DPD splits one transmit sample stream into main and peaking drive for a
Doherty amplifier, and keeps its two split tables calibrated from the
observation receiver. It is one flat hard block, ``pipit_dpd``, in IHP SG13G2,
placed twice on the SoC (once per transmit chain). It is hardened as a single
level: about 33,000 cells and nine macros do not need a partition, and one
level keeps flat timing, the clock trunk and the IR budget in one database.

What is seen at the ports, the arithmetic and the reset behaviour are in the
interface specification. This document gives the structure behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - unit
     - clock
     - work
   * - ``pipit_input``
     - control
     - port registers (stage S0), packet split, ``up_ready``
   * - ``pipit_cordic_vector``
     - G_LOOKUP
     - fold and N vectoring iterations, one a stage; envelope and angle
   * - ``pipit_bin_map``
     - G_LOOKUP
     - 4975/4096 shift-and-add scaling, saturation, table address
   * - ``pipit_table_path`` (x2)
     - G_LOOKUP, G_CAL
     - LIVE, NEXT and UPD copies of one path's table, three-copy write,
       collision select, slopes
   * - ``pipit_interp`` (x2)
     - G_LOOKUP
     - gain and phase between two bins
   * - ``pipit_drive`` (x2)
     - G_MAIN, G_PEAK
     - 17x16 amplitude multiply, phase sum, rotator, saturation, output flops
   * - ``pipit_cordic_rotate`` (x2)
     - G_MAIN, G_PEAK
     - N rotation iterations with quadrant restore
   * - ``pipit_config``
     - control
     - packet decode, registers, gain staging, status words, sticky flags
   * - ``pipit_cal_control``
     - control, G_CAL
     - calibration sequence, capture request, watchdog, results
   * - ``pipit_capture_obs``
     - clk_obs
     - feedback capture into CAP, acknowledge
   * - ``pipit_records``
     - G_CAL
     - REC_IQ and REC_POL
   * - ``pipit_fd_filter``
     - G_CAL
     - eight-tap four-phase fractional-delay filter
   * - ``pipit_correlator``
     - G_CAL
     - one complex multiply-accumulate, 64 passes, best pair
   * - ``pipit_lms``
     - G_CAL
     - feedback CORDIC, errors, weighted read-modify-write with forwarding
   * - ``pipit_clock_control``
     - control
     - four regional gates and their enable flops

SRAMs (``pipit_sram``), clock gates (``pipit_clock_gate``), synchronizers
(``pipit_sync``) and reset synchronizers (``pipit_reset_sync``) stay behind
wrappers.

Pipeline
--------

One sample per cycle, no stalls. The latency is 2N + 9 cycles for N CORDIC
iterations.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - stage
     - cycles
     - work
   * - S0
     - 1
     - port registers
   * - V1..VN
     - N
     - quadrant fold (17 bits) with iteration 0, then one iteration a stage
   * - B
     - 1
     - bin and fraction; the LIVE and NEXT port B address is captured by the
       macros at the end of B
   * - R
     - 1
     - macro read, read registers at the macros, collision compare registered
       beside them
   * - X
     - 1
     - collision select after the read register, slopes (zero at bin 511)
   * - I1, I2
     - 2
     - interpolation
   * - A1, A2
     - 2
     - amplitude multiply, phase sum and quadrant pre-fold
   * - T1..TN
     - N
     - rotator; quadrant restore in TN
   * - O
     - 1
     - saturation and output flops at the east edge

N is the parameter ``CORDIC_ITERATIONS``, accepted from 10 to 14. Each
iteration costs roughly 1,000 cells over the four CORDICs, so N is the sizing
parameter. It is set from the first synthesis to come nearest 33,000 cells
(see the run records). At N = 14 the latency is 37 cycles, inside the
38-cycle bound.

Planned size
------------

The estimate of about 33,000 cells came before any synthesis. The first
synthesis (run synthesis-1) gave 45,217 logic cells at N = 10 and 48,304 at
N = 12, so N is set to 10, the lowest setting, and the planned size is the
synthesized one. The table gives it by unit from the synthesis of run
closure-1 (logic cells, without the buffers that the floorplan removes), next
to the estimate at N = 12.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - unit
     - estimate at N = 12
     - synthesized at N = 10
     - area (um2)
   * - input, configuration, status, clock control, resets
     - 2,600
     - 826
     - 14,674
   * - vectoring CORDIC and bin map
     - 3,800
     - 5,002
     - 73,627
   * - two lookup pipelines with interpolation
     - 4,000
     - 5,076
     - 75,117
   * - two drives (multiplier, rotator, output registers)
     - 8,500
     - 12,596
     - 169,621
   * - capture, records, calibration control, control glue
     - 800
     - 1,632
     - 32,641
   * - fractional-delay filter
     - 3,000
     - 5,972
     - 68,837
   * - correlator and search
     - 3,000
     - 5,436
     - 63,626
   * - feedback CORDIC and LMS with forwarding
     - 5,600
     - 8,695
     - 113,649
   * - total
     - 31,300
     - 45,235
     - 611,788

The filter, the correlator and the LMS came in near twice their estimates,
and the drives half as much again. Every flop of the kit carries a reset
pin, and ABC's area script maps these datapaths for delay at the slow
corner, which costs cells that the estimate did not count. The design is
neither padded nor cut to reach 33,000 cells. Sign-off's size bar is
1.5 x 33,000 = 49,500 synthesized cells, buffers included, tighter than the
locked ceiling.

Tables
------

Each path has three 512x32 two-port SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``,
685.49 x 219.77 um). LIVE holds bin *a* at address *a*, NEXT holds bin *a* + 1
at address *a*, and UPD holds bin *a* for the calibration's read-modify-write
and for host reads. One lookup reads LIVE and NEXT at the same address and so
gets both interpolation points.

An update of bin *j* writes LIVE[*j*], NEXT[*j* - 1] and UPD[*j*] through port
A in one cycle. Port A's MEN, WEN, address and data come straight from flops
that clear synchronously from the synchronized reset, so the clear reaches all
three copies at one edge and a reset cannot split a write. The lookup
compares its address with the write's beside the read, registers the compare
and the write word with the read data, and selects after the read register.
NEXT[511] is never written, and the select at bin 511 keeps it out of the
result. BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1 as the
datasheet requires, and the bit masks are all ones.

Calibration
-----------

A calibration captures 512 records of the input (REC_IQ: I and Q; REC_POL:
table index and angle) and 512 feedback samples (CAP, written on ``clk_obs``
through port A and read on ``clk_smp`` through port B only after the
acknowledge). It then searches 16 lags at four fractional phases with one
complex multiply-accumulate (64 passes of 490 samples, about 31,400 cycles),
and finally updates both tables by weighted read-modify-write on UPD. The
capture request and acknowledge are four-phase with a one-bit tag, each
domain's reset state crosses to the other as a synchronized level, and the
``clk_smp`` side has a watchdog.

The fractional-delay filter's coefficients are fixed. Its products are formed
by shifts and additions, with subexpressions shared across phases, between
mirrored taps (phase 3 is phase 1 reversed, phase 2 is symmetric) and within
coefficients, as in "Area-Effective FIR Filter Design for Multiplier-less
Implementation" (Lin, Yang and Jen), section 2.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 10 30

   * - clock
     - source
     - functional
     - shift
     - domain
   * - clk_smp
     - transmit synthesizer divider, mid west edge
     - 8.138 ns (122.88 MHz)
     - 20 ns
     - datapath, tables, calibration, control
   * - clk_obs
     - observation receiver PLL, south edge
     - 8.138 ns, asynchronous
     - 20 ns
     - feedback capture only

clk_smp enters at mid west and runs east on a Metal5 trunk in the mid-height
channel. Four regional gates (``sg13g2_slgcp_1`` behind ``pipit_clock_gate``)
hang off the trunk, and one ungated branch serves the control logic.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - gate
     - region
     - closes when
   * - G_LOOKUP
     - vectoring CORDIC, bin map, LIVE and NEXT port B, lookup pipelines,
       interpolation
     - in a receive slot, once the N + 6 edges after the last cycle outside
       it have passed (lookup pipeline empty)
   * - G_MAIN
     - main drive and its output flops
     - as G_LOOKUP, and once the 2N + 10 edges after the last sample have
       passed (main drive drained to zero)
   * - G_PEAK
     - peak drive and its output flops
     - as G_MAIN (peak drive drained to zero)
   * - G_CAL
     - records, filter, correlator, LMS, every port A, UPD and CAP port B
     - calibration idle and no host request; it passes the second edge after
       a packet, the third after a table read, and two edges after a
       calibration returns to idle
   * - control
     - port registers, configuration, status, gate enable flops,
       synchronizers
     - never

Each enable is one flop on the control branch, beside its gate, with at most
three gates between them. It is launched from a late leaf clock into the early
trunk clock, and must close at both corners without an exception. The
G_LOOKUP enable flop takes ``up_rx_slot`` straight from the port, because the
gate is latch-based and opens one edge after its enable flop; taking the slot
from S0 would lose the first sample after a slot. The enable flops reset to
open, so the gated flops and macro pins see clock edges during reset. The
interface specification (Regional clock gates) gives the exact edges that each
gate passes, and the gate simulation holds the RTL to them.

The DAC output flops need the earliest clock in the tree. From the DAC budget
(8.138 - 5.3 - 0.25 = 2.59 ns for insertion delay, clock to output and the
wire to the pin) their insertion delay must stay at about 1.7 ns at the slow
corner. Other branches are held within 0.7 ns of them. Each macro clock is
planned about 0.4 ns ahead of the registers that drive its inputs and no later
than its read flops, which helps both the read path and the macros' input
hold times (up to 1.4 ns at slow, 0.64 ns at fast). The skew limits are
therefore taken over register clock pins, and the macro pins are reported
beside them (the trunk plan, Skew window). The trunk plan gives each gate's
position and planned arrival.

clk_obs is small, ungated and local to the south edge.

Resets
------

``rst_smp_n`` and ``rst_obs_n`` each pass through a two-flop synchronizer that
has no asynchronous clear, so both assertion and release land on a clock edge.
The release is timed at every reset pin by recovery and removal. The flops
that drive the table macros' port A clear synchronously from the synchronizer
in functional mode, so their clear is an ordinary data path that sign-off
times for setup and hold, and it reaches every copy's pins at the same edge.
That keeps a reset from clearing one copy's write enable before an edge and
another's after it. Every other flop clears through its reset pin, whose
clear-to-output arc the timing analysis leaves out. None of those drives a
table write pin: at the capture and record macros a clear can only spoil data
of the calibration that the reset abandons. ``scan_mode`` selects the port
reset for test, and in test mode the table pin flops clear at once with the
rest. Each domain passes its reset state to the other as a level through a
two-flop synchronizer that resets to "peer in reset".

Floorplan
---------

The core was set from the first synthesis, (standard-cell area + 9 x 150,650
um2) / 0.52 as a 1.6:1 rectangle, and was frozen with the RTL at 2,460.48 x
1,538.46 um (die 2,480.64 x 1,561.14 um), which the specification's die goals
hold. Later syntheses keep that outline. The architecture's estimate was about 2,450
x 1,530 um for 0.6 mm2 of cells; the run records give the figure from the
synthesized netlist.

Every signal pin of the macro is on its edge at y = 0, so in R0 the pins face
south and in MX they face north. Macros are landscape, and their pin edges
face the logic they serve.

.. code-block:: text

    north   +-----------+---------------+-----------------+------------+
            |           | M_UPD   (R0)  | M_LIVE  (R0)    |            |
            |  config   | main LMS      | main lookup     | main drive |-> dac_main_*
            |  status   | REC_IQ  (MX)  | M_NEXT  (MX)    |            |
    clk_smp>|  input    | ===== trunk and buses, mid-height channel ====|-> dac_valid
     up_*   |  vector   | REC_POL (R0)  | P_NEXT  (R0)    |            |
            |  CORDIC   | peak LMS      | peak lookup     | peak drive |-> dac_peak_*
            |           | P_UPD   (MX)  | P_LIVE  (MX)    |            |
            |  CAP (R0) |               |                 |            |
    south   +--obs band-+---------------+-----------------+------------+
               fb_*, clk_obs

* LIVE and NEXT of a path face each other across their lookup band, so bit *i*
  of both reads lands at the same x. The outer rows' pins face inward, never
  the core edge. CAP sits over the obs band with its pins facing south.
* Outer macros sit on the north and south core edges. Channels between macros
  are at least 40 um, and the mid-height channel is at least 100 um and holds
  the trunk buffers.
* Drive units sit at the east edge with their output flops against the pins,
  main in the north half and peak in the south half.
* Signals use Metal1 to Metal5. The grid is Metal1 rails, Metal5 straps (which
  also cross the macros' Metal4 supply pins) and TopMetal1 straps, which are
  the block's supply pins for the chip's TopMetal2.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - prefix
     - edge
     - clock
     - budget (functional)
   * - ``up_``
     - west
     - clk_smp
     - input and output 3.7 ns (45%), against the mean clock arrival
   * - ``fb_``
     - south
     - clk_obs
     - input 4.1 ns (50%), against the mean clock arrival
   * - ``dac_``
     - east
     - clk_smp
     - output and FIFO-status input 5.3 ns (65%), against the clock pin
   * - ``scan_``
     - north
     - both
     - 8.0 ns in shift

Inputs are driven by ``sg13g2_buf_4``. Outputs see 10 fF (up, fb, scan) and
25 fF (dac). The DAC retiming registers sit across the analog island, so the
DAC budget counts from the clock at the block's pin.

Budgets
-------

* SRAM read: clock to data out is 6.70 ns at slow, 7.03 ns with the 5% derate.
  After 0.25 ns uncertainty and the scan flop's 0.32 ns setup, 0.53 ns is left
  for wire and for the macro clock arriving later than the read flop's. The
  read flop sits at the macro's pins.
* SRAM inputs: hold times reach 1.4 ns at slow and 0.64 ns at fast. The early
  macro clock covers most of it, and about 450 delay cells are budgeted for the
  rest.
* DAC outputs: 2.59 ns for insertion delay, clock to output and wire.
* IR drop: 3% per rail for this block alone, fed where the chip's TopMetal2
  crosses the TopMetal1 pins.

Scan
----

Mux-D scan flops replace every flop. Chains never mix clocks: chains 0 to 6 on
clk_smp and chain 7 on clk_obs, stitched by placement, with ports
``scan_in[7:0]`` and ``scan_out[7:0]`` declared in the RTL. No chain ends on a
synchronizer's first stage. Shift runs at 20 ns on both clocks with
``scan_en`` at 1, which opens every gate.

Release 1.2: lane exchange
--------------------------

Release 1.2 added register ``DAC_LANES`` (interface specification, Lane
exchange) as a functional ECO on release 1.1's routed database, with the change
as a set of patches in ``eco/lane_swap/`` that the build applied to a copy of
the RTL, the model and the bench. Release 1.3 takes the patches into ``rtl/``,
``model/`` and ``tb/`` and builds one layout from them, so the ECO below runs
at commit 324cb11 and no longer in ``make signoff``.

RTL change
~~~~~~~~~~

* Configuration (``pipit_config``): register ``dac_lanes[1:0]``, reset 0, on
  the ungated control clock like ``CAL_DELAY``, ``CAL_STEP`` and
  ``PEAK_START``, written by an accepted ``REG_WRITE`` of 0x009 and read by
  ``REG_READ``. It is writable in the same decode as the other three, so a
  write while a calibration runs is refused with ``BUSY`` by the existing
  check.
* The control unit and the two drives carry bit 0 to the main drive and bit 1
  to the peaking drive (``pipit_control``, ``pipit_dpd``, ``pipit_drive``).
* Drive output flops (``pipit_drive_port``, the O stage): a 2-to-1 select
  ahead of each of the 32 data flops, ``drive_i <= swap ? next_q : next_i``
  and ``drive_q <= swap ? next_i : next_q``. ``drive_valid`` and the flops'
  reset are unchanged. The select sits before the flops, so the DAC outputs
  stay register outputs and their output timing against the pin is unchanged.

Logic added: 2 flops, 64 two-input selects and the register's decode and
read-back. Logic changed: the 64 DAC data flops' inputs, bits 1:0 of the first
status stage's word and its error flag. Nothing else.

The select is a single-cycle path from the control clock into the DAC flops,
which take the earliest clock under their gates (Clocks), with 32 loads a bit.
It has no timing exception. The new flops sit on a control-clock leaf, so the
path has the same launch and capture clocks as the drive's own enable flops.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The patched RTL is synthesized with release 1.1's synthesis settings.
  Resynthesis maps unchanged logic afresh, so registers are compared by
  function, not by gate structure. Modules whose RTL is unchanged keep every
  register. The configuration and drive output modules, which hold the new
  logic, are compared with release 1.1's synthesized netlist by equivalence:
  a register whose next state is not proved equal, with the registers equal,
  is changed. The rest of the changed modules only pass signals on and are
  compared by structure. The expected differences are 2 new flops, the 64 DAC
  data flops, two bits of the first status word and its error flag; any other
  difference is to be explained before the ECO runs.
* The fan-in cone of each changed or new register is copied from the new
  netlist into the database. The copy stops at every net that the database
  already holds (a register's output or input by the register's name, a port,
  or the output of an unchanged module), and only the gates above it are
  created. Start gates that the change leaves without a load are removed.
* New cells are placed at the centre of the cells they connect to and
  legalized with every start cell locked. Fill is taken out only where a new
  cell lands.
* The new flops are scan flops like the others. Each joins the nearest leaf of
  the control clock with fewer than 8 sinks, at the centre of that leaf's
  flops, and takes the reset and scan enable of its nearest flop there. The
  reset is therefore the synchronizer's output after its test-mode select.
  Each flop enters that neighbour's scan chain just ahead of it, which
  lengthens a clk_smp chain by one. Chain descriptions and patterns for test
  are made from the ECO database.
* Only nets whose pins changed are to be routed again (goal
  ``nets_rerouted``). Drive, setup and hold are
  repaired on the new cells and nets alone, with every start cell and net
  held and the clock tree untouched. The result is timed with extracted
  parasitics at both corners, filled and written as GDS.
* ``signoff/pipit_dpd_lane_swap.toml`` signs off the ECO database against the
  patched design, with release 1.1's final database as its frozen start.
