# TEST-MODE RESET PULSE OF A ROUTED DATABASE AT THE SLOW CORNER
# With scan_mode at 1 each reset port clears its domain's registers directly through the reset tree.
# For each port this prints, over the reset pins that it reaches, the worst falling slew, the kit's
# minimum low pulse width of each flop at its own slew (linear in the Liberty table), how much the
# tree shortens a low pulse (the fall's delay less the rise's, both late, since one path carries
# both edges), and the sum of the two, which is the shortest low time at the port that every flop sees
# as a full clear. A report: it judges nothing, and stops if a port reaches no reset pin or a pin has
# no arrival or a flop no table. Environment: TIMING_DB, TIMING_SDC (shift mode), TIMING_SPEF (empty
# for the placement estimate), FLOW_HOME, PDK_ROOT.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $cell_lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {$::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# MINIMUM PULSE WIDTH TABLES
# The low pulse at RESET_B is the fall_constraint of its min_pulse_width arc, indexed by that pin's
# transition
proc reset_pulse_table {text cell} {
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    utl::error FLW 80 "no cell $cell in $::cell_lib"
  }
  set end [string first "  cell (" $text [expr {$start + 10}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {related_pin : "RESET_B";\s*timing_type : min_pulse_width;\s*fall_constraint \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*values \( \\\s*"([^"]*)"} \
      $body -> index values]} {
    utl::error FLW 81 "no RESET_B minimum pulse width in $cell"
  }
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc reset_pulse_width {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set handle [open $cell_lib]
set liberty [read $handle]
close $handle
set tables {}

# PORTS
# The shift constraints bound each port's arrival; the tree's delays are the pins' arrivals less those
# at the port's input buffer
puts "TEST-MODE RESET PULSE, slow corner (ns)"
sta::worst_slack -max
foreach port {rst_smp_n rst_obs_n} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    if {![string match sg13g2_antenna* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 83 "$port drives [llength $loads] pins besides antenna diodes, not its one input buffer"
  }
  set port_fall [get_property $loads arrival_max_fall]
  set port_rise [get_property $loads arrival_max_rise]
  if {![string is double -strict $port_fall] || ![string is double -strict $port_rise]} {
    utl::error FLW 84 "$port has no arrival in $::env(TIMING_SDC)"
  }
  set pins 0
  set untimed 0
  set worst_slew 0.0
  set worst_width 0.0
  set worst_shrink -1e9
  set worst_need 0.0
  set worst_pin ""
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
    if {[get_property $pin lib_pin_name] ne "RESET_B"} {
      continue
    }
    set fall [get_property $pin arrival_max_fall]
    set rise [get_property $pin arrival_max_rise]
    if {![regexp {^-?[0-9.]+$} $fall] || ![regexp {^-?[0-9.]+$} $rise]} {
      incr untimed
      continue
    }
    set fall [expr {$fall - $port_fall}]
    set rise [expr {$rise - $port_rise}]
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {![dict exists $tables $cell]} {
      dict set tables $cell [reset_pulse_table $liberty $cell]
    }
    set slew [get_property $pin slew_max_fall]
    set width [reset_pulse_width [dict get $tables $cell] $slew]
    set shrink [expr {$fall - $rise}]
    set need [expr {$width + max($shrink, 0.0)}]
    incr pins
    set worst_slew [expr {max($worst_slew, $slew)}]
    set worst_width [expr {max($worst_width, $width)}]
    set worst_shrink [expr {max($worst_shrink, $shrink)}]
    if {$need > $worst_need} {
      set worst_need $need
      set worst_pin [get_full_name $pin]
    }
  }
  if {$pins == 0 || $untimed > 0} {
    utl::error FLW 82 "$port reaches $pins reset pins with both arrivals and $untimed without"
  }
  puts [format "  %-10s %5d reset pins, worst fall slew %.3f, pulse width %.3f, tree shrink %.3f, low time needed %.3f at %s" \
    $port $pins $worst_slew $worst_width $worst_shrink $worst_need $worst_pin]
}
