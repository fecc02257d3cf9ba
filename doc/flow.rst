Implementation flow
===================

``pipit_dpd`` is built with OpenROAD-flow-scripts from ``$FLOW_HOME``, with the
project's own settings in ``flow/config.mk`` and its own floorplan, macro, pin,
scan and grid steps as hook scripts in ``flow/``. The scripts find every object
by query (macros by master and instance name, ports by prefix, flops by their
scan pin), so they follow the RTL without lists of full paths. This note covers
synthesis through detailed placement. Constraints are in ``constraints/`` and
the clock trunk in the trunk plan.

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
