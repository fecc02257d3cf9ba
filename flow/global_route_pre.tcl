# GLOBAL ROUTING CAPACITY
# Metal2 carries the pin access of every row, so it is held back the most. The placer never sees these
# figures, because it would inflate the cells to match them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CLOCK ROUTES
# The trunk and the upper tree levels drive only clock buffers and gates. They are held to Metal4 and
# Metal5 at double width and spacing, so that they run straight over the crowded channels rather than
# round them (run final-2 routed tree nets up to 4.6 times their estimate). Leaf nets keep the signal
# layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_upper] eq "NULL"} {
  create_ndr -name clock_upper -spacing {Metal2:Metal5 *2} -width {Metal4:Metal5 *2}
}
set upper_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set upper 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate|slgcp|inv)} $master]} {
      set upper 0
      break
    }
  }
  if {$upper} {
    assign_ndr -ndr clock_upper -net [$net getName]
    incr upper_nets
  }
}
puts "clock routes: $upper_nets upper tree nets at double width and spacing"

# ANTENNA DIODES AT THE INPUT PORTS
# One diode on each input port's net, at its pin, before the first global route (flow/port_diodes.tcl).
# In the ECO rounds every port already has one, and nothing is added.
source $::env(FLOW_SCRIPTS)/port_diodes.tcl
port_diodes
