# TIMING AND ELECTRICAL ECO ON THE ROUTED DATABASE
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# The flow's view of the SDC: scan_en and scan_mode stay free, so shift paths are repaired too
set ::env(PIPIT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(PIPIT_SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl

# EXTRACTED PARASITICS
# The kit's rules hold one process corner. Sign-off scales its capacitance by 1.12 at slow and 0.88 at
# fast, and so do the copies read here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(ECO_REPORTS)/eco_before
write_spef $spef.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec awk -v factor=$factor -f $::env(FLOW_SCRIPTS)/spef_scale.awk $spef.spef > ${spef}_$corner.spef
  read_spef -corner $corner ${spef}_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Pins on each clock net, with the cell of each buffer, delay cell and gate of the tree. A register
# on a clock net may still be resized by the repair.
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        list [$iterm getName] [expr {[regexp {^sg13g2_(buf|dlygate|slgcp|inv)} $master] ? $master : ""}]
      }]]
    }
  }
  return $nets
}

# REPAIR
# Each cell's master and place before the repair, so that only what the repair touched is routed again
remove_fillers
set cells_before {}
set clocks_before [clock_nets]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose

# LONG NETS
# repair_design judges its own buffering with wire-load models (EST-0027), and leaves long detoured nets
# from small cells over the limits (an xor2_1 into 327 fF, 4.2 ns of slew). Each net that still breaks
# the slew or capacitance limit gets a strong buffer beside its driver.
with_output_to_variable violations {
  report_check_types -max_slew -max_capacitance -violators
}
set long_nets {}
foreach line [split $violations "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1} {
    dict set long_nets [get_full_name $net] $net
  }
}
set index 0
dict for {name net} $long_nets {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_drive_$index -net_name eco_drive_net_$index \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}
puts "eco: $index long nets buffered"

# The reroute that follows moved repaired hold endpoints by at most 7 ps where their clock was left as
# it was (run release-1, fast corner), so 0.1 ns of hold margin covers it
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
source $::env(FLOW_SCRIPTS)/macro_hold.tcl
set ::env(HOLD_SLACK_MARGIN) 0.1
macro_hold_repair ""

# DAC PORTS IN SHIFT MODE
# Shift mode holds every output from the registers' mean clock arrival, the DAC ports too, while the
# functional view counts the DAC ports from the clock pin. The DAC output flops take the earliest
# clock, so the shift hold is the tighter one there, and the functional view never sees it (dac_valid
# -0.004 ns at fast in run release-1.3's first sign-off). The shift check is added for these ports
# alone and repaired to a small margin, because every picosecond added there comes off the DAC
# ports' setup at slow.
set_output_delay {*}[at_mean_arrival clk_smp] -min 0.0 -add_delay [get_ports {dac_main_* dac_peak_* dac_valid}]
repair_timing -hold -hold_margin 0.03 -verbose

# CLOCK NETS UNCHANGED
# The clock tree is final after its own stage. A repair that added, removed or resized a cell on a
# clock net is a fault of the tree, to be mended where the tree is built, so the round stops here.
set clock_changes {}
set clocks_after [clock_nets]
dict for {name pins} $clocks_after {
  if {![dict exists $clocks_before $name] || [dict get $clocks_before $name] ne $pins} {
    lappend clock_changes $name
  }
}
dict for {name pins} $clocks_before {
  if {![dict exists $clocks_after $name]} {
    lappend clock_changes $name
  }
}
if {[llength $clock_changes] > 0} {
  utl::error FLW 40 "eco: [llength $clock_changes] clock nets changed: [lrange $clock_changes 0 9]"
}
puts "eco: [dict size $clocks_after] clock nets unchanged"

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked while the new and resized ones are legalized, so that nothing else moves
set unlocked {}
foreach inst [$block getInsts] {
  set before [expr {[dict exists $cells_before [$inst getName]] ? [dict get $cells_before [$inst getName]] : {}}]
  if {[llength $before] > 0 && [lindex $before 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every signal and clock net is routed again along its global route. The first detailed route reaches
# the macros' and the ports' off-grid pins with short diagonal jumpers, which it writes but cannot
# read back (DRT-1010), and a detailed route that kept the other nets' wires ended with 300,000
# shorts and spacing faults (run closure-1), so no wire is kept. Only new and resized cells moved.
set touched 0
foreach inst [$block getInsts] {
  set before [expr {[dict exists $cells_before [$inst getName]] ? [dict get $cells_before [$inst getName]] : {}}]
  if {[llength $before] == 0 || $before ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr touched
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $touched cells new, resized or moved; $rerouted nets to route again"
global_route -end_incremental

# DETAILED ROUTING AND ANTENNAS
set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
