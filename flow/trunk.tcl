# CLOCK TRUNK OF CLK_SMP
# Builds the trunk, the taps and the branch roots of the trunk plan by hand, before the tree builder
# sees the design. Positions are core coordinates in um. The tree builder later gets only the branch
# nets (CTS_ARGS -clk_nets), so the trunk and the gates stay where they are put here.

proc clock_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  list [expr {[$core xMin] + round($x * $dbu)}] [expr {[$core yMin] + round($y * $dbu)}]
}

proc clock_place {inst x y} {
  $inst setLocation {*}[clock_point $x $y]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block [string map {clock_ clk_} $name]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  clock_place $inst $x $y
  return $output
}

# A branch root with its delay stages, which set the branch's arrival against the other branches
proc clock_branch {name stages input x y} {
  set net $input
  set index 0
  foreach master $stages {
    set net [clock_buffer ${name}_delay_$index $master $net [expr {$x + 6.0 * $index}] $y]
    incr index
  }
  return [clock_buffer $name sg13g2_buf_8 $net [expr {$x + 6.0 * $index}] $y]
}

proc clock_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# BRANCH DELAYS
# Delay stages ahead of each branch root, set from measured leaf arrivals to bring the two control
# branches up to the gated ones
set branch_stages {
  control_west {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  control_east {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  cal {}
  lookup {}
  main {}
  peak {}
}

# REGIONAL GATES AND ENABLE FLOPS
set gate_plan {
  cal    {715.0 769.2 1}
  lookup {1461.0 769.2 2}
  main   {2318.0 800.0 3}
  peak   {2318.0 738.0 3}
}
foreach {region plan} $gate_plan {
  lassign $plan x y tap
  set gate [$block findInst u_clock_control/u_gate_${region}/u_gate]
  clock_place $gate $x $y
  set enable_flop [[[$gate findITerm GATE] getNet] getFirstOutput]
  clock_place [$enable_flop getInst] [expr {$x - 12.0}] $y
}

# TRUNK
# One sg13g2_buf_16 at each tap on the channel's centre line (150, 715, 1461 and 2300 um). Buffers
# every 250 um put the drive column tap 0.5 ns later than this at slow, past the DAC flops' budget.
set trunk_y 772.0
set root_net [$block findNet clk_smp]
set control_sinks {}
set gate_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_pins $iterm
  } elseif {[$iterm getIoType] eq "INPUT"} {
    lappend control_sinks $iterm
  }
}
foreach iterm [concat $control_sinks $gate_pins] {
  $iterm disconnect
}
set trunk_nets {}
set net $root_net
set index 0
foreach x {150.0 715.0 1461.0 2300.0} {
  set net [clock_buffer clock_trunk_$index sg13g2_buf_16 $net $x $trunk_y]
  lappend trunk_nets $net
  incr index
}

# CONTROL BRANCH
# Ungated registers west of 1,100 um hang on the control tap; the rest, with the enable flops beside
# their gates, take a spur from the middle channel tap
set split [expr {[$core xMin] + round(1100.0 * $dbu)}]
set west_sinks {}
set east_sinks {}
foreach iterm $control_sinks {
  if {[lindex [[$iterm getInst] getLocation] 0] < $split} {
    lappend west_sinks $iterm
  } else {
    lappend east_sinks $iterm
  }
}
set west_net [clock_branch clock_control_west [dict get $branch_stages control_west] [lindex $trunk_nets 0] 150.0 [expr {$trunk_y + 8.0}]]
clock_move $west_sinks $west_net
set east_net [clock_branch clock_control_east [dict get $branch_stages control_east] [lindex $trunk_nets 2] 1461.0 [expr {$trunk_y + 16.0}]]
clock_move $east_sinks $east_net

# GATED BRANCHES
# Each gate drives its register tree root and an early spur: the macro clocks for G_CAL and
# G_LOOKUP, and the DAC output flops for G_MAIN and G_PEAK
foreach {region plan} $gate_plan {
  lassign $plan x y tap
  set gate [$block findInst u_clock_control/u_gate_${region}/u_gate]
  foreach iterm $gate_pins {
    if {[$iterm getInst] eq $gate} {
      $iterm connect [lindex $trunk_nets $tap]
    }
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set early_sinks {}
  set tree_sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {_drive/drive_(i|q|valid)} [$inst getName]]} {
      lappend early_sinks $iterm
    } else {
      lappend tree_sinks $iterm
    }
  }
  foreach iterm [concat $early_sinks $tree_sinks] {
    $iterm disconnect
  }
  set spur_name [expr {$region in {main peak} ? "output" : "macro"}]
  set spur_net [clock_buffer clock_${region}_${spur_name} sg13g2_buf_8 $gated_net [expr {$x + 6.0}] [expr {$y - 6.0}]]
  clock_move $early_sinks $spur_net
  set tree_net [clock_branch clock_${region}_tree [dict get $branch_stages $region] $gated_net [expr {$x + 6.0}] [expr {$y + 6.0}]]
  clock_move $tree_sinks $tree_net
}
