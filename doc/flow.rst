Implementation flow
===================

``pipit_dpd`` is built with OpenROAD-flow-scripts from ``$FLOW_HOME``, with the
project's own settings in ``flow/config.mk`` and its own floorplan, macro, pin,
scan and grid steps as hook scripts in ``flow/``. The scripts find every object
by query (macros by master and instance name, ports by prefix, flops by their
scan pin), so they follow the RTL without lists of full paths. This note covers
synthesis through the ECO on the routed block. Constraints are in
``constraints/`` and the clock trunk in the trunk plan.

Running it
----------

Every target runs from the repository root as ``make -f flow/flow.mk TARGET``.
ORFS works in ``build/flow`` (``WORK_HOME``), and each step saves its database
under ``build/flow/results/ihp-sg13g2/pipit_dpd/base``, so a step can be run
again from the database before it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - does
   * - ``flow-synth``
     - Yosys synthesis and the cell count by unit
       (``reports/.../synth_cells_by_unit.txt``)
   * - ``flow-floorplan``
     - core, pins, macros, rows, scan flops and power grid
   * - ``flow-global-place``
     - global placement and scan stitching (``3_3_place_gp.odb``)
   * - ``flow-place``
     - repair and detailed placement (``3_place.odb``)
   * - ``flow-redo-STEP``
     - one ORFS step again, e.g. ``flow-redo-3_3_place_gp``
   * - ``flow-cts``
     - scan enable tree, clock trunk and tree, timing repair (``4_cts.odb``)
   * - ``flow-grt``
     - global route with repair (``5_1_grt.odb``)
   * - ``flow-route``, ``flow-final``
     - detailed routing and fill (``5_route.odb``), then the final report and
       GDS (``6_final.*``)
   * - ``flow-eco``
     - two rounds of repair of the routed block against its extraction, each
       routed again, into the variants ``eco`` and ``eco2``
       (``results/.../eco2/6_final.*`` is what sign-off reads)
   * - ``flow-clock``
     - clock arrivals per branch, skew and timing of ``CLOCK_DB`` (the global
       route by default, ``TIMING_SPEF`` for a routed one), one OpenROAD run a
       corner, into ``reports/clock_*``
   * - ``flow-check``
     - ``scripts/check_placed.tcl`` on ``CHECK_DB`` (the global placement by
       default)
   * - ``flow-timing``
     - worst paths of ``3_place.odb`` at the slow corner
   * - ``flow-ci``
     - ``flow-global-place`` then ``flow-check``, the CI part

``NUM_CORES`` defaults to 4 and is given on the command line (CI uses
``NUM_CORES=8``). The flow exports ``PIPIT_FLOW``, which the functional SDC
reads (see Constraints).

Synthesis
---------

Synthesis reads the SystemVerilog through ``read_slang`` at the slow corner
(``LIB_FILES`` is the slow list), and the flow carries both corners
(``CORNERS = slow fast``, each with the SRAM's own view) from then on. On this
kit ABC's delay script gives slow logic, so ``ABC_AREA = 1`` is used (its
script still maps for delay). ABC leaves about as many buffers as logic cells,
and ``REMOVE_ABC_BUFFERS = 1`` takes them out before the floorplan, so cells
and area are counted without them. ``SYNTH_HIERARCHICAL = 1`` keeps every
module, which gives the count by unit and keeps register names for
equivalence. The clock gates are kit cells instantiated in
``pipit_clock_gate`` and pass through untouched, and the synchronizer flops
keep their ``first_stage`` names.

The first synthesis of the full RTL at N = 12 gave the counts below (cells
without buffers, area in um2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - area
     - plan
   * - ``u_input``, ``u_clock_control``, ``u_control`` (own logic),
       ``u_control/u_config``, resets
     - 1,244
     - 22,689
     - 2,600
   * - ``u_vector``, ``u_bin_map``
     - 5,002
     - 73,627
     - 3,800
   * - ``u_main_table``, ``u_peak_table``, ``u_main_interp``,
       ``u_peak_interp``
     - 5,076
     - 75,117
     - 4,000
   * - ``u_main_drive``, ``u_peak_drive``
     - 12,578
     - 169,389
     - 8,500
   * - ``u_control/u_capture``, ``u_control/u_records``, ``u_control/u_cal``
     - 1,214
     - 24,626
     - 800
   * - ``u_control/u_filter``
     - 5,972
     - 68,837
     - 3,000
   * - ``u_control/u_correlator``
     - 5,436
     - 63,626
     - 3,000
   * - ``u_control/u_lms``
     - 8,695
     - 113,649
     - 5,600
   * - total
     - 45,217
     - 611,556
     - 31,300

The block is 37% above the planned 33,000 cells. The fractional-delay filter
and the correlator are each about twice their budget, so lowering N alone
(about 1,000 cells an iteration) cannot bring it back.

Floorplan
---------

The core is sized from the synthesized area by ``flow/floorplan.tcl`` before
ORFS initializes the floorplan:

* standard cells 611,556 um2 (without ABC's buffers) and nine macros of
  685.49 x 219.77 um (1,355,851 um2) give 1,967,407 um2;
* at 52% starting utilization that is a core of 3.78 mm2;
* as a 1.6:1 rectangle on the row grid (0.48 x 3.78 um sites) the core is
  2,460.48 x 1,538.46 um, with 10.08 um (x) and 11.34 um (y) of die margin for
  the pins, so the die is 2,480.64 x 1,561.14 um.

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
     - 756.00 / 1,501.44, 1,330.03
     - north core edge, pins south into the main LMS and lookup bands
   * - REC_IQ, M_NEXT
     - MX
     - 756.00 / 1,501.44, 835.57
     - above the trunk channel, pins north into the same bands
   * - REC_POL, P_NEXT
     - R0
     - 756.00 / 1,501.44, 505.80
     - below the trunk channel, pins south into the peak bands
   * - P_UPD, P_LIVE
     - MX
     - 756.00 / 1,501.44, 11.34
     - south core edge, pins north
   * - CAP
     - R0
     - 10.08, 91.34
     - west column over the 80 um obs band, pins south

Columns are 60 um apart (west channel and middle channel), and the drive
column at the east edge keeps the remaining 284 um. The trunk channel at
mid-height is 110 um. The lookup and LMS bands between facing rows are
274.7 um high. Rows are cut 10 um back from every macro edge
(``MACRO_PLACE_HALO``), which leaves the read flops close to the pins while
keeping the pin access free.

Pins
----

``flow/floorplan_post.tcl`` places every pin on the cells' track grid, 4.2 um
apart, Metal3 on the west and east edges and Metal2 on the north and south.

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
  count, and chain 7 takes the ``clk_obs`` flops;
* each chain runs south along the west half of its strip and back north along
  the east half, so both ends are near the north edge;
* a chain never ends on a synchronizer's first stage (the last two flops are
  swapped when it would);
* ``scan_in`` and ``scan_out`` each get an ``sg13g2_buf_4`` at the chain end,
  and the tie cell that held ``scan_out`` low in the RTL is removed.

The first placement gave seven ``clk_smp`` chains of 684 flops and a
``clk_obs`` chain of 59.

Placement
---------

Global placement is timing-driven (``GPL_TIMING_DRIVEN = 1``), without the
routability mode, at a target density of 0.55. The placer sees a flat layer
adjustment of 0.3 (``flow/fastroute.tcl``). The stronger adjustments for global
routing (0.65 on Metal2, 0.5 on Metal3, 0.15 above) are set only in
``PRE_GLOBAL_ROUTE_TCL``, because the placer inflates cells to match whatever
adjustment it sees. The tracks are put on the cells' grid, 0.48 um in x and
0.42 um in y, on Metal1 to Metal5 (``flow/tracks.tcl``). Signals route on
Metal2 to Metal5 (pins on Metal1), and nothing above Metal5 carries a signal.

Checks
------

``scripts/check_placed.tcl`` holds a placed database and ``flow/config.mk`` to
the floorplan and scan targets: aspect ratio, utilization (from 52% up to
70%), every instance placed, the nine macros, keep-outs (rows always, cells
once legal), channels of 40 um and the 100 um trunk channel, each macro's
orientation and pin edge (facing a band, never the core edge or the trunk
channel, CAP facing south, LIVE and NEXT facing each other), pin sides by
prefix, every chain traced from port to port on one clock with the flop
counts balanced, routing and pin layers, grid layers and supply pins, and
every supply pin connected. It exits non-zero on any failure.

First placement
---------------

The full RTL at N = 12 ran through detailed placement on 4 threads in about
6 minutes. Synthesis through global placement and the check (the CI part)
take 3 minutes 53 seconds from a clean build.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - step
     - time (s)
   * - synthesis (Yosys)
     - 46
   * - floorplan, pins
     - 16
   * - macros, rows, scan flops, grid
     - 4
   * - global placement with scan stitching
     - 108
   * - repair
     - 63
   * - detailed placement
     - 80

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - after detailed placement
   * - utilization (cells and macros over the core)
     - 55.2% (cells 734,057 um2)
   * - global placement overflow
     - 0.099
   * - setup WNS / TNS, slow, ideal clocks, functional SDC
     - +0.03 ns / 0 ns
   * - worst setup endpoints
     - fractional-delay filter sums, record read registers (REC_IQ read
       path), ``main_write_word``
   * - hold, slow, ideal clocks
     - SRAM ``A_DIN`` inputs up to -0.59 ns (the macros' input hold, left to
       the clock plan and the delay cells)

These figures rest on placement parasitics and ideal clocks, so the clock
tree and extraction will move them. The ORFS reports show a WNS of -3.85 ns,
because the flow leaves ``scan_en`` and ``scan_mode`` free: the scan enable
reaches 4,847 flops through an unsized ``sg13g2_buf_1`` tree that
``repair_design`` built, and timing repair only runs after the clock tree.
``make -f flow/flow.mk flow-timing`` gives the functional view above.

Clock tree
----------

The ``clk_smp`` trunk, the gates and the branch roots are built by
``flow/trunk.tcl`` before the tree builder runs (``PRE_CTS_TCL``, through
``flow/cts_pre.tcl``):

* one ``sg13g2_buf_16`` sits at each tap on the channel's centre line, at
  x = 150 (control), 715 (G_CAL), 1,461 (G_LOOKUP) and 2,300 um (G_MAIN and
  G_PEAK), with a repeater at 1,090 um;
* each gate is moved to its planned position, with its enable flop 12 um to
  the west, and takes its tap's clock directly;
* the ungated registers west of x = 1,100 um hang on a control branch from the
  first tap and the others on one from the middle tap, each behind a few
  ``sg13g2_dlygate4sd1_1`` that bring it up to the gated branches;
* under each gate the registers are cut into parts by halves of their box (at
  most 300 registers under G_CAL and G_LOOKUP, 500 under the drives), and each
  part gets its own root ``sg13g2_buf_16`` beside the gate, behind a hub
  buffer where there are more than four parts;
* the macro clocks of G_CAL and G_LOOKUP take an early spur from the gate, and
  the DAC output flops a root at their centre with one level of cluster
  buffers, built here rather than by the tree builder.

``flow/trunk.tcl`` appends the branch nets to ``CTS_ARGS`` (``-clk_nets``), so
the tree builder buffers only those, with clusters of 8 for the kit's fanout
limit and 200 um between buffers. The tree builder moves the root of each net
it is given to the centre of the net's sinks, which left a gate driving a few
hundred um of wire. ``flow/cts_post.tcl`` therefore puts every root back
beside its gate, splits any clock net that still has more than eight loads,
sets ``::clock_tree_built``, reads the SDC again (``PIPIT_SDC``) so that the
port budgets take the tree's mean arrival, repairs setup and hold with a hold
margin of 0.1 ns, and gives each SRAM input that is still short of hold its own
delay cells (``flow/macro_hold.tcl``). The last step runs again after global
routing (``flow/global_route_post.tcl``).

The scan enable tree is rebuilt in the same hook (``flow/scan_enable.tcl``).
Placement leaves ``scan_en`` free with the west port budget, and
``repair_design`` drove its 4,851 pins through 871 ``sg13g2_buf_1`` with slews
up to 1.7 ns. The hook removes that tree and builds one from the pins up:
groups of at most eight pins by location, with ``sg13g2_buf_2`` at the leaves
and larger buffers above.

Clock figures are judged on extracted parasitics. The first reports of the
tree read ``route.guide`` before estimating global-route parasitics, and
``read_guides`` drops the routes held in the database, so the trunk's nets
read a tenth of their wire capacitance and every arrival came out 0.4 to
1.0 ns early (runs/route-1.rst). ``make clocks`` and ``flow-clock`` now read
the database's own routes or a SPEF.

Routing and ECO
---------------

Global routing uses the layer adjustments of ``flow/global_route_pre.tcl``
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), and detailed routing runs
on Metal2 to Metal5 with the flow's antenna repair. The rows are then filled
with plain fill cells, since the kit's decap cells break M1.b.

The flow's own repair works on estimated parasitics, and the extraction found
long nets that it had not seen: cells that the placer put across a macro row
from their loads, routed round it (an ``xor2_1`` into 327 fF with 4.2 ns of
slew). ``make flow-eco`` (``flow/eco.tcl``) therefore repairs the routed
database against its own extraction, in two rounds. Each round loads both
corners, extracts with the kit's rules and scales the capacitance by 1.12 and
0.88 as sign-off does, repairs slew and capacitance, puts a strong buffer
beside the driver of every net still over a limit, buffers each clock net on
which a register's clock pin sees more than 0.22 ns of slew at slow (sign-off
holds clock pins to 150 ps at typical), repairs setup and then hold with
0.05 ns margins, mends the SRAM inputs, legalizes, removes every wire and
routes again along the guides (buffers on a routed net leave diagonal jumpers
that the detailed router refuses), repairs antennas, fills, and writes the
result as the fill stage of its variant, ``eco`` and then ``eco2``. ORFS then
writes that variant's final report, database and GDS, and sign-off reads
``eco2``. The second round mends what the first round's routing moved. Hold,
electrical and clock slew shrink from round to round, but the full reroute
also moves the worst setup paths (runs/final-2.rst).
