Pipit-DPD integration notes
===========================

``pipit_dpd`` is one flat hard block in IHP SG13G2, placed twice on the SoC,
once for each transmit chain. Its only macros are nine 512x32 two-port SRAMs
of the kit. Signals use Metal1 to Metal5, the supply pins are TopMetal1
straps, and TopMetal2 is left entirely to the chip.

The block is not signed off yet. Each figure below names the run that gave
it, and those that follow the layout (clock arrivals, IR drop, power) are
those of release 1.3.1's final database (run release-1.3.1). The outline and the
supply straps are read from the floorplan database (``2_4_floorplan_pdn.odb``),
the signal pins from the placed database (``3_place.odb``). The function at
the ports is specified in the interface specification, and the port budgets
and the floorplan in the plan.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die (block outline)
     - 2,480.64 x 1,561.14 um, 3.873 mm2, origin at the south-west corner
   * - core
     - (10.08, 11.34) to (2,470.56, 1,549.80) um
   * - macros
     - nine ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - obstruction in the abstract LEF
     - Metal1 to TopMetal1 over the whole outline

The abstract LEF is written with ``write_abstract_lef
-bloat_occupied_layers``, so every layer that the block uses is blocked over
the whole outline. The chip can route over the block on TopMetal2 only. The
pin edges below are planned for the block in R0, with the DAC ports facing the
analog island on the east.

Signal pins
-----------

Every signal pin is one shape on the cells' track grid, about 4.2 um from the
next: 1.0 x 0.3 um on Metal3 at the west and east edges, and 0.3 x 1.0 um on
Metal2 at the north and south. The shape lies inside the outline and touches
the edge. In the database of run final-2 the shapes still straddled the edge
by half their length. The floorplan script now places them inside, and the
positions along each edge are unchanged. Positions are pin centres along the
edge, from the south-west corner, and the abstract LEF gives each pin's exact
place.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - edge
     - layer
     - pins
     - span (um)
   * - west
     - Metal3
     - ``up_status[15:0]``, ``up_status_error``, ``up_status_valid``,
       ``up_ready``, ``rst_smp_n``, ``clk_smp``, ``up_valid``,
       ``up_packet``, ``up_rx_slot``, ``up_i[15:0]``, ``up_q[15:0]``
       (south to north)
     - y = 687.96 to 936.18, ``clk_smp`` at 780.78
   * - east
     - Metal3
     - ``dac_peak_i``, ``dac_peak_q``
     - y = 328.86 to 459.06
   * - east
     - Metal3
     - ``dac_fifo_status[3:0]``, ``dac_valid``
     - y = 771.96 to 788.76
   * - east
     - Metal3
     - ``dac_main_i``, ``dac_main_q``
     - y = 1,097.88 to 1,228.08
   * - south
     - Metal2
     - ``clk_obs``, ``rst_obs_n``, ``fb_valid``, ``fb_i[15:0]``,
       ``fb_q[15:0]`` (west to east)
     - x = 276.96 to 420.00
   * - north
     - Metal2
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, ``scan_en``,
       ``scan_mode``
     - x = 49.92 to 2,299.20, ``scan_en`` and ``scan_mode`` at 1,260.48
       and 1,264.32

There are 178 signal pins: 56 on the west edge, 69 on the east, 35 on the
south and 18 on the north. The abstract LEF of release 1.3.1 (run
release-1.3.1) holds them unchanged, with the same outline and every pin on the same edge and
layer, with the same shape and at the same position as in the table.

Antennas at the pins
~~~~~~~~~~~~~~~~~~~~

Each of the 86 input pins has one antenna diode (``sg13g2_antennanp``) on its
net inside the block, placed by the flow at the pin before global routing
(since release 1.3.1). The abstract LEF carries no antenna values (no
``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``), so the chip's router and antenna
check see neither the gates behind an input pin nor its diode; the diode is
what protects those gates against the chip's wire to the pin. In the final
database of run release-1.3.1, 45 diodes lie within 20 um of their pin's
centre and 35 more within 70 um, where the 32 feedback pins and the west
edge's input pins stand 4.2 um apart. The six test inputs whose pins lie above
the north-edge macros (``scan_in[2]`` to ``scan_in[5]``, ``scan_en``,
``scan_mode``) have theirs at the nearest free rows, 74 to 244 um away. The
block's outputs are driven by cell outputs, and the chip protects its own gates
on those nets. The protection was not checked in a chip's GDS.

Supply pins
-----------

The supply pins are the TopMetal1 straps of the block's grid, which run
north-south over the whole core and are joined to the Metal1 rails and to the
macros' Metal5 straps by via stacks. The nets are ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 20 10 10 28

   * - net
     - layer
     - width
     - first strap centre
     - pitch
     - straps
     - extent
   * - ``VSS``
     - TopMetal1
     - 4.0 um
     - x = 23.68 um
     - 75.6 um
     - 33
     - y = 10.71 to 1,550.02 um
   * - ``VDD``
     - TopMetal1
     - 4.0 um
     - x = 61.48 um
     - 75.6 um
     - 32
     - y = 11.12 to 1,550.43 um

VDD and VSS straps alternate every 37.8 um. The abstract LEF of run
release-1.3.1 holds the same straps as the table (it is the same file as run
release-1.3's, byte for byte). In run final-2 the grid also held
one more VDD strap in the 60 um middle macro channel, at x = 1,470.06 to
1,474.06 um, in four pieces between the macro rows. The floorplan with the
100 um middle channel has no such strap, so the 32 ``VDD`` and 33 ``VSS``
straps of the table are the whole set of supply pins.

Two instances
-------------

The chip's TopMetal2 straps run east-west across the block and are joined to
every TopMetal1 strap of the same net that they cross. The block's IR-drop
analysis assumes this TopMetal2 grid:

* straps 10 um wide, a VDD and VSS pair every 75.6 um, so the two nets
  alternate every 37.8 um
* the first VDD strap centred 18.9 um above the block's south edge, which puts
  21 VDD and 20 VSS straps over the block

The pitch is that of the block's TopMetal1 straps (``flow/pdn.tcl``) and of
the kit's stock grid in OpenROAD-flow-scripts. At 10 um the pair covers 26% of
the block's area, above the 25% minimum of global TopMetal2 density without
fill, and each strap stays below the 30 um width at which a slit is required
("SG13G2 Layout Rules", sections 5.25 and 7.3). Each 4 x 10 um crossing holds
a 2 x 5 array of TopVia2 cuts (0.9 um cuts, 1.06 um space, 0.5 um enclosure on
both layers, section 5.24).

Every TopMetal2 strap crosses every TopMetal1 strap, so an instance's feed
points depend only on where the TopMetal2 straps lie in y against it, never on
its x position. Both instances meet the grid of the analysis when each one's
lower outline edge lies below a VDD strap centre by the offset below, modulo
75.6 um.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - orientation
     - ``dac_`` ports face
     - lower outline edge below a VDD strap centre
   * - R0
     - east
     - 18.9 um
   * - MY
     - west
     - 18.9 um
   * - MX
     - east
     - 30.24 um
   * - R180
     - west
     - 30.24 um

MX and R180 put the block's own south edge on top. The strap 18.9 um from
that edge then lies 1,561.14 - 18.9 = 1,542.24 um above the instance's lower
edge, which is 30.24 um modulo 75.6. These two orientations also swap the
scan edge (north in R0) with the feedback edge (south in R0).

* Side by side, the x spacing is free. Two instances in R0 or MY take the same
  offset, so their lower edges lie at the same y or a whole number of pitches
  apart.
* One above the other in the same orientation, their lower edges must be a
  whole number of 75.6 um pitches apart. Twenty-one pitches (1,587.60 um)
  leave 26.46 um between the outlines, and 22 pitches (1,663.20 um) leave
  102.06 um. That gap also carries the chip's wires to the facing pin rows,
  which in R0 are the 35 feedback pins of the upper instance and the 18 scan
  pins of the lower one.
* A TopMetal2 grid with another pitch or offset moves the feed points.
  ``scripts/power_sources.py`` computes them from the floorplan database into
  ``signoff/pipit_dpd.power.toml``, and the IR check must then run again.

The block needs no keep-out beyond its outline. Every pin and obstruction
shape lies inside it (checked on the abstract LEF, see Hand-off views), and
the core stands 10.08 um (x) and 11.34 um (y) inside the edge with nothing but
the pins in between. The chip's cells may abut the outline, and the chip's
wires reach the pins from outside on Metal2 (north and south) and Metal3 (west
and east).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``clk_smp``
     - ``clk_obs``
   * - pin
     - west edge, Metal3, y = 780.78 um
     - south edge, Metal2, x = 276.96 um
   * - pin capacitance, slow Liberty view (run release-1.3.1)
     - 0.034 pF
     - 0.053 pF
   * - functional period
     - 8.138 ns (122.88 MHz)
     - 8.138 ns, the signed-off period, asynchronous to ``clk_smp``; the
       interface specification's cycle bounds hold within 3% of it
   * - shift period
     - 20 ns
     - 20 ns
   * - uncertainty in the block's timing
     - 0.25 ns setup, 0.05 ns hold
     - 0.25 ns setup, 0.05 ns hold
   * - insertion delay limit, slow corner
     - 2.7 ns
     - 2.7 ns
   * - insertion delay, routed, slow corner (run release-1.3.1)
     - 2.359 ns
     - 0.701 ns
   * - insertion delay, routed, fast corner (run release-1.3.1)
     - 1.060 ns
     - 0.309 ns
   * - mean register arrival, slow / typical / fast (run release-1.3.1)
     - 2.07 / 1.34 / 0.92 ns
     - 0.65 / 0.42 / 0.28 ns
   * - clock tree path of the Liberty views, slow / typical / fast
       (run release-1.3.1)
     - 1.22 to 2.16 / 0.79 to 1.39 / 0.55 to 0.96 ns
     - 0.38 to 0.55 / 0.25 to 0.36 / 0.18 to 0.25 ns
   * - gating
     - four regional gates and an ungated control branch
     - none

The insertion delays are those of the project's clock check (``make
clocks``) on sign-off's extraction. The mean register arrival is the one that
the port budgets count from, as sign-off measured it: the arrival of the
register that sign-off takes as nearest the mean and names as its reference.
In run release-1.3 sign-off named a different register at each corner, and
each lay within 1 ps of the mean of the 4,913 ``clk_smp`` or 59 ``clk_obs``
registers. The clock tree path is the range that each Liberty view gives its
clock pin (``min_clock_tree_path`` to ``max_clock_tree_path``).

``clk_smp`` enters at the middle of the west edge, where the block's trunk
starts along the mid-height channel. ``clk_obs`` enters on the south edge
beside the feedback port, under the capture buffer. Each pin is a single load
and was timed with the same ``sg13g2_buf_4`` driver as every input (Port
budgets), so the chip's last buffer must give a transition at the pin no
slower than that cell's.

The Liberty views are written with the func constraints loaded, so every arc
already holds the block's 5% on-chip variation derate (late 1.05, early 0.95)
on its cells and nets. The chip must not derate the block's arcs again. A
derate that the chip sets on every cell also acts on the block's model, so the
chip sets the derate of the two instances back to 1.0 (for example
``set_timing_derate -late -cell_delay 1.0`` and
``set_timing_derate -early -cell_delay 1.0`` on the instances) and derates its
own cells and nets as usual.

The block's clock tree is inside its Liberty arcs. Every arc starts at the
clock pin and includes the insertion delay to the register, and the chip's
timing needs no latency set on the pin. The chip's tree balances to the
block's pin, taking the pin's clock tree path as the delay behind it, as it
would for a register clock pin. The edge then reaches the pin earlier than the
chip's own registers by about the block's mean register arrival, and the
block's registers see it at about the same time as the chip's. The budgets of
the ``up_``, ``fb_`` and ``scan_`` ports count from that mean arrival, so they
hold as written only with this balance. A tree that treats the pin as a
register clock pin with no delay behind it leaves the block's registers late
by the mean arrival (2.07 ns at slow and 0.92 ns at fast in run release-1.3.1). The
chip's side of every path out of those ports then loses that time. Every path
into them gains it for setup and needs it as minimum delay for hold. The chip's
timing with the Liberty views shows either case. The ``dac_``
ports count from the pin itself, and are described under Port budgets.

No path runs between the two instances, so their clocks need no balance
against each other, and both can take ``clk_obs`` from the shared observation
receiver. Inside an instance the two clocks meet only at synchronizers. The
trunk, the gate positions and the measured arrivals are in the trunk plan.

Port budgets
------------

The budgets are the input and output delays of ``constraints/func.sdc`` and
``constraints/shift.sdc``, the part of the period that the chip's side of a
path may take when the chip's tree is balanced as under Clocks. Each input is
driven by an ``sg13g2_buf_4``, and each port is loaded with 10 fF, or 25 fF on
the ``dac_`` ports. Every minimum delay is zero, so hold is checked as if the
chip's side took no time.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 24 12 12

   * - ports
     - edge
     - clock
     - counted from
     - functional
     - shift
   * - ``up_i``, ``up_q``, ``up_valid``, ``up_packet``, ``up_rx_slot``,
       ``rst_smp_n`` (inputs), ``up_ready``, ``up_status*`` (outputs)
     - west
     - ``clk_smp``
     - mean register arrival
     - 3.7 ns
     - 8.0 ns
   * - ``fb_*``, ``rst_obs_n`` (inputs)
     - south
     - ``clk_obs``
     - mean register arrival
     - 4.1 ns
     - 8.0 ns
   * - ``dac_fifo_status*`` (inputs), ``dac_main_*``, ``dac_peak_*``,
       ``dac_valid`` (outputs)
     - east
     - ``clk_smp``
     - ``clk_smp`` pin (functional), mean register arrival (shift)
     - 5.3 ns
     - 8.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - north
     - ``clk_smp``
     - mean register arrival
     - 3.7 ns
     - 8.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - north
     - ``clk_obs``
     - mean register arrival
     - 3.7 ns
     - 8.0 ns

``scan_en`` and ``scan_mode`` take no delay, since each mode holds them by case
analysis. The reset ports are also bounded to 8.138 ns in the functional mode
and 16 ns in shift, their delay included and clock latency ignored, and have
no hold or removal check.

For every budget counted from the mean register arrival, the constraints call
``at_mean_arrival`` from the sign-off tool's SDC procedures once the tree is
built. For the given clock it takes the clock pin of every register that the
clock reaches, leaving out clock gates and the SRAMs, and the arrival of the
active edge at each, midway between its early and late arrival. It averages
these at each corner, and picks as reference the register whose rising edge
lies nearest that mean at every corner (the smallest largest deviation). The
delay is then set with ``-reference_pin`` on that register's clock pin, so the
propagated clock at that pin is time zero for the port. An ``up_`` input may
therefore reach the block's pin 3.7 ns after the block's mean register sees
the edge, and the chip's path from an ``up_`` output pin to its own register,
clocked at that mean, may take 3.7 ns.

The ``dac_`` ports in the functional mode count from the edge at the block's
``clk_smp`` pin instead, with no reference pin, because the DAC retiming
registers sit across the analog island. An output must be valid 2.838 ns
after the edge reaches the pin (8.138 ns less 5.3 ns), and the output flops'
clock insertion delay counts against that. The chip's path from these ports to
the DAC retiming registers, together with the offset of their clock from the
block's pin, must fit in the 5.3 ns.

Resets
------

``rst_smp_n`` and ``rst_obs_n`` are active low and asynchronous at the port.
Each passes a two-flop synchronizer in its own clock domain, so both assertion
and release reach the block's flops on a clock edge, and the chip needs no
reset synchronizer of its own. The interface specification (Resets, and
Minimum length and the first access) gives the behaviour of each reset alone.
The chip's reset control must keep to the rules below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - rule
   * - clocks
     - Each clock runs while its own reset is low. The length below counts
       cycles of both clocks, so both must run.
   * - assertion
     - Either reset alone, or both in any order. ``up_ready``,
       ``up_status_valid`` and ``dac_valid`` are 0 from the second ``clk_smp``
       edge after ``rst_smp_n`` falls until its release.
   * - length
     - Each reset stays low for at least 8 cycles of the slower clock, 65.1 ns
       at 122.88 MHz. That covers both synchronizers and the capture
       handshake.
   * - release
     - ``up_ready`` rises at the third ``clk_smp`` edge after ``rst_smp_n``
       rises. Upstream sends its first sample or packet in the first cycle
       with ``up_ready`` at 1. A transfer while ``up_ready`` is 0 is ignored
       and gets no status word.
   * - calibration
     - A ``CAL_START`` in the first cycles after ``rst_obs_n`` rises may be
       refused with ``PEER_RESET``. From the cycle that begins at the 8th
       ``clk_smp`` edge after the later of the two releases it is accepted.
   * - tables
     - The tables are undefined at power-up and never cleared by a reset. The
       host loads every bin of both tables before the drive is used, because
       the drive of a sample whose bin, or whose next bin below 511, was
       never written is undefined.
   * - lane order
     - A reset clears ``DAC_LANES`` (release 1.2). An instance whose DACs take
       I and Q the other way round writes it again after each reset, before
       its first sample and before its first ``CAL_START``, since a write
       reaches back to the samples of the 26 cycles before it and a
       calibration refuses the write until it ends.

Once up, ``up_ready`` stays at 1 until ``rst_smp_n`` falls again. The block
never stalls the upstream port, and ``rst_obs_n`` does not change
``up_ready``. A reset of the observation side alone leaves the sample path
running. The ``clk_smp`` side sees the fall at most 3 ``clk_obs`` cycles and
4 ``clk_smp`` cycles after it. A ``CAL_START`` before then may be accepted,
and that calibration ends with flag 8. From then until the release has
crossed, a calibration in progress ends with flag 8 and ``CAL_START`` is
refused with ``PEER_RESET``.

Lane order
----------

Release 1.2 adds ``DAC_LANES`` (register 0x009) to the register map of the
interface specification (Registers). Bit 0 exchanges the words on
``dac_main_i`` and ``dac_main_q``, and bit 1 those on ``dac_peak_i`` and
``dac_peak_q``. The chip sets each of its two instances on its own, so each
instance can match the lane order of its DACs, and the routing from the
block's pins to the DACs need not cross over. With both bits at 0 the DAC
ports carry each drive's I and Q words as release 1.1 did. A ``REG_READ`` or
``REG_WRITE`` of 0x009 is accepted (release 1.1 refused it with
``BAD_REQUEST``), so software can tell the releases apart by that read. The
exchange changes no pin, no port timing and no view other than the netlist,
GDS and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - number
     - name
     - access
     - reset
     - use at the chip level
   * - 0x009
     - ``DAC_LANES``
     - RW
     - 0x0000
     - written after each reset, before the first sample and the first
       ``CAL_START``; refused with ``BUSY`` while a calibration runs; the
       drive on the ports three cycles after the write's packet is the first
       in the new order

Scan
----

Scan ports sit on the north edge, each chain's ``scan_in`` and ``scan_out``
side by side. Chains 0 to 6 shift on ``clk_smp`` and chain 7 on ``clk_obs``,
each from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks. Each
chain end has an ``sg13g2_buf_4`` beside its first or last flop. The SRAMs are
outside the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - chain
     - clock
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - flops (release 1.3)
   * - 0
     - ``clk_smp``
     - 185.76
     - 190.08
     - 701
   * - 1
     - ``clk_smp``
     - 537.12
     - 541.44
     - 702
   * - 2
     - ``clk_smp``
     - 888.96
     - 892.80
     - 702
   * - 3
     - ``clk_smp``
     - 1,240.32
     - 1,244.64
     - 702
   * - 4
     - ``clk_smp``
     - 1,591.68
     - 1,596.00
     - 702
   * - 5
     - ``clk_smp``
     - 1,943.52
     - 1,947.36
     - 702
   * - 6
     - ``clk_smp``
     - 2,294.88
     - 2,299.20
     - 702
   * - 7
     - ``clk_obs``
     - 49.92
     - 54.24
     - 59

``flow/scan_stitch.tcl`` sorts the ``clk_smp`` flops by x and gives each of
chains 0 to 6 an equal share, so every chain holds the count divided by seven,
rounded down or up. Run release-1.3 stitches 4,913 ``clk_smp`` flops, which
gives chain 0 701 flops and chains 1 to 6 702 each, and the block holds 4,972
scan flops. ``make scan`` on the final database (``eco3/6_final.odb``) shifted
every chain and returned each chain's pattern after exactly its length. The
tester's shift length is that of the longest chain, 702 cycles for release 1.3
against 686 for releases 1.2 and 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks and behaviour
   * - functional
     - 0
     - 0
     - 8.138 ns on both clocks, clock gates driven by their enable flops,
       registers reset through the synchronizers
   * - shift
     - 1
     - 1
     - 20 ns on both clocks, every clock gate open, registers reset straight
       from the reset ports, which are held high through the shift

``scan_en`` reaches every scan flop's enable and the test input of each
clock gate through a buffer tree inside the block. ``scan_mode`` selects the
port reset in place of the synchronized one. The chip holds both static in
each mode, and its case analysis on them selects the arcs of the Liberty
views. Only these two modes are constrained. A capture with ``scan_en`` at 0
and ``scan_mode`` at 1 has no timing of its own in the block's views. With
``scan_mode`` at 1 a reset pulse at either port must stay low for at least
1 ns (interface specification, Test-mode reset).

SRAM test pins
--------------

Every SRAM sits behind ``pipit_sram``, which writes through port A and reads
through port B, and ties each other pin of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
to a constant. No BIST or test pin of the macros reaches a port of the block,
so the chip cannot run a memory BIST on them. Both tables can be written and
read through the packet port (interface specification, Packets). The capture
and record buffers are written and read only by a calibration.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - pins
     - tied to
     - effect
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - the functional address, data and enables drive each port
   * - ``A_BIST_CLK``, ``B_BIST_CLK``
     - 0
     - no BIST clock
   * - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``B_BIST_MEN``,
       ``B_BIST_WEN``, ``B_BIST_REN``
     - 0
     - no BIST access
   * - ``A_BIST_ADDR[8:0]``, ``B_BIST_ADDR[8:0]``
     - 0
     -
   * - ``A_BIST_DIN[31:0]``, ``B_BIST_DIN[31:0]``
     - 0
     -
   * - ``A_BIST_BM[31:0]``, ``B_BIST_BM[31:0]``
     - 0
     -
   * - ``A_DLY``, ``B_DLY``
     - 1
     - internal timing setting, which must be tied to 1
   * - ``A_REN``
     - 0
     - port A never reads
   * - ``A_DOUT[31:0]``
     - open
     -
   * - ``A_BM[31:0]``, ``B_BM[31:0]``
     - all ones
     - whole-word writes
   * - ``B_WEN``
     - 0
     - port B never writes
   * - ``B_DIN[31:0]``
     - 0
     -

``A_DLY`` and ``B_DLY`` adjust the macro's internal timing, and the kit's
datasheet of the macro (Macro Interface Signal List) makes 1 the mandatory
setting.

IR drop
-------

The block's static IR-drop limit is 3% of the supply on each rail, for the
block alone, measured from its feed points. Every crossing of like nets in the
TopMetal2 grid under Two instances is a feed point, where it leaves room for
one TopVia2 with its enclosures. The analysis holds every feed point at the
ideal supply.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``VDD``
     - ``VSS``
   * - feed points, floorplan with the 100 um middle channel (run release-1.3)
     - 672
     - 660
   * - static IR drop, final layout (run release-1.3.1, 108.8 mW)
     - 0.13% (1.55 mV)
     - 0.12% (1.42 mV)
   * - static IR drop, layout of run final-2 (60 um middle channel, 684 ``VDD`` points)
     - 0.28% (3.41 mV)
     - 0.14% (1.67 mV)
   * - static IR drop, first routed layout (run route-1)
     - 0.119% (1.43 mV)
     - 0.126% (1.51 mV)

``scripts/power_sources.py`` computes the feed points from the floorplan
database and writes ``signoff/pipit_dpd.power.toml``, which the sign-off IR
check reads. The drop was measured by that check at the typical corner
(1.20 V, 25 C), with the workload power given under Power. In run final-2
the worst points lay among the clock buffers of the drive column and the
lookup band. In run release-1.3.1 the worst ``VDD`` point lies in the peaking
drive column at the east edge (about 2,435 x 469 um, beside the leaf buffer
``clock_peak_tree_2_level_0_8`` and the peaking rotator's cells), and the worst
``VSS`` point in the middle channel (1,526.1 x 608.9 um, at a buffer of the
peaking interpolator). The points were not examined further. The first
routed layout named 697 nets exactly like an instance, so its checks read a
copy with those names changed.

On the first routed layout the figure hardly depended on the chip's pitch.
With TopMetal2 straps four times as far apart (302.4 um, 196 feed points on
``VDD`` and 165 on ``VSS``) the same checks gave 0.120% and 0.132%, so the
drop lies in the block's own grid below TopMetal1.

The drops of the two levels add. The chip's share runs from its pads through
its grid and TopVia2 to the feed points, and includes the spread between the
feed points of one instance, which the block's analysis takes as zero. The
chip's share and the block's 3% together must fit the SoC's supply budget on
each rail. Each instance draws about 91 mA at the workload (108.8 mW at
1.20 V in run release-1.3.1, an estimate, see Power), spread over its feed
points, so the two instances draw about 181 mA.

Power
-----

The figures are those of the sign-off power check in run release-1.3.1, and all
of them are estimates. They rest on the typical corner alone (1.20 V, 25 C), with
the typical extraction of the routed block, and the SRAMs' share comes from
the kit's typical Liberty model of the macro. The activity is that of the
testbench run ``+test=workload`` on the routed block's netlist, over the whole run
(311.75 us at 8.138 ns, in which a sample enters every cycle for 20,000 cycles
while a calibration runs). That simulation has no cell delays, so glitch power
is left out. Nothing was computed at the slow or fast corner.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - power, one instance
   * - registers
     - 37.8 mW
   * - clock network (tree buffers, gates, delay stages)
     - 26.9 mW
   * - SRAMs
     - 24.8 mW
   * - combinational logic
     - 19.2 mW
   * - leakage (part of each line above)
     - 0.014 mW
   * - total
     - 108.8 mW (about 91 mA at 1.20 V)

The parts are summed from sign-off's power of each instance: the clock
network is every cell of the trunk, hubs, part trees and macro spurs, the
tree builder's ``clk_obs`` cells and the four gates (1,101 cells in all in
run release-1.3). Two instances at the same workload draw about 218 mW. No figure was taken for an
idle block or a long receive slot, in which the regional gates stop.

Hand-off views
--------------

The hand-off views are those of release 1.3.1, written from the final database
of the third ECO round (``results/.../eco3/6_final.odb``, run release-1.3.1).
``make views`` writes them into ``build/views``, one target for each view
(``view-gds``, ``view-lef``, ``view-lib``, ``view-netlist``, ``view-spef``,
``view-sdc``), and ``VIEWS_DIR`` moves the output folder. The Liberty views are
committed in ``views/`` by ``make views-commit``, and sign-off compares them
with a fresh build. The views of earlier releases stay in the history:
release 1.3's at commit d87ba1a, and at commit 324cb11 release 1.2.1's in
``views/`` and release 1.1's in ``views/release-1.1``.

For the integrator, release 1.3.1 changes the layout alone. Each input port's
net has an antenna diode at its pin (Antennas at the pins), and the layout was
placed and routed again from the same RTL, outline and pins. In the slow
Liberty view the functional input pins' capacitance changes by -2 to +9 fF
(``up_i[0]`` 0.0196 pF in place of 0.0167 pF), and that of ``scan_en``,
``scan_mode`` and ``scan_in[2]`` by +44, +36 and -47 fF. Every view is new,
so the chip must time with release 1.3.1's views. Function, registers, port budgets and scan chains are
those of release 1.3. The SDC views name new reference registers
(``u_main_interp/i2_gain[2]`` for ``clk_smp`` and
``u_control/u_capture/cap_address[6]`` for ``clk_obs``), with a mean register
arrival of 2.067 ns at slow in place of 2.053 ns.

Release 1.3 changed the calibration function and every view:

* The delay search ranks each lag and phase by re^2 + im^2, and ``CAL_PEAK``
  reads min(magnitude >> 48, 0xFFFF) (interface specification, Delay search).
* The table update saturates the feedback's index as it does the record's
  (interface specification, Table update).
* A host table write whose packet is taken at the first ``clk_smp`` edge after
  ``rst_smp_n`` falls lands in all three copies (interface specification,
  Resets).
* The layout is new, placed and routed again from the RTL with the same
  outline. The pins are those of release 1.2.1 (Signal pins and Supply pins
  above), and the GDS, LEF, Liberty, netlist, SPEF and SDC views were all
  new.

The port budgets and their constraints were those of release 1.2.1. Its SDC
views named new reference registers (``u_control/u_lms/peak_landed_word[24]``
for ``clk_smp`` and ``u_control/u_capture/cap_data[27]`` for ``clk_obs``),
with a mean register arrival of 2.053 ns at slow in place of 2.021 ns, and
its scan chains were stitched again and longer (Scan).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - view
     - file
     - contents
   * - GDS
     - ``pipit_dpd.gds``
     - the flow's final GDS, as sign-off reads it, with the SRAM layouts
       merged from the kit
   * - abstract LEF
     - ``pipit_dpd.lef``
     - outline, pins and the obstructions above
   * - Liberty
     - ``pipit_dpd_slow.lib``, ``pipit_dpd_typ.lib``, ``pipit_dpd_fast.lib``
     - timing model of each corner, from that corner's SPEF
   * - netlist
     - ``pipit_dpd.v``, ``pipit_dpd_power.v``
     - without and with supply connections
   * - SPEF
     - ``pipit_dpd_slow.spef``, ``pipit_dpd_typ.spef``,
       ``pipit_dpd_fast.spef``
     - parasitics of the routed block at each corner
   * - SDC
     - ``pipit_dpd_func.sdc``, ``pipit_dpd_shift.sdc``
     - the two modes, standing alone
   * - trunk plan with measured arrivals
     - the trunk plan
     - in the repository's documents

The SPEF views come from one extraction with the kit's rules. The typical one
is that extraction, and the slow and fast ones have their capacitance scaled
by 1.12 and 0.88, as sign-off scales its own extraction.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit has no SRAM view at -40 C, so the fast view rests on
the SRAM's view at 1.32 V and -55 C beside the standard cells at -40 C, as
the flow and sign-off do at the fast corner.

Each Liberty view is written in a session with only its own corner and its
own SPEF loaded. With several corners loaded, the fast view takes the slow
clock-to-output and hides hold misses at the chip level. On the database of
run final-2, a model read from the nominal SPEF gave ``dac_valid`` a
clock-to-output 71 ps shorter at slow and 37 ps longer at fast. The model is
written without the constraints' driving cells, because the chip's timing adds
the real driver. The views keep the arcs of both modes, and the chip's own
case analysis on ``scan_en`` and ``scan_mode`` selects one.

The three Liberty views are also committed in ``views/``. ``make
views-commit`` copies them there from the build, and the sign-off check
``rebuilt`` compares them with those in ``build/views``, within 1% or 0.5 ps.
They hold no date, and two builds from the same database gave the same bytes.

The SDC views are written by ``write_sdc`` from a session with all three
corners and their SPEF loaded, so that one reference register serves every
corner. They source nothing. Each port delay is a number with its clock and,
where it has one, its ``-reference_pin``. The first lines name each clock's
reference pin and the mean register arrival at slow, typical and fast, which
is the figure that the chip's tree balances against. Sign-off reads the
constraints once for each corner, so its reference register can differ from
the view's, and both lie near the mean. Both modes were read in a plain
OpenSTA session with the netlist view and the kit's slow standard-cell and
SRAM Liberty files, with no warning and a clean ``check_setup``.

After the LEF is written, ``scripts/check_lef.tcl`` reads it with the kit's
technology LEF and stops the build when:

* a pin or obstruction shape lies outside the outline
* a signal pin has no shape that reaches the outline
* ``VDD`` or ``VSS`` has no TopMetal1 shape
* Metal1 to Metal5 or TopMetal1 has no obstruction spanning the outline
* any shape lies on TopMetal2

Its report, ``pipit_dpd_lef_check.txt``, is kept only when the check passes,
so a failing LEF is checked again on the next run.
