Clock trunk plan
================

``clk_smp`` enters at the middle of the west edge and runs east on a trunk
along the mid-height channel, between the two inner macro rows. The four
regional gates and the ungated control branch take their clock from taps on
that trunk. ``clk_obs`` stays in the obs band at the south-west corner and
never meets the trunk. The trunk, the gates and the branch roots are placed by
``flow/trunk.tcl`` before the tree builder runs, and the tree builder buffers
only the branches below them.

Coordinates are in micrometres from the core's lower-left corner (core
2,460.5 x 1,538.5 um). The trunk channel spans y = 714.2 to 824.2, with the
trunk on y = 772. The west column channel lies at x = 685.5 to 745.5 and the
middle channel at x = 1,431.0 to 1,531.0. The drive column starts at
x = 2,216.5. Arrivals are late arrivals with the 5% derate, from the
``clk_smp`` pin, at the slow corner (1.08 V, 125 C) unless the fast corner
(1.32 V, -40 C) is named.

Trunk
-----

One ``sg13g2_buf_16`` stands at each tap on the trunk line. The trunk nets and
every other net of the tree that drives only buffers or gates are routed on
Metal4 and Metal5 under a rule of double width and spacing
(``flow/global_route_pre.tcl``). Held there, a 900 um segment costs about as
much as the buffer that drives it, so the plan counts 0.15 ns for each trunk
buffer with its segment after 0.05 ns at the pin. In run final-1 the router
took a 750 um trunk segment 2.8 mm round the crowded channel, which put every
later tap 0.35 ns late. The repeater that was then added at x = 1,090 is no
longer needed.

The middle tap stands at x = 1,400, west of the crossing of the middle channel
and the trunk channel. The crossing is kept free of cells by a placement
blockage (``flow/macros.tcl``), because every route between the four macro
quadrants passes there, and the middle channel was widened from 60 to 100 um
after run final-2 found it full.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - point
     - x
     - planned arrival (ns)
     - serves
   * - ``clk_smp`` pin
     - 0
     - 0.05
     - trunk
   * - control tap
     - 150
     - 0.20
     - control branch, west of x = 1,100
   * - west channel tap
     - 715
     - 0.35
     - G_CAL
   * - middle tap
     - 1,400
     - 0.50
     - G_LOOKUP, control branch east of x = 1,100
   * - drive column tap
     - 2,300
     - 0.65
     - G_MAIN, G_PEAK

Regional gates
--------------

Each gate is an ``sg13g2_slgcp_1`` on its tap, with its enable flop beside
it. The tree must hold each gate's clock pin within 150 ps of its planned
arrival. The fast-corner plan is the slow one times 0.46, the fast-to-slow
ratio of the trunk's buffers and segments at global route in run closure-1.
The project's clock check (``make clocks``) reads the plan from
``scripts/clock_plan.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 22 22

   * - gate
     - position (x, y)
     - planned CLK, slow (ns)
     - planned CLK, fast (ns)
     - measured CLK, slow / fast (ns)
     - registers
   * - G_CAL
     - (715, 769)
     - 0.35
     - 0.161
     - 0.379 / 0.166
     - LMS bands, records, capture buffer's read side, filter, correlator
   * - G_LOOKUP
     - (1,400, 769)
     - 0.50
     - 0.230
     - 0.586 / 0.267
     - both lookup bands, vectoring CORDIC and bin map
   * - G_MAIN
     - (2,318, 800)
     - 0.65
     - 0.299
     - 0.766 / 0.362
     - main drive
   * - G_PEAK
     - (2,318, 738)
     - 0.65
     - 0.299
     - 0.766 / 0.362
     - peaking drive

Parts
-----

Below each gate, and below the control taps, the registers are cut into parts
(``flow/trunk.tcl``). A part never spans a macro. The registers are first
sorted by the placement band that holds them, which is either a gap between
two macros of one column or a channel between columns. Each band is then
halved along the longer side of its box until a part has at most 300
registers and a box of at most 600 um. A part of fewer than 75 registers joins
its nearest neighbour when the joint box still holds no macro. This gives 16
parts under G_CAL, 11 under G_LOOKUP, four each under G_MAIN and G_PEAK and
six for the control branch.

Up to seven parts share a hub, an ``sg13g2_buf_16`` beside the gate or the
tap. Each part has a feed buffer beside its hub, which drives the Metal4 and
Metal5 route to the centre of the part's box. The part's delay stages and its
root stand at that centre. Each part's tree is built by the flow, not by the
tree builder: its registers are cut into groups of at most eight by band and
by halves, a group whose box spans over 200 um is halved again, and every
group gets an ``sg13g2_buf_16`` at its centre. The buffers are grouped in the
same way until the root drives eight or fewer, so that every register of a
part sits at the same depth (one or two levels). The tree builder had put the
leaf buffers of the narrow trunk-channel parts beyond the next macro row, up to
500 um from their flops, which set the clock slew and skew misses of run
release-1.

Before routing, the clock-tree stage prints each part's register count, levels
and box, and for each part its longest leaf net and the farthest flop from a
leaf buffer (``flow/clock_leaves.tcl``). It stops when a leaf net's pins span a
macro. Global routing stops when a clock pin exceeds 0.18 ns of slew at slow,
which is 120 ps at typical against the 150 ps limit. The tree is final after
these stages, and the ECO stops when a repair would change a clock net.

Balance
-------

The parts lie at different distances from their hubs and have different
depths, so their trees arrive apart. After global routing,
``flow/clock_balance.tcl`` reads each part's mean register arrival and swaps
its stage cells among ``sg13g2_buf_16``, ``sg13g2_buf_2`` and the three
``sg13g2_dlygate4sd*`` cells, so that every part lands on the latest part's
earliest possible arrival. Each part keeps the difference between its stages'
measured delay and the table, which depends on the slew at the end of its
feed, so that up to four passes converge. A gate drives only
``sg13g2_buf_16`` inputs, so a swap never changes a gate's load.

Every gated part has two stages. The control parts have three, because they
take their clock straight from the trunk taps (0.2 and 0.5 ns) without a gate,
hub depth or the gate's own delay, and need about 1 ns more than the gated
parts. That delay is made by delay cells. Buffers and wire would need a dozen
``sg13g2_buf_16`` stages a part.

Skew window
-----------

The DAC output flops sit on a spur of their own under G_MAIN and G_PEAK, with
one level of buffers, and take the earliest clock under those gates on
purpose. Their planned mean arrival is at most 1.75 ns at slow. The DAC budget
leaves 2.59 ns (8.138 - 5.3 - 0.25) for the flop's clock, its clock-to-output
(0.45 ns from the port register) and the port buffer (0.17 ns). In run
release-1 the DAC outputs had 0.14 ns of setup slack with the flops at 1.86 to
1.92 ns, so the spur cannot be planned later.

Every other register must then fall within the skew limits after the earliest
DAC flop: 0.7 ns across ``clk_smp`` and 0.5 ns under G_MAIN and G_PEAK. The
extraction of run release-1 put leaves 0.05 to 0.2 ns later than the
global-route estimate, so on that estimate the plan holds

* the latest register at most 0.6 ns after the earliest DAC flop,
* the latest register under G_MAIN and G_PEAK at most 0.4 ns after it,
* the insertion delay at most 2.55 ns.

The drive parts are balanced 0.25 ns after their output flops. Global routing
prints these figures (``clock window``), and ``make clocks`` on the
global-route database judges the skew limits before detailed routing.

The skew limits are taken over register clock pins. The macro clock pins are
planned about 0.6 ns ahead of the registers on purpose (Macro clocks, below):
the early clock covers the macros' input hold and shortens the 7.0 ns read
at slow. ``make clocks`` therefore judges skew without them and prints the
figures with them as report lines only. On release 1.1's final database
(run lane-swap-2, sign-off extraction) they read, at slow, 0.833 ns across
``clk_smp``, 0.833 ns under G_CAL and 0.757 ns under G_LOOKUP (0.388, 0.382
and 0.361 ns at fast); the table of macro arrivals below is the record of
each macro pin.

Macro clocks
------------

Each macro has one ``sg13g2_buf_16`` at its clock pins, fed over the Metal4
and Metal5 rule from spur buffers beside its gate, seven macros to a spur.
The macros then clock about 0.6 ns ahead of the registers, which covers their
input hold (up to 1.07 ns at slow, with the register's clock-to-output) and
shortens the read paths (7.0 ns of clock-to-output at slow). With the macros
left to the tree builder and the registers 0.15 ns earlier than in run
release-1, global routing found 449 hold misses and 83 macro pins short.

As built in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Run release-2 holds most macro clocks ahead of the registers, but port A of
both LIVE macros and of M_NEXT arrives with them. These are the write ports
of the LMS update under G_CAL. Every macro clock pin and the worst path into
and out of each macro port were measured on the final database of run release-2
(release 1.1, ``eco2/6_final.odb``). The parasitics were those that the
sign-off command extracted from that database when run function-2 signed it
off again, and the constraints were ``constraints/func.sdc``. Each corner had
an OpenROAD session of its own, with only that corner's Liberty files loaded,
as ``flow/report_clock.tcl`` loads them (the fast corner takes the SRAM view
at -55 C). Arrivals are the latest rising arrival from the clock pin with the
5% late derate. The slack columns give the worst pin slack over the port's
inputs and, for a read port, over its read data. Port A of LIVE, NEXT and UPD
and of the two record buffers only writes, and so has no read data.

.. list-table:: Macro clock pins and macro paths, run release-2, slow / fast (ns)
   :header-rows: 1
   :widths: 12 26 14 16 16 16

   * - macro, port
     - clock source
     - arrival
     - setup into
     - hold into
     - setup of read data
   * - CAP A
     - ``clk_obs`` tree
     - 0.523 / 0.230
     - 6.013 / 7.081
     - 0.289 / 0.096
     - (write)
   * - CAP B
     - G_CAL spur 0
     - 1.491 / 0.656
     - 5.858 / 7.000
     - 0.587 / 0.226
     - 0.321 / 5.146
   * - REC_IQ A
     - G_CAL spur 0, one repeater
     - 1.758 / 0.767
     - 5.754 / 7.024
     - 0.209 / 0.114
     - (write)
   * - REC_IQ B
     - G_CAL spur 0, one repeater
     - 1.758 / 0.767
     - 4.395 / 6.546
     - 0.499 / 0.248
     - 0.429 / 5.180
   * - REC_POL A
     - G_CAL spur 0, one repeater
     - 1.697 / 0.717
     - 5.959 / 7.040
     - 0.213 / 0.104
     - (write)
   * - REC_POL B
     - G_CAL spur 0, one repeater
     - 1.697 / 0.717
     - 6.265 / 7.143
     - 0.346 / 0.141
     - 0.627 / 5.305
   * - M_UPD A
     - G_CAL spur 0, one repeater
     - 1.761 / 0.770
     - 4.571 / 6.691
     - 0.417 / 0.117
     - (write)
   * - M_UPD B
     - G_CAL spur 0, one repeater
     - 1.761 / 0.770
     - 5.161 / 6.871
     - 0.397 / 0.115
     - 0.770 / 5.294
   * - M_LIVE A
     - G_CAL spur 0, two repeaters
     - 2.055 / 0.923
     - 4.572 / 6.771
     - 0.423 / 0.114
     - (write)
   * - M_LIVE B
     - G_LOOKUP spur
     - 1.528 / 0.690
     - 0.682 / 5.127
     - 1.745 / 0.624
     - 1.093 / 5.416
   * - M_NEXT A
     - G_CAL spur 0, two repeaters
     - 2.048 / 0.917
     - 3.284 / 6.201
     - 0.431 / 0.120
     - (write)
   * - M_NEXT B
     - G_LOOKUP spur
     - 1.523 / 0.686
     - 0.682 / 5.127
     - 1.741 / 0.621
     - 1.072 / 5.411
   * - P_LIVE A
     - G_CAL spur 0, two repeaters
     - 2.153 / 0.992
     - 5.201 / 6.923
     - 0.542 / 0.100
     - (write)
   * - P_LIVE B
     - G_LOOKUP spur
     - 1.539 / 0.700
     - 0.696 / 5.123
     - 2.049 / 0.737
     - 1.012 / 5.395
   * - P_NEXT A
     - G_CAL spur 1
     - 1.565 / 0.704
     - 2.266 / 5.806
     - 1.135 / 0.410
     - (write)
   * - P_NEXT B
     - G_LOOKUP spur
     - 1.535 / 0.696
     - 0.694 / 5.122
     - 1.590 / 0.594
     - 1.011 / 5.402
   * - P_UPD A
     - G_CAL spur 1
     - 1.538 / 0.683
     - 4.244 / 6.574
     - 0.680 / 0.205
     - (write)
   * - P_UPD B
     - G_CAL spur 1
     - 1.538 / 0.683
     - 4.773 / 6.730
     - 0.485 / 0.177
     - 0.941 / 5.368

Every macro path meets setup and hold at both corners. Hold on the read data
is at least 5.54 ns at slow and 1.92 ns at fast (M_NEXT port B). The three
late write ports keep 0.42 to 0.54 ns of input hold at slow and 0.10 to
0.12 ns at fast, about what the other write ports of G_CAL keep at fast, and
3.28 to 5.20 ns of setup at slow. Their lateness therefore costs margin but no
path. The registers that launch their write data (``main_write_word``,
``main_write_bin`` and ``peak_write_word`` in ``u_control``) are clocked at
2.09 to 2.13 ns at slow, with these three ports.

The cause lies in how the macro spurs are cut and in a repair of the
clock-tree step. ``flow/trunk.tcl`` (``clock_macros``) sorts a gate's macros
by instance name and gives every seven of them one spur buffer beside the
gate. G_CAL clocks nine macros. Spur 0 (``clock_cal_macro_0``) therefore takes
CAP, REC_IQ, REC_POL, M_LIVE, M_NEXT, M_UPD and P_LIVE, whose pin buffers lie
from the west column at x = 333 um to the east column at x = 1,894 um and
from y = 66 to 1,306 um. Spur 1 takes only P_NEXT and P_UPD. The clock-tree
step runs the tree builder with ``-repair_clock_nets`` (``CTS_ARGS``), and
that repair also reaches clock nets outside ``-clk_nets``. In the step's log
of run release-2 it reports ``[INFO RSZ-0047] Found 1 long wires.`` and
``[INFO RSZ-0048] Inserted 2 buffers in 1 nets.``, and the two
``sg13g2_buf_16`` repeaters on spur 0 first appear in the step's database
(``4_1_cts.odb``). They are unchanged through the final database.

* ``max_length13727``, beside the spur buffer at (718, 765), drives the pin
  buffers of REC_IQ, REC_POL and M_UPD and the second repeater. Only CAP's pin
  buffer stays on the spur buffer itself.
* ``wire13726``, in the middle channel at (1,524, 1,057), drives the pin
  buffers of M_LIVE, M_NEXT and P_LIVE at x = 1,894 um.

The path to port A of M_LIVE, traced from the pin back to the root, has these
levels at slow:

.. list-table:: Clock path of M_LIVE port A, run release-2, slow
   :header-rows: 1
   :widths: 34 20 18 28

   * - level (cell)
     - place (um)
     - output arrival (ns)
     - net it drives
   * - ``clk_smp`` pin
     - west edge
     - 0.048 at the first buffer
     - ``clk_smp``, 174 um
   * - ``clock_trunk_0`` (``sg13g2_buf_16``)
     - (155, 773)
     - 0.194
     - ``clk_trunk_0``, 582 um
   * - ``clock_trunk_1`` (``sg13g2_buf_16``)
     - (720, 773)
     - 0.361 (gate's CLK 0.374)
     - ``clk_trunk_1``, 699 um
   * - G_CAL (``sg13g2_slgcp_1``)
     - (727, 781)
     - 0.940
     - ``clk_cal``, five loads
   * - ``clock_cal_macro_0`` (spur 0)
     - (726, 747)
     - 1.273
     - CAP's pin buffer and the first repeater, 1,086 um
   * - ``max_length13727`` (repeater)
     - (718, 765)
     - 1.474
     - four loads, 1,637 um
   * - ``wire13726`` (repeater)
     - (1,524, 1,057)
     - 1.805 (input 1.576)
     - three pin buffers, 1,449 um
   * - ``clock_cal_macro_pin_3`` (pin buffer)
     - (1,894, 1,306)
     - 2.055 (input 1.878)
     - ``A_CLK`` of M_LIVE

Lengths are the half perimeter of each net's pins. M_NEXT and P_LIVE share the
path up to ``wire13726``, whose pin buffers they reach at 1.874 and 1.944 ns.
Port A of P_NEXT on spur 1 has no repeater, and its pin buffer's input sees
1.374 ns. The two repeaters and their nets thus put the three ports 0.48 to
0.59 ns after P_NEXT's port A, and the single repeater puts REC_IQ, REC_POL
and M_UPD 0.13 to 0.20 ns after it. The read ports under G_LOOKUP have one
spur of four pin buffers (1,533 um), which the repair left alone, and arrive
at 1.52 to 1.54 ns as planned. No step of the flow judges the macro pins
(``make clocks`` reports them beside the skew and does not judge them), so
nothing stopped the build on the repeaters.

A fix would cut the spurs by the macros' position rather than by name, so that
no spur net is long enough for the repair, and would check the macro pins
against the plan. The base flow is frozen with release 1.1, so the fix waits
for a derivative design. The design and the flow are unchanged.

Plan revisions
--------------

Each run was held to the plan as committed before its clock-tree step, in
``flow/trunk.tcl`` and ``scripts/clock_plan.tcl`` (the runs table gives each
run's commit).

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - runs
     - commit
     - plan
   * - cts-1, route-1
     - 336d60a
     - first trunk of five taps, parts by halves of their box, tree builder
   * - final-1, final-2
     - 4f975c3
     - as above, final-2 with the trunk repeater at 1,090 um
   * - closure-1
     - 4aa0c22
     - four taps without repeater, DAC spur, balance at global route
   * - release-1
     - 6930f6e
     - as closure-1, gate plan rebuilt from closure-1's arrivals
   * - parts-1, release-2
     - 9515021
     - parts by placement band, the flow's own part trees and macro
       clocks, skew window (parts-1 ran on the working tree that became
       this commit)

Measured arrivals
-----------------

The figures below are from ``flow/report_clock.tcl`` (``make flow-clock``)
and, for the macros, from the latest rising arrival at each macro clock pin
read in a separate OpenROAD session with the same inputs, on the final database of run release-2, one OpenROAD session a
corner, on the sign-off run's own extraction. The gate arrivals above and the
skew figures here are those of ``make clocks`` on the same parasitics, which
reads the arrivals with the block's late derate and so up to 0.06 ns later
at slow. At slow the flops of ``clk_smp`` span 1.813 to 2.363 ns in ``make
clocks`` (0.550 ns of skew against 0.7), G_CAL 0.234 ns, G_LOOKUP 0.222 ns, G_MAIN 0.367 ns and G_PEAK
0.348 ns (against 0.5), and the insertion delay is 2.363 ns (2.7). At fast
the skew is 0.247 ns and the insertion delay 1.066 ns. On the global-route
estimate the window line of the same run read the latest register 0.490 ns
after the earliest DAC flop and an insertion delay of 2.210 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - sinks
     - planned (ns)
     - limit
     - measured, slow / fast (ns)
   * - DAC output flops (``u_main_drive/u_port``, ``u_peak_drive/u_port``)
     - 1.75 (mean)
     - output budget
     - 1.78 to 1.85 / 0.80 to 0.87
   * - macro clocks under G_CAL (CAP port B, REC, UPD and port A of LIVE and
       NEXT)
     - ahead of their read flops
     - not judged
     - 1.49 to 2.15 / 0.66 to 0.99
   * - macro clocks under G_LOOKUP (port B of LIVE and NEXT)
     - ahead of their read flops
     - not judged
     - 1.52 to 1.54 / 0.69 to 0.70
   * - G_CAL registers, sixteen parts
     - 2.10 (balance target)
     - 0.5 under the gate
     - 2.08 to 2.31 / 0.90 to 1.03
   * - G_LOOKUP registers, eleven parts
     - 2.10 (balance target)
     - 0.5 under the gate
     - 2.05 to 2.27 / 0.90 to 1.04
   * - G_MAIN and G_PEAK registers other than the output flops
     - 2.00 (0.25 after the output flops)
     - 0.5 under the gate
     - 2.02 to 2.15 / 0.92 to 0.99
   * - control branch, six parts
     - 2.10 (balance target)
     - 0.7 across ``clk_smp``
     - 2.05 to 2.20 / 0.88 to 0.96

The macro clocks are not held to the registers' window. Port A of both LIVE
macros and of the main NEXT macro arrives with the registers (2.05 to
2.15 ns at slow) rather than about 0.6 ns ahead as the plan intends. Their
paths meet setup and hold at both corners, and Macro clocks above gives each
pin, the slack of each macro port and the cause.

``clk_obs`` enters on the south edge under CAP and feeds only the capture
logic in the obs band, CAP's write port and its synchronizers. Its registers
arrive at 0.683 to 0.695 / 0.297 to 0.308 ns (slow / fast, ``make clocks``,
run release-2), and CAP's write port at 0.52 / 0.23 ns.

Release 1.2
-----------

The lane-exchange ECO keeps the tree: no buffer, gate, delay cell or trunk
cell changes, and sign-off's ``[frozen]`` clock_tree keep lists only the two
new ``DAC_LANES`` flops, on the control leaves ``clk_control_tree_4_level_0_2``
(now 7 sinks) and ``clk_control_tree_3_level_0_1`` (now 8). The ECO routes every
net again, the clock nets included, so the arrivals moved by a few
picoseconds. ``make lane-swap-checks`` on the ECO database of run lane-swap-2,
with the sign-off run's extraction: at slow, insertion delay 2.363 ns for
``clk_smp`` and 0.695 ns for ``clk_obs``, skew 0.549 ns across ``clk_smp``,
G_CAL 0.228, G_LOOKUP 0.220, G_MAIN 0.368, G_PEAK 0.348 and ``clk_obs``
0.013 ns, and gate arrivals +0.029 to +0.116 ns of the plan; at fast,
insertion 1.065 ns and skew 0.247 ns. Every figure is within 7 ps of
release 1.1's. The macro clock arrivals of Macro clocks above were not
measured again on the ECO database.

Release 1.2.1
-------------

The ECO of release 1.2.1 routes only the nets whose pins it changes and holds
every other wire of release 1.1 (Implementation flow, Release 1.2, The
route). The only clock nets that it routes are the two control leaves that
take the new flops; every other clock net keeps release 1.1's wire opcode for
opcode (``flow/eco_wires.py``, run lane-swap-3). ``make lane-swap-checks`` on
that ECO database, with the sign-off run's extraction, gives release 1.1's
figures to within 1 ps: at slow, insertion delay 2.363 ns for ``clk_smp`` and
0.695 ns for ``clk_obs``, skew 0.550 ns across ``clk_smp``, G_CAL 0.235,
G_LOOKUP 0.222, G_MAIN 0.367, G_PEAK 0.348 and ``clk_obs`` 0.012 ns, gate
arrivals +0.029 to +0.116 ns of the plan; at fast, insertion 1.066 ns and
skew 0.247 ns. ``flow/report_macro_clocks.tcl`` measured every macro clock
pin on the same database and extraction, one session a corner: each is within
1 ps of the table in Macro clocks above, so that table holds for the ECO
database.

Release 1.3
-----------

Release 1.3 is a new place and route from the RTL. The same flow
(``flow/trunk.tcl``, the part trees and ``flow/clock_balance.tcl``) built the
tree again on the new netlist. ``make clocks`` on the final database
(``eco3/6_final.odb``, run release-1.3), with the sign-off run's extraction,
passes every limit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow (ns)
     - fast (ns)
     - limit
   * - insertion delay, ``clk_smp``
     - 2.360
     - 1.066
     - 2.7 at slow
   * - insertion delay, ``clk_obs``
     - 0.691
     - 0.304
     - 2.7 at slow
   * - skew across ``clk_smp`` (4,913 flops)
     - 0.558 (1.802 to 2.360)
     - 0.259 (0.807 to 1.066)
     - 0.7
   * - skew under G_CAL
     - 0.252
     - 0.121
     - 0.5
   * - skew under G_LOOKUP
     - 0.248
     - 0.128
     - 0.5
   * - skew under G_MAIN
     - 0.410
     - 0.211
     - 0.5
   * - skew under G_PEAK
     - 0.433
     - 0.221
     - 0.5
   * - skew in ``clk_obs``
     - 0.013
     - 0.014
     - 0.5
   * - G_CAL clock pin against the plan
     - 0.375 (+0.025)
     - 0.164 (+0.003)
     - plan +/- 0.15
   * - G_LOOKUP clock pin against the plan
     - 0.569 (+0.069)
     - 0.257 (+0.027)
     - plan +/- 0.15
   * - G_MAIN and G_PEAK clock pins against the plan
     - 0.740 (+0.090)
     - 0.345 (+0.046)
     - plan +/- 0.15

The gated share is 93.7% (4,604 of 4,913 ``clk_smp`` flops) against the 85%
target. Most of the skew under G_MAIN and G_PEAK lies between the DAC output
flops and the rest, as planned. Without the output flops it is 0.139 and
0.222 ns at slow. With the macro pins the report lines read 0.842 ns across
``clk_smp``, 0.822 ns under G_CAL and 0.828 ns under G_LOOKUP at slow (0.394,
0.360 and 0.370 ns at fast).

``flow/report_macro_clocks.tcl`` measured every macro clock pin of the same
database with the sign-off run's extraction and ``constraints/func.sdc``, one
OpenROAD session a corner. Every pin lies within 0.020 ns of the table in
Macro clocks above. The largest difference is at port B of M_LIVE and
M_NEXT, 0.020 ns earlier at slow (1.508 and 1.503 ns), and at fast it is
port A and B of M_UPD, 0.012 ns later (0.782 ns). Port A of both LIVE macros
and of M_NEXT still arrives with the registers (2.057, 2.144 and 2.052 ns at
slow). The macro path slacks of that table were not measured again.

Release 1.3.1
-------------

Release 1.3.1 adds an antenna diode at each input pin before global routing
and routes the block again with the same flow. ``make clocks`` on its final
database (``eco3/6_final.odb``, run release-1.3.1), with the sign-off run's
extraction, passes every limit: insertion delay 2.359 ns slow and 1.060 ns
fast for ``clk_smp``, 0.701 and 0.309 ns for ``clk_obs``; skew across
``clk_smp`` 0.548 ns slow and 0.249 ns fast; under G_CAL, G_LOOKUP, G_MAIN and
G_PEAK 0.226, 0.248, 0.410 and 0.439 ns at slow (0.108, 0.125, 0.211 and 0.228
at fast); ``clk_obs`` 0.014 ns. The gates' clock pins lie +0.030 to +0.100 ns
from the plan at slow and +0.005 to +0.052 ns at fast, and the gated share is
93.7%. The macro clock pins were not measured again.
