Clock trunk plan
================

``clk_smp`` enters at the middle of the west edge and runs east on a Metal5
trunk along the mid-height channel, between the two inner macro rows. The
four regional gates and the ungated control branch take their clock from taps
on that trunk. ``clk_obs`` stays in the obs band at the south-west corner and
never meets the trunk. This plan is fixed before placement. The tree is built
below the gates with the trunk and the gates in place, and the measured
arrivals are entered here after clock tree synthesis.

Coordinates are in micrometres from the core's lower-left corner, for the
core of the first synthesis (2,460.5 x 1,538.5 um). The trunk channel spans
y = 714.2 to 824.2, with its centre line at y = 769.2. The column channels
lie at x = 685.5 to 745.5 (west) and x = 1,431.0 to 1,491.0 (middle), and the
drive column starts at x = 2,176.5. Arrivals are for the slow corner
(1.08 V, 125 C) with 5% derate, measured from the ``clk_smp`` pin.

Trunk
-----

The trunk is a chain of ``sg13g2_buf_16`` on the centre line, about 250 um
apart, routed on Metal5. Metal5 in the channel carries no supply strap,
because the grid puts Metal5 only over the macros. Each buffer drives the next
one and at most three taps, so the cell's fanout limit of 8 is never reached.

As built, one ``sg13g2_buf_16`` sits at each tap, with one repeater at
x = 1,090 um, because a buffer every 250 um put the drive column tap 0.5 ns
behind its plan. The router does not hold the trunk to Metal5. One build
routed the 750 um segment to the middle tap 2.8 mm round the crowded Metal5
of the channel, which put every later tap 0.35 ns late (runs/final-1.rst).
The repeater halves that segment.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - point
     - x
     - planned arrival (ns)
     - serves
   * - ``clk_smp`` pin, root buffer
     - 0
     - 0.15
     - trunk
   * - control tap
     - 150
     - 0.25
     - control branch (ungated)
   * - west channel tap
     - 715
     - 0.45
     - G_CAL
   * - middle channel tap
     - 1,461
     - 0.75
     - G_LOOKUP
   * - drive column tap
     - 2,318
     - 1.00
     - G_MAIN, G_PEAK

Regional gates
--------------

Each gate is an ``sg13g2_slgcp_1`` placed on its tap, with its enable flop
beside it. The planned arrival at the gate's clock pin is the figure that the
tree must hold within 150 ps. The output arrival adds the gate's own delay
(about 0.25 ns at slow with three branch buffers as load).

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 14 28

   * - gate
     - position (x, y)
     - planned CLK (ns)
     - planned GCLK (ns)
     - measured CLK, slow / fast (ns)
     - branches
   * - G_CAL
     - (715, 769)
     - 0.45
     - 0.70
     - 0.39 / 0.17
     - north and south along the west channel into both LMS bands, to CAP
       port B, and east to port A of LIVE and NEXT
   * - G_LOOKUP
     - (1,461, 769)
     - 0.75
     - 1.00
     - 0.76 / 0.35
     - north and south along the middle channel into both lookup bands, and
       west along the trunk to the vectoring CORDIC
   * - G_MAIN
     - (2,318, 800)
     - 1.00
     - 1.25
     - 0.95 / 0.45
     - north into the main drive, with a short branch to the output flops
   * - G_PEAK
     - (2,318, 738)
     - 1.00
     - 1.25
     - 0.95 / 0.45
     - south into the peak drive, with a short branch to the output flops

The measured arrivals are from ``make clocks`` on the final database (run
final-2, after the second ECO round), on the sign-off run's extracted
parasitics at each corner. The fast-corner plan of each gate is its slow
figure times 0.52, the fast-to-slow delay ratio of ``sg13g2_buf_16`` at the
trunk's slew and load: 0.23 ns for G_CAL, 0.39 ns for G_LOOKUP and 0.52 ns for
G_MAIN and G_PEAK. Every gate is within 70 ps of its plan at both corners. The
gates take their taps directly. The delay cells that were once put ahead of
them had been sized on global-route estimates that read the trunk far too fast
(runs/route-1.rst), and with extraction they made every gate 0.26 to 0.38 ns
late.

Leaf arrivals
-------------

The DAC output flops must take the earliest clock of the tree, because their
latency is spent from the 2.59 ns left after the DAC budget. Their branches
come straight off G_MAIN and G_PEAK with one level of cluster buffers. Every
other leaf is delayed towards them, so the whole of ``clk_smp`` spans 1.6 to
2.0 ns: 0.4 ns of skew against the 0.7 ns target, and no more than 0.4 ns
under any one gate against the 0.5 ns target.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - sinks
     - planned (ns)
     - limit (ns)
     - measured, slow (ns)
   * - DAC output flops (``u_main_drive``, ``u_peak_drive``)
     - 1.60
     - 1.70
     - 1.83 to 1.87 (main), 1.84 to 1.89 (peak)
   * - LIVE and NEXT port B clocks (G_LOOKUP)
     - 1.60
     - read flops
     - 1.85 to 1.89
   * - port A clocks, UPD, REC and CAP port B (G_CAL)
     - 1.60
     - read flops
     - 1.73 to 1.77
   * - control branch registers, gate enable flops
     - 1.90
     - 2.30
     - 1.86 to 2.42
   * - G_LOOKUP registers, including the lookup read flops
     - 2.00
     - 2.30
     - 2.05 to 2.67
   * - G_CAL registers, including the UPD and record read flops
     - 2.00
     - 2.30
     - 1.66 to 2.62
   * - G_MAIN and G_PEAK registers other than the output flops
     - 2.00
     - 2.30
     - 1.86 to 2.31

The measured column is from ``make -f flow/flow.mk flow-clock`` on the same
database with the slow SPEF of the sign-off run. The registers of ``clk_smp``
span 1.72 to 2.65 ns in ``make clocks`` (0.93 ns against 0.7), and two gates
miss the 0.5 ns target: G_CAL (0.93 ns) and G_LOOKUP (0.55 ns). Six of the
eight parts under G_CAL spread by 0.15 ns or less and sit between 1.66 and
1.91 ns. The other two, where the middle channel crosses the trunk channel,
reach 2.42 and 2.62 ns, because the tree builder's nets there were routed
round the crowded crossing. The DAC output flops arrive about 0.2 ns later
than planned, and ``dac_valid`` misses its output budget by 66 ps at slow.

Every macro clock is planned 0.4 ns ahead of the registers that drive its
inputs and no later than its read flops. The early clock shortens the read
path (0.53 ns of margin after clock-to-output, setup and uncertainty) and
covers most of the macros' input hold (up to 1.4 ns at slow). Delay cells make
up the rest of the hold.

Each enable flop sits on the control branch (about 1.9 ns) and is captured by
its gate's latch at the early trunk clock (0.45 to 1.0 ns) of the next edge.
That leaves about 6.5 ns for the enable logic at slow, and the path closes at
both corners without an exception.

Control branch and clk_obs
--------------------------

The control branch is ungated. It holds the port registers, configuration,
status, the gate enable flops and the ``clk_smp`` side of the synchronizers in
the west column, and the DAC FIFO flag flops at the east edge, which take a
spur from the drive column tap.

``clk_obs`` enters on the south edge under CAP and feeds only the capture
logic in the obs band, CAP port A and its synchronizers. It is planned at
0.30 ns at CAP's clock pin and 0.70 ns at the capture registers, within the
0.5 ns skew target and far below the 2.7 ns insertion limit.
