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
  return [clock_buffer $name sg13g2_buf_16 $net [expr {$x + 6.0 * $index}] $y]
}

# CLOCK PARTS
# A part never spans a macro: its registers are first sorted by the placement band that holds them (a
# gap between two macros of one column, or a channel between columns), then halved along the longer
# side of their box until each part has at most LIMIT registers and EXTENT um of box. Small parts then
# join a neighbour where the joint box still holds no macro.
proc clock_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc clock_band {x y} {
  set columns [lsort -unique -integer -index 0 [lmap box $::clock_macros {list [lindex $box 0] [lindex $box 2]}]]
  set gap 0
  foreach column $columns {
    lassign $column left right
    if {$x >= $left && $x <= $right} {
      set row 0
      foreach box $::clock_macros {
        if {[lindex $box 0] == $left && [lindex $box 3] <= $y} {
          incr row
        }
      }
      return "column $left row $row"
    }
    if {$right < $x} {
      incr gap
    }
  }
  return "channel $gap"
}

proc clock_box {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc clock_box_clear {box} {
  lassign $box x0 y0 x1 y1
  foreach macro $::clock_macros {
    lassign $macro left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

proc clock_box_extent {box} {
  lassign $box x0 y0 x1 y1
  expr {max($x1 - $x0, $y1 - $y0)}
}

proc clock_halves {items limit extent} {
  set box [clock_box $items]
  if {[llength $items] <= $limit && [clock_box_extent $box] <= $extent} {
    return [list $items]
  }
  lassign $box x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_halves [lrange $sorted 0 [expr {$half - 1}]] $limit $extent] \
    [clock_halves [lrange $sorted $half end] $limit $extent]
}

proc clock_parts {iterms limit extent} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set extent [expr {round($extent * $dbu)}]
  set bands {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    dict lappend bands [clock_band $x $y] [list $iterm $x $y]
  }
  set parts {}
  dict for {band items} $bands {
    lappend parts {*}[clock_halves $items $limit $extent]
  }

  # Small parts join the nearest part that leaves the joint box clear
  set small [expr {$limit / 4}]
  while {1} {
    set parts [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $parts]
    set joined 0
    for {set first 0} {$first < [llength $parts] && [llength [lindex $parts $first]] < $small} {incr first} {
      set best -1
      set best_size 0
      for {set other 0} {$other < [llength $parts]} {incr other} {
        if {$other == $first} {
          continue
        }
        set items [concat [lindex $parts $first] [lindex $parts $other]]
        set box [clock_box $items]
        lassign $box x0 y0 x1 y1
        set size [expr {$x1 - $x0 + $y1 - $y0}]
        if {[llength $items] <= $limit && [clock_box_extent $box] <= $extent && [clock_box_clear $box]
            && ($best < 0 || $size < $best_size)} {
          set best $other
          set best_size $size
        }
      }
      if {$best >= 0} {
        set items [concat [lindex $parts $first] [lindex $parts $best]]
        set parts [lreplace $parts [expr {max($first, $best)}] [expr {max($first, $best)}]]
        set parts [lreplace $parts [expr {min($first, $best)}] [expr {min($first, $best)}] $items]
        set joined 1
        break
      }
    }
    if {!$joined} {
      break
    }
  }
  return $parts
}

# Centre of a part's box in um from the core corner, where its root is placed
proc clock_part_centre {items} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [clock_box $items] x0 y0 x1 y1
  list [expr {(($x0 + $x1) / 2.0 - [$core xMin]) / $dbu}] [expr {(($y0 + $y1) / 2.0 - [$core yMin]) / $dbu}]
}

# PART TREES
# Each part's tree is built here rather than by the tree builder, which put the leaf buffers of the
# parts in the narrow trunk channel beyond the next macro row, up to 500 um from their flops. The loads
# are cut into groups of at most eight, by band and then by halves of their box, and each group gets a
# buffer at its centre. The buffers are grouped again in the same way, level by level, until the root
# drives eight or fewer, so that every flop of a part sits at the same depth. A group whose box spans
# more than 200 um (half its perimeter) is halved again, so that scattered flops keep short leaf nets.
set ::clock_leaf_reach [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
proc clock_split {items count} {
  lassign [clock_box $items] x0 y0 x1 y1
  if {$count <= 1 && ([llength $items] == 1 || $x1 - $x0 + $y1 - $y0 <= $::clock_leaf_reach)} {
    return [list $items]
  }
  set count [expr {max($count, 2)}]
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  concat [clock_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [clock_split [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc clock_groups {items size} {
  set bands {}
  foreach item $items {
    dict lappend bands [clock_band [lindex $item 1] [lindex $item 2]] $item
  }
  set groups {}
  dict for {band members} $bands {
    lappend groups {*}[clock_split $members [expr {([llength $members] + $size - 1) / $size}]]
  }
  return $groups
}

proc clock_tree {name root_net iterms} {
  set block [ord::get_db_block]
  set items [lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
  set level 0
  while {[llength $items] > 8} {
    set groups [clock_groups $items 8]
    if {[llength $groups] >= [llength $items]} {
      utl::error FLW 31 "clock tree $name: [llength $items] loads at level $level fall into [llength $groups] groups"
    }
    set next {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_level_${level}_$index]
      set net [odb::dbNet_create $block [string map {clock_ clk_} ${name}_level_${level}_$index]]
      $net setSigType CLOCK
      set x 0
      set y 0
      foreach item $group {
        lassign $item iterm item_x item_y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        incr x $item_x
        incr y $item_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set items $next
    incr level
  }
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $root_net
  }
  return $level
}

# MACRO CLOCKS
# Each macro gets one sg13g2_buf_16 at its clock pins, fed over the Metal4 and Metal5 rule from spur
# buffers beside the gate, seven macros to a spur. The macros then clock about 1 ns ahead of the
# registers, which covers their input hold (up to 1.07 ns at slow) and shortens the read paths.
proc clock_macros {region iterms input x y} {
  set block [ord::get_db_block]
  set macros {}
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  set names [lsort [dict keys $macros]]
  set spur_index 0
  for {set first 0} {$first < [llength $names]} {incr first 7} {
    set spur_net [clock_buffer clock_${region}_macro_$spur_index sg13g2_buf_16 $input $x [expr {$y - 8.0 * $spur_index}]]
    foreach name [lrange $names $first [expr {$first + 6}]] {
      set pins [dict get $macros $name]
      set pin_x 0
      set pin_y 0
      foreach iterm $pins {
        lassign [$iterm getAvgXY] found item_x item_y
        incr pin_x $item_x
        incr pin_y $item_y
        $iterm disconnect
      }
      set index [llength $::clock_macro_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_${region}_macro_pin_$index]
      set net [odb::dbNet_create $block clk_${region}_macro_pin_$index]
      $net setSigType CLOCK
      foreach iterm $pins {
        $iterm connect $net
      }
      [$buffer findITerm A] connect $spur_net
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {$pin_x / [llength $pins]}] [expr {$pin_y / [llength $pins]}]
      $buffer setPlacementStatus PLACED
      lappend ::clock_macro_buffers [$buffer getName]
    }
    incr spur_index
  }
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
# Delay stages ahead of each part's root. These are first guesses: after global routing,
# flow/clock_balance.tcl swaps each stage's cell so that every part lands on one arrival.
set branch_stages {
  control {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_16}
  cal {sg13g2_dlygate4sd1_1 sg13g2_buf_16}
  lookup {sg13g2_buf_16 sg13g2_buf_16}
  main {sg13g2_buf_16 sg13g2_buf_16}
  peak {sg13g2_buf_16 sg13g2_buf_16}
}

# REGIONAL GATES AND ENABLE FLOPS
# Position, trunk tap and the delay cells ahead of each gate's clock pin. After routing, the taps alone
# put every gate within 0.1 ns of its planned arrival at slow.
set gate_plan {
  cal    {715.0 769.2 1 {}}
  lookup {1400.0 769.2 2 {}}
  main   {2318.0 800.0 3 {}}
  peak   {2318.0 738.0 3 {}}
}
foreach {region plan} $gate_plan {
  lassign $plan x y tap
  set gate [$block findInst u_clock_control/u_gate_${region}/u_gate]
  clock_place $gate $x $y
  set enable_flop [[[$gate findITerm GATE] getNet] getFirstOutput]
  clock_place [$enable_flop getInst] [expr {$x - 12.0}] $y
}

# TRUNK
# One sg13g2_buf_16 at each tap on the channel's centre line (150, 715, 1,400 and 2,300 um). The trunk
# nets take Metal4 and Metal5 at double width and spacing (flow/global_route_pre.tcl), which holds the
# 900 um segments to a straight route. The middle tap stands west of the channel crossing, which is
# kept free of cells.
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
foreach x {150.0 715.0 1400.0 2300.0} {
  set net [clock_buffer clock_trunk_$index sg13g2_buf_16 $net $x $trunk_y]
  lappend trunk_nets $net
  incr index
}

# PARTS AND THEIR FEED
# Every seven parts get a hub beside their source. Each part has a feeder beside its hub, which drives
# the Metal4 and Metal5 route to the part, and the part's delay stages and root stand at the centre of
# its box, so that the tree builder starts from there.
set ::clock_macros [clock_macro_boxes]
set ::clock_root_places {}
set ::clock_tree_nets {clk_obs}
set ::clock_part_report {}
set ::clock_hub_count {}
set ::clock_part_count {}
set ::clock_macro_buffers {}
set part_limit 300
set part_extent 600.0

proc clock_feed {region parts input x y stages} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $parts]
  for {set first 0} {$first < $count} {incr first 7} {
    dict incr ::clock_hub_count $region
    set hub_index [expr {[dict get $::clock_hub_count $region] - 1}]
    set hub_y [expr {$y - 8.0 * $hub_index}]
    set hub_net [clock_buffer clock_${region}_hub_$hub_index sg13g2_buf_16 $input $x $hub_y]
    set slot 0
    foreach part [lrange $parts $first [expr {$first + 6}]] {
      dict incr ::clock_part_count $region
      set index [expr {[dict get $::clock_part_count $region] - 1}]
      set name clock_${region}_tree_$index
      set feed_net [clock_buffer ${name}_feed sg13g2_buf_16 $hub_net [expr {$x + 6.0 * (1 + $slot)}] $hub_y]
      lassign [clock_part_centre $part] centre_x centre_y
      set tree_net [clock_branch $name $stages $feed_net $centre_x $centre_y]
      dict set ::clock_root_places $name [list [expr {$centre_x + 6.0 * [llength $stages]}] $centre_y]
      set levels [clock_tree $name $tree_net [lmap item $part {lindex $item 0}]]
      lassign [clock_box $part] x0 y0 x1 y1
      lassign [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]] width height
      lappend ::clock_part_report [format "%-20s %4d registers, %d levels, box %.0f x %.0f um at (%.0f, %.0f)" \
        [$tree_net getName] [llength $part] $levels $width $height $centre_x $centre_y]
      incr slot
    }
  }
}

# CONTROL BRANCH
# The ungated registers, with the enable flops beside the gates, are cut into parts like the gated
# regions. Parts west of 1,100 um take the control tap, the rest the middle channel tap.
set control_parts [clock_parts $control_sinks $part_limit $part_extent]
set west_parts {}
set east_parts {}
foreach part $control_parts {
  if {[lindex [clock_part_centre $part] 0] < 1100.0} {
    lappend west_parts $part
  } else {
    lappend east_parts $part
  }
}
set control_stages [dict get $branch_stages control]
clock_feed control $west_parts [lindex $trunk_nets 0] 150.0 [expr {$trunk_y - 8.0}] $control_stages
clock_feed control $east_parts [lindex $trunk_nets 2] 1400.0 [expr {$trunk_y + 24.0}] $control_stages

# GATED BRANCHES
# Each gate drives the hubs of its register parts and an early spur: the macro clocks for G_CAL and
# G_LOOKUP, and the DAC output flops for G_MAIN and G_PEAK. A gate drives only sg13g2_buf_16 inputs,
# so that the stage cells swapped by the balance never change its load.
foreach {region plan} $gate_plan {
  lassign $plan x y tap stages
  set gate [$block findInst u_clock_control/u_gate_${region}/u_gate]
  set gate_clock [lindex $trunk_nets $tap]
  set index 0
  foreach master $stages {
    set gate_clock [clock_buffer clock_gate_${region}_delay_$index $master $gate_clock [expr {$x - 6.0 * ($index + 1)}] [expr {$y + 6.0}]]
    incr index
  }
  foreach iterm $gate_pins {
    if {[$iterm getInst] eq $gate} {
      $iterm connect $gate_clock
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
    if {[[$inst getMaster] isBlock] || [regexp {_drive/u_port/} [$inst getName]]} {
      lappend early_sinks $iterm
    } else {
      lappend tree_sinks $iterm
    }
  }
  foreach iterm [concat $early_sinks $tree_sinks] {
    $iterm disconnect
  }
  if {$region in {main peak}} {
    set spur_feed [clock_buffer clock_${region}_output_feed sg13g2_buf_16 $gated_net [expr {$x + 6.0}] [expr {$y - 6.0}]]
    set spur_net [clock_branch clock_${region}_output {sg13g2_buf_16 sg13g2_buf_16} $spur_feed [expr {$x + 12.0}] [expr {$y - 6.0}]]
    clock_tree clock_${region}_output $spur_net $early_sinks
  } else {
    clock_macros $region $early_sinks $gated_net [expr {$x + 6.0}] [expr {$y - 6.0}]
  }
  set parts [clock_parts $tree_sinks $part_limit $part_extent]
  set hub_y [expr {$region eq "peak" ? $y - 20.0 : $y + 14.0}]
  clock_feed $region $parts $gated_net [expr {$x + 12.0}] $hub_y [dict get $branch_stages $region]
}
puts "clock parts:\n  [join $::clock_part_report "\n  "]"

# TREE BUILDER
# Only the macro spurs and clk_obs are left to the tree builder
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_tree_nets}"
puts "clock tree nets: $::clock_tree_nets"
