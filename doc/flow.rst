Implementation flow
===================

``pipit_dpd`` is built with OpenROAD-flow-scripts from ``$FLOW_HOME``, with the
project's own settings in ``flow/config.mk`` and its own floorplan, macro, pin,
scan, grid, clock and repair steps as hook scripts in ``flow/``. The scripts
find every object by query (macros by master and instance name, ports by
prefix, flops by their scan pin), so they follow the RTL without lists of full
paths. This note covers synthesis through the ECO on the routed block.
Constraints are in ``constraints/`` and the clock trunk in the trunk plan.

Running it
----------

Every target runs from the repository root as ``make TARGET`` (the Makefile
includes ``flow/flow.mk``). ORFS works in ``build/flow`` (``WORK_HOME``), and
each step saves its database under ``build/flow/results/ihp-sg13g2/pipit_dpd/base``,
so a step can be run again from the database before it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - does
   * - ``flow-synth``
     - Yosys synthesis and the cell count by unit
       (``reports/.../synth_cells_by_unit.txt``)
   * - ``flow-floorplan``
     - core, pins, macros, channel blockage, rows, scan flops and power grid
   * - ``flow-global-place``
     - global placement and scan stitching (``3_3_place_gp.odb``)
   * - ``flow-place``
     - repair and detailed placement (``3_place.odb``)
   * - ``flow-cts``
     - scan enable tree, clock trunk and tree, setup repair (``4_cts.odb``)
   * - ``flow-grt``
     - global route, branch balance, repair and macro hold (``5_1_grt.odb``)
   * - ``flow-route``, ``flow-final``
     - detailed routing and fill (``5_route.odb``), then the final report and
       GDS (``6_final.*``)
   * - ``flow-eco``
     - the three ECO rounds on the routed block, into the variants ``eco``,
       ``eco2`` and ``eco3`` (``results/.../eco3/6_final.*`` is what sign-off
       reads)
   * - ``flow-redo-STEP``
     - one ORFS step again, e.g. ``flow-redo-3_3_place_gp``
   * - ``flow-clock``
     - clock arrivals per branch, skew and timing of ``CLOCK_DB``, one
       OpenROAD run a corner, into ``reports/clock_*``
   * - ``flow-check``
     - ``scripts/check_placed.tcl`` on ``CHECK_DB`` (the global placement by
       default)
   * - ``flow-timing``
     - worst paths of ``3_place.odb`` at the slow corner
   * - ``flow-ci``
     - ``flow-global-place`` then ``flow-check``, the CI part

``NUM_CORES`` defaults to 4 and is given on the command line. The flow
exports ``PIPIT_FLOW``, which the functional SDC reads, so that ``scan_en``
and ``scan_mode`` stay free and get their buffer trees and hold repair.

The targets below run on the flow's results and are not part of it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - does
   * - ``make views``
     - the hand-off views from ``eco3/6_final.odb`` into ``build/views``
       (integration notes, Hand-off views)
   * - ``make gates``
     - the regional gate simulation on the RTL (Icarus)
   * - ``make fourstate``, ``make scan``, ``make clocks``
     - four-state reset simulation, flat scan shift of ``SCAN_DB``, clock-tree
       check of the final database at both corners
   * - ``make bench-n14``, ``make reset-pulse``
     - the carrier search with the design at N = 14; the test-mode reset
       pulse report of the final database on sign-off's slow extraction
   * - ``make signoff``
     - ``flow-eco`` (the whole flow from a clean checkout), then ``views``,
       the whole ``signoff run`` and the project's checks and reports,
       continuing past a failure (``-k``) so that every miss shows

Synthesis
---------

Synthesis reads the SystemVerilog through ``read_slang`` at the slow corner
(``LIB_FILES`` is the slow list), and the flow carries both corners
(``CORNERS = slow fast``, each with the SRAM's own view) from then on. The slow
corner is 1.08 V and 125 C for the standard cells and the SRAM. The kit has
no SRAM view at -40 C, so the fast corner reads the SRAM at 1.32 V and -55 C
beside the standard cells at 1.32 V and -40 C, as sign-off does. On this
kit ABC's delay script gives slow logic, so ``ABC_AREA = 1`` is used (its
script still maps for delay). ABC leaves about as many buffers as logic cells,
and ``REMOVE_ABC_BUFFERS = 1`` takes them out before the floorplan, so cells
and area are counted without them. ``SYNTH_HIERARCHICAL = 1`` keeps every
module, which gives the count by unit and keeps register names for
equivalence. The two DAC port registers are kept as modules of their own
(``SYNTH_KEEP_MODULES``), so that their flops are not merged with flops that
hold the same flags. The clock gates are kit cells instantiated in
``pipit_clock_gate`` and pass through untouched, and the synchronizer flops
keep their ``first_stage`` names. Run synthesis-1 gives the first count by
unit against the plan.

Floorplan
---------

``flow/floorplan.tcl`` sets the core to the outline that was frozen with the
RTL, before ORFS initializes the floorplan. The outline came from the first
synthesis:

* standard cells 611,556 um2 (without ABC's buffers, run synthesis-1) and nine
  macros of 685.49 x 219.77 um (1,355,851 um2) give 1,967,407 um2
* at 52% starting utilization that is a core of 3.78 mm2
* as a 1.6:1 rectangle on the row grid (0.48 x 3.78 um sites) the core is
  2,460.48 x 1,538.46 um, with 10.08 um (x) and 11.34 um (y) of die margin for
  the pins, so the die is 2,480.64 x 1,561.14 um

The specification's die goals hold that outline, so the script no longer
follows the synthesized area. Release 1.3's 628,178 um2 of cells fill it to
52.4% at the start (run release-1.3).

The macros are placed by ``flow/macros.tcl``. Every signal pin of the SRAM is
on its south edge in R0 (all 376 pins lie at y = 0 in the LEF), so R0 faces
south and MX faces north.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 40

   * - macro
     - orientation
     - lower left (um)
     - place
   * - M_UPD, M_LIVE
     - R0
     - 756.00 / 1,541.28, 1,330.03
     - north core edge, pins south into the main LMS and lookup bands
   * - REC_IQ, M_NEXT
     - MX
     - 756.00 / 1,541.28, 835.57
     - above the trunk channel, pins north into the same bands
   * - REC_POL, P_NEXT
     - R0
     - 756.00 / 1,541.28, 505.80
     - below the trunk channel, pins south into the peak bands
   * - P_UPD, P_LIVE
     - MX
     - 756.00 / 1,541.28, 11.34
     - south core edge, pins north
   * - CAP
     - R0
     - 10.08, 91.34
     - west column over the 80 um obs band, pins south

The west channel is 60 um. The middle channel carries every route between the
calibration half and the table half, and was full at 60 um in run final-2, so
it is 100 um wide. The drive column at the east edge keeps the remaining
244 um, and the script stops below 150 um. The trunk channel at mid-height is
110 um, and the lookup and LMS bands between facing rows are 274.7 um high.
Rows are cut 10 um back from every macro edge (``MACRO_PLACE_HALO``), which
leaves the read flops close to the pins while keeping the pin access free.

Where the middle channel crosses the trunk channel, the routes between the
four macro quadrants meet the clock trunk and its taps. ``flow/macros.tcl``
puts a placement blockage over that crossing, (1,441.28, 725.57) to
(1,541.28, 835.57) um, so that its tracks are left to those routes.

Pins
----

``flow/floorplan_post.tcl`` places every pin on the cells' track grid, 4.2 um
apart, Metal3 on the west and east edges and Metal2 on the north and south.
``place_pin`` takes the shape's centre, which the script sets half a pin
length inside the edge, so each 1.0 um shape lies inside the die and touches
its edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - west
     - ``clk_smp`` at mid-height, the ``up_`` inputs above it, ``rst_smp_n``
       and the ``up_`` outputs below it
   * - east
     - ``dac_main_*`` centred on the main band, ``dac_peak_*`` on the peak
       band, ``dac_valid`` and ``dac_fifo_status`` at mid-height
   * - south
     - ``clk_obs``, ``rst_obs_n`` and ``fb_*`` under CAP
   * - north
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs, chains 0 to 6 spread over
       the width and chain 7 at the west end, ``scan_en`` and ``scan_mode``
       at the middle

Power grid
----------

The grid (``flow/pdn.tcl``) has Metal1 rails on every row and TopMetal1 straps
(4 um wide, 75.6 um pitch) joined to them by via stacks. The TopMetal1 straps
are the block's supply pins for the chip's TopMetal2. The SRAMs' supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4, so a macro grid puts
Metal5 straps (2 um, a VDD and VSS pair every 40 um) across each macro and
joins them to Metal4 and TopMetal1. ``VDD!`` covers only the 47 um next to the
pin edge, and the 40 um pitch puts a VDD strap on it in either orientation.
Metal5 outside the macros carries no strap and is left to signals and the
clock trunk. An earlier grid with Metal5 straps over the whole core took more
than half an hour in ``pdngen`` (against 2 s for this one), and it took space
from the trunk.

Scan
----

``flow/scan_replace.tcl`` (before the grid) swaps every flop for its mux-D
twin with ``scan_replace``. It runs in the step after the floorplan, because
the replaced flops are new instances and the SDC written by the floorplan step
would otherwise lose the ends of the synchronizer exceptions. After global
placement ``flow/scan_stitch.tcl`` traces each flop's clock back to its port
and stitches by location:

* chains 0 to 6 share the ``clk_smp`` flops in seven upright strips of equal
  count (684 or 685 flops), and chain 7 takes the ``clk_obs`` flops (59)
* each chain runs south along the west half of its strip and back north along
  the east half, so both ends are near the north edge
* a chain never ends on a synchronizer's first stage (the last two flops are
  swapped when it would)
* ``scan_in`` and ``scan_out`` each get an ``sg13g2_buf_4`` at the chain end,
  and the tie cell that held ``scan_out`` low in the RTL is removed

Placement
---------

Global placement is timing-driven and routability-driven
(``GPL_TIMING_DRIVEN``, ``GPL_ROUTABILITY_DRIVEN``) at a target density of
0.55. The routability mode spreads the cells round the inner macro block,
whose pin edges and channels were the most crowded in the global routing of
run final-2. The placer sees a flat layer adjustment of 0.3
(``flow/fastroute.tcl``). The stronger adjustments for global routing are set
only in ``PRE_GLOBAL_ROUTE_TCL``, because the placer inflates cells to match
whatever adjustment it sees. The tracks are put on the cells' grid, 0.48 um in
x and 0.42 um in y, on Metal1 to Metal5 (``flow/tracks.tcl``). Signals route
on Metal2 to Metal5 (pins on Metal1), and nothing above Metal5 carries a
signal. Repair after placement keeps 20% slew and capacitance margins
(``SLEW_MARGIN``, ``CAP_MARGIN``), so that long nets are not left to the ECO.
Run placement-1 records the first placement.

Checks
------

``scripts/check_placed.tcl`` holds a placed database and ``flow/config.mk`` to
the floorplan and scan targets: aspect ratio, utilization (from 52% up to
70%), every instance placed, the nine macros, keep-outs (rows always, cells
once legal), channels of at least 40 um and a trunk channel of at least
100 um, each macro's orientation and pin edge (facing a band, never the core
edge or the trunk channel, CAP facing south, LIVE and NEXT facing each other),
pin sides by prefix, every chain traced from port to port on one clock with
the flop counts balanced, routing and pin layers, grid layers and supply pins,
and every supply pin connected. It exits non-zero on any failure.

Clock tree
----------

``flow/trunk.tcl`` builds the whole ``clk_smp`` tree before the tree builder
runs (``PRE_CTS_TCL``, through ``flow/cts_pre.tcl``). Positions are in core
coordinates, and the trunk plan gives the reasons.

* One ``sg13g2_buf_16`` sits at each tap on the trunk channel's centre line,
  at x = 150 (control), 715 (G_CAL), 1,400 (G_LOOKUP) and 2,300 um (G_MAIN and
  G_PEAK), with no repeater between them. The middle tap stands west of the
  channel crossing, which is free of cells.
* Each gate is moved to its planned position, with its enable flop 12 um to
  the west, and takes its tap's clock directly.
* The registers under each gate, and the ungated ones, are cut into parts that
  never span a macro: by placement band first, then by halves of the box, to
  at most 300 registers and 600 um. Small parts join a neighbour where the
  joint box stays clear of macros.
* Every seven parts share a hub beside the gate or tap (control parts west of
  x = 1,100 um take the first tap, the rest the middle one). Each part has a
  feed buffer beside the hub, and its delay stages and root stand at the
  centre of its box. Gated parts have two stages and control parts three.
  These are first guesses, which the balance replaces after global routing.
* Each part's tree is built here in groups of at most eight, by band and by
  halves, with a group over 200 um halved again, and one ``sg13g2_buf_16`` at
  each group's centre, level by level.
* The DAC output flops hang on a spur of two stages behind a feed buffer, with
  one level of buffers built the same way. Each macro gets an
  ``sg13g2_buf_16`` at its clock pins, fed from spur buffers beside its gate.

The tree builder gets only ``clk_obs`` (``-clk_nets``), with clusters of 8 for
the kit's fanout limit and 200 um between buffers. Its own spacing rule is off
(``-apply_ndr none``), so the rule of ``flow/global_route_pre.tcl`` is the only
one on clock routes. ``flow/cts_post.tcl`` puts every root back at its place,
splits any clock net that still has more than eight loads, sets
``::clock_tree_built`` and reads the SDC again (``PIPIT_SDC``), so that the
port budgets take the tree's mean arrival. It ends with the leaf report of
``flow/clock_leaves.tcl`` and stops when a leaf net's pins span a macro. A
leaf whose box reaches less than the 10 um macro halo into a macro's corner
is printed and let pass: legalization after the tree can move a flop a few um
round the corner across the band edge that the parts were cut by, and its wire
skirts the corner in the halo (3.8 x 81.7 um in run release-1.3).

Timing is repaired for setup only at this step, with a 0.25 ns margin
(``SETUP_SLACK_MARGIN``). Extracted routes read setup about 0.5 ns worse than
the flow's estimate on the long detoured nets of run final-2. The clock nets
are estimated on Metal4 (``set_wire_rc -clock -layer Metal4``), because the
trunk and upper tree nets are routed there at double width, and the platform's
clock wire read the trunk 0.6 ns slow. Hold waits for global routing, since
hold cells put in against this tree's arrivals were left on setup paths once
the branches moved (run final-2).

The scan enable tree is rebuilt in the same hook (``flow/scan_enable.tcl``).
``repair_design`` drives the scan enable pins through ``sg13g2_buf_1`` with
slews up to 1.7 ns, so the hook removes that tree and builds one from the pins
up: groups of at most eight pins by location, with ``sg13g2_buf_2`` at the
leaves and larger buffers above.

Global routing
--------------

``flow/global_route_pre.tcl`` holds back capacity (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15) and gives clock nets Metal4 and Metal5. Every clock
net whose loads are only buffers, delay cells, gates or inverters (the
trunk and the upper tree levels) gets the rule ``clock_upper``, with double
width on Metal4 and Metal5 and double spacing on Metal2 to Metal5, so that it
runs straight over the crowded channels rather than round them. Run final-2
routed such nets up to 4.6 times their estimate. Leaf nets keep the signal
layers.

The same script then gives each input port's net one antenna diode
(``sg13g2_antennanp``, ``flow/port_diodes.tcl``), placed at the pin's centre
and legalized to the nearest free sites, followed by ``global_connect`` and
``detailed_placement``. The abstract LEF carries no antenna values, so a chip's
router and antenna check see no gate behind the block's input pins; the diode
joins each input net on the block's own layers. A net that already has an
antenna cell gets none, so the ECO rounds, which source the same script,
add nothing. The step fails on an input port without a net.

``flow/global_route_post.tcl`` then works in this order:

1. Part balance (``flow/clock_balance.tcl``), at most four passes with
   incremental global routing. Each pass measures every register part of
   ``clk_smp`` with global-route parasitics and swaps each stage cell among
   ``sg13g2_buf_16``, ``sg13g2_buf_2`` and the three delay cells, so that every
   part lands on the latest part's earliest possible arrival. Stage delays
   measured in place replace the script's table, and each part keeps its own
   difference from the table. The DAC output spurs take the latest mean
   arrival that their output budget allows (1.75 ns at slow), and the other
   parts under G_MAIN and G_PEAK are balanced 0.25 ns after them.
2. Repair of slew, capacitance and fanout, then setup and hold, with
   global-route parasitics (``SKIP_INCREMENTAL_REPAIR`` leaves the flow's own
   repair out). The margins are 0.25 ns for setup, 0.1 ns for hold
   (``HOLD_SLACK_MARGIN``) and 20% for slew and capacitance.
3. Hold at the macro inputs (``flow/macro_hold.tcl``). The macros need up to
   1.07 ns of input hold at slow, and each pin still short gets delay cells of
   its own on its load pin, sized to the shortfall.
4. The skew window of the trunk plan is printed (``clock window``), the leaf
   report again, and the step stops when a clock pin exceeds 0.18 ns of slew
   at slow (120 ps at typical).

Detailed routing runs on Metal2 to Metal5 with the flow's antenna repair. The
rows are then filled with plain fill cells, since the kit's decap cells break
M1.b.

ECO
---

The flow's repair works on estimated parasitics, and the extraction finds long
nets that it has not seen, such as cells that the placer put across a macro
row from their loads. ``make flow-eco`` runs ``flow/eco.tcl`` three times on
the routed database, each round on the result of the one before (``base`` to
``eco``, ``eco`` to ``eco2``, then ``eco2`` to ``eco3``), and ORFS then writes
each variant's final report, database and GDS. Sign-off reads ``eco3``. Each
round routes every net again, which moves a few nets that the round did not
repair, so each later round mends what the one before moved. In run
release-1.3 the second round's route left one SRAM address net 2% over its
slew limit (``u_rec_iq`` ``B_ADDR[6]``, 0.607 ns against 0.595 ns at slow),
and the third round buffered it.

Each round:

* loads both corners, extracts with the kit's rules and scales the
  capacitance by 1.12 at slow and 0.88 at fast, as sign-off does
* records every cell's master, place and orientation, and every clock net's
  pins with the cells of the tree on it
* repairs slew and capacitance with 10% margins, and puts an ``sg13g2_buf_8``
  beside the driver of every signal net still over a limit
* repairs setup with a 0.2 ns margin, then hold with 0.1 ns, and then the
  macro inputs
* adds the shift mode's output hold to the DAC ports and repairs it to
  0.03 ns: shift mode counts every output from the registers' mean clock
  arrival, the functional view counts the DAC ports from the clock pin, and
  the DAC output flops take the earliest clock, so no other step sees it
  (``dac_valid`` -0.004 ns at fast in run release-1.3's first sign-off)
* stops if any clock net has gained, lost or changed a pin or a tree cell,
  since the tree is final after its own step
* locks every cell whose master is unchanged while the new and resized ones
  are legalized, so that nothing else moves
* removes the wires of every signal and clock net and routes them all again
  along their global routes. A detailed route that kept the other nets' wires
  ended with 300,000 shorts and spacing faults (run closure-1).
* repairs antennas, fills, and writes the fill stage of its variant

The hold margin covers the reroute. In run release-1 the reroute moved
repaired hold endpoints by at most 7 ps where the round left their clock as it
was. The five endpoints that it moved by 40 to 105 ps all had a clock buffer
of the same round in their capture clock, timed without parasitics on its new
net, which is why the ECO no longer touches clock nets.

Clock figures are judged on extracted parasitics. ``make clocks`` reads the
sign-off run's SPEF of each corner, and ``flow-clock`` reads the database's
own routes or a SPEF (``CLOCK_SPEF``). The first clock reports read
``route.guide`` before estimating global-route parasitics, which drops the
routes held in the database, and every arrival came out 0.4 to 1.0 ns early
(run route-1).

Release 1.2: lane-exchange ECO
------------------------------

Release 1.2 added ``DAC_LANES`` as a functional ECO on release 1.1's
``eco2/6_final.odb`` (Pipit-DPD plan, Release 1.2), with the change in
``eco/lane_swap/`` as patches to the RTL, the model and the testbench.
Release 1.3 takes the exchange into ``rtl/`` and builds one layout from it, so
the ECO and its targets below run at commit 324cb11, where ``rtl/`` is
release 1.1's. They stay in the tree outside ``make signoff`` and CI.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - does
   * - ``lane-swap-copy``
     - ``scripts/eco_copy.sh lane_swap``: copies ``rtl/``, ``model/`` and
       ``tb/`` to ``build/lane_swap/src``, applies every patch and writes the
       copy's ``design.json``
   * - ``lane-swap-synth``
     - ORFS synthesis of the patched RTL with the base's settings, in
       ``build/lane_swap/flow``
   * - ``flow-lane-swap``
     - the patch (``flow/eco_cones.py``), the ECO (``flow/eco_functional.tcl``)
       into the variant ``lane_swap``, then its final report and GDS
   * - ``lane-swap-bench``, ``lane-swap-function``
     - the sign-off's function checks on the patched copy
   * - ``lane-swap-views``, ``lane-swap-signoff``, ``lane-swap-checks``
     - hand-off views of the ECO database, its whole ``signoff run``, and the
       four-state, gate, scan shift and clock checks on it

The patch
~~~~~~~~~

``flow/eco_cones.py`` compares the synthesized netlists of release 1.1 and of
the patched RTL. Synthesis maps unchanged logic afresh (even ``pipit_lms``
and the peaking table path, whose RTL did not change, came out with a few
gates more or less), so gate structure alone would mark 368 registers as
changed and copy 4,371 gates. Registers are therefore compared by function:

* Modules whose RTL is unchanged keep every register, and their outputs are
  the same signals in both netlists.
* The two changed modules with logic of their own, the configuration and the
  drive output flops, are compared with Yosys (``equiv_make``,
  ``equiv_simple``, ``equiv_induct``), which proves the next state of each
  register equal with the registers equal. A register that fails is changed.
* The control unit, the drives and the top only pass the select through and
  are compared by structure.

For each changed input the cone of the new netlist is copied, down to the first
net that release 1.1's netlist holds. An old net is named by its driver's pin
and the register and macro pins that it feeds, since those keep their names in
the routed database, and the ECO takes the one of them nearest to the new
cell. The patch of this release (``build/lane_swap/patch/report.txt``) holds
the 2 new flops, 67 changed register inputs (the 64 DAC data flops, bits 1:0
of the first status word and its error flag) and 328 gates, and reuses 109
old nets. This is the plan's expectation exactly.

The ECO
~~~~~~~

``flow/eco_functional.tcl`` reads the patch and the routed database and:

* records every net's pins, every cell and the fill, and removes the fill
* creates the new flops under their register names, as scan flops, and the
  gates as ``eco_lane_swap_N``, and connects them
* reconnects the changed register inputs and removes the start gates that
  are left without a load, back through their inputs
* gives a start net that the new loads would take past a fanout of 8 one new
  buffer, which drives those loads (three ``s0_packet_i`` bits in this
  release), since a start net keeps its driver
* places each new cell at the centre of the cells it connects to and legalizes
  with every start cell locked, so no start cell moves
* repairs slew, capacitance and fanout of the new nets with every start cell
  and net held (``setDoNotTouch``), takes the wires off the nets whose pins
  changed, routes only those in a scratch session that holds every other
  wire (The route, below), and extracts a written copy of the database in an
  OpenROAD session of its own (``flow/eco_extract.tcl``)
* repairs setup (0.05 ns margin) and hold (0.03 ns) on the extracted
  parasitics, again with the start held, so only new paths change. Start
  paths keep their release 1.1 slack, which lies above these margins. The nets
  that this round changed are routed in the same way, and the result is
  extracted.
* puts back every start fill cell that no new cell covers, fills the gaps
  that removed fill and removed gates leave beside the new cells, and stops
  if a clock net changed beyond the leaves that took the new flops

Decisions on the new flops:

* Clock: each flop joins the leaf net of the control clock nearest to the
  gate that drives its input, among those with fewer than 8 sinks (the kit's
  fanout limit), and sits at the centre of that leaf's flops, so that its
  clock arrives as theirs does. Its input cone is the deep path (the packet
  decode), while its output fans out only through buffers. The tree's buffers,
  gates and trunk are unchanged; [frozen] lists the two leaves' new sinks.
* Reset and scan enable: the nearest reset net of the synchronizer's tree and
  the nearest scan-enable net, searched over the whole block, that have fewer
  than 8 loads (every such net on the flops' own leaves had 8).
* Scan: each flop enters that neighbour's chain just ahead of it, so every
  register stays scannable and one clk_smp chain grows by each flop; ``make
  lane-swap-checks`` traces and shifts the chains of the ECO database.

Two faults came from OpenROAD and not from the patch. ``extract_parasitics``
rewrites the wires of the session that it runs in: in run lane-swap-2 a route
that the router had left with no violation read 1,932 faults in a 100 um box
of OpenROAD's own checker after the extraction, and sign-off found about 9,800
minimum-area faults, most on signal nets. The ECO therefore extracts a written
copy in a session of its own; the SPEF is the same. The detailed router, for
its part, does not hand back the wires that it reads in its own session: with
only the 495 changed nets' wires taken off, the route was clean by the
router's count, but sign-off found 74 clock nets open at a buffer's input and
147 minimum-area faults on clock routes whose pins had not changed (runs
lane-swap-1 and lane-swap-2), and with every net routed again 11,003 nets came
out with new wires (release 1.2).

The route
~~~~~~~~~

Release 1.2.1 routes as the sign-off command's help gives it for holding
wires (``signoff help closing``, ECOs). Each round of the ECO:

* takes the wires off the nets whose pins it changed, writes its database as
  DEF and lists those nets
* starts ``flow/eco_route.py`` in a scratch OpenROAD session, which reads the
  DEF (the router stops on a database read from .odb in this use) and makes
  every other signal and clock net a special net, each shape of its wire a
  fixed special wire, read from the database at the index of the segment's
  end point so that widths and extensions are as the router wrote them. A
  wire with an operation that the copy does not know stops the ECO.
* routes the listed nets there (global route, then 20 iterations of the
  detailed router in an attempt that may release nets, 64 in the last), and
  repairs antennas in the same session
* where the router leaves faults against held wires, lists the held nets
  among the faults' sources; the ECO's session takes their wires off too and
  the round is routed again with them, at most four attempts. Against fixed
  wires the router's faults stop falling after about 15 iterations (run
  splice-1: 1,057 after the first, 218 after 14, 221 after 39), mostly
  Metal2 shorts and spacing at the pins of new cells, which sit in former
  fill sites under held Metal2 wires.
* checks that no start cell moved and that only listed nets carry wires,
  and writes the routed nets' wires and any antenna diodes as wire-encoder
  calls (``eco_wire``, ``eco_cell``), which the ECO's session replays onto its
  own database. No other wire of that database is touched, and the clock
  routes of unchanged clock nets are those of release 1.1.

After the ECO, ``flow/eco_wires.py`` compares every signal and clock net's
wire in the ECO database with release 1.1's, opcode for opcode, and fails if
a net that the ECO did not route has a changed wire. The ECO logs each step's
wall time in ``step_times.txt`` of its reports.
