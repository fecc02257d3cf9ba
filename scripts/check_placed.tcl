# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Run as: CHECK_DB=placed.odb FLOW_CONFIG=flow/config.mk openroad -exit scripts/check_placed.tcl

# SETTINGS
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL database: CHECK_DB is not set or names no file"
  exit 1
}
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set checks 0

proc result {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc box_um {box} {
  return [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
    [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# OUTLINE AND UTILIZATION
# Placement adds scan, ties and port buffers to the starting 52%, and the core stays routable below 70%
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect / [dict get $settings CORE_ASPECT] - 1) < 0.01}] \
  [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height $aspect]

set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [dict get $settings CORE_UTILIZATION_TARGET]
result utilization [expr {$utilization >= $target - 0.005 && $utilization <= 0.70}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), start %.0f%%, at most 70%%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $target}]]
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
result macros [expr {[llength $macros] == 9}] "[llength $macros] SRAMs, nine planned"

# KEEP-OUTS
# No row and no cell inside the keep-out around each macro
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set intruders 0
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] \
    [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < [lindex $keep_out 2] && $rx1 > [lindex $keep_out 0] && $ry0 < [lindex $keep_out 3] && $ry1 > [lindex $keep_out 1]} {
      incr intruders
    }
  }
}
# Cells are held to the keep-outs once they are legal, which global placement alone does not make them
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $units}]
set unaligned 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set offset [expr {fmod([lindex [box_um [$inst getBBox]] 1] - $core_y0 + 0.001, $row_height)}]
    if {$offset > 0.002} {
      incr unaligned
    }
  }
}
set legal [expr {$unaligned == 0}]
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {$cx0 < $x1 + $halo_x - 0.01 && $cx1 > $x0 - $halo_x + 0.01 && $cy0 < $y1 + $halo_y - 0.01 && $cy1 > $y0 - $halo_y + 0.01} {
      incr intruders
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders [expr {$legal ? {rows or cells} : {rows (cells not legalized yet)}}] inside the ${halo_x} x ${halo_y} um keep-outs"

# CHANNELS
# Macros side by side or stacked keep 40 um apart, and the stacks keep 100 um at mid-height
set narrow {}
set trunk_gap ""
foreach a $macros {
  lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
  foreach b $macros {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend narrow "[$a getName] overlaps [$b getName]"
    } elseif {$gap_x < 0 && $gap_y < 40 || $gap_y < 0 && $gap_x < 40} {
      lappend narrow "[$a getName] and [$b getName] [format %.1f [expr {max($gap_x, $gap_y)}]] um apart"
    }
    if {$gap_x < 0 && min($ay1, $by1) <= $middle_y && max($ay0, $by0) >= $middle_y} {
      if {$trunk_gap eq "" || $gap_y < $trunk_gap} {
        set trunk_gap $gap_y
      }
    }
  }
}
result channels [expr {[llength $narrow] == 0}] [expr {[llength $narrow] ? [join $narrow "; "] : "every channel at least 40 um"}]
result trunk_channel [expr {$trunk_gap ne "" && $trunk_gap >= 100}] \
  [expr {$trunk_gap eq "" ? "no macro pair spans mid-height" : [format "%.1f um at mid-height" $trunk_gap]}]

# MACRO ORIENTATION AND PIN EDGES
# Outer macros lie on the north and south core edges, every macro is R0 or MX, its pin edge faces a
# band of logic (not the core edge and not the trunk channel), CAP faces south, and LIVE and NEXT of
# each path face each other
proc pin_edge {macro} {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set pins_y {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
      lappend pins_y [expr {($py0 + $py1) / 2}]
    }
  }
  set low [tcl::mathfunc::min {*}$pins_y]
  set high [tcl::mathfunc::max {*}$pins_y]
  if {$high - $y0 < 1} {
    return south
  } elseif {$y1 - $low < 1} {
    return north
  }
  return mixed
}

set faces [dict create]
foreach macro $macros {
  set name [$macro getName]
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set edge [pin_edge $macro]
  dict set faces $name $edge
  set orient [$macro getOrient]
  set ok [expr {$orient in {R0 MX}}]
  set detail "$orient, pins $edge"
  if {$edge eq "south"} {
    set room [expr {$y0 - $core_y0}]
    set ok [expr {$ok && $room >= 40 && !($y0 >= $middle_y && $y0 - $middle_y < 100)}]
  } elseif {$edge eq "north"} {
    set room [expr {$core_y1 - $y1}]
    set ok [expr {$ok && $room >= 40 && !($y1 <= $middle_y && $middle_y - $y1 < 100)}]
  } else {
    set ok 0
  }
  if {[string match *u_cap/* $name]} {
    set ok [expr {$ok && $edge eq "south"}]
  } else {
    set on_edge [expr {abs($y1 - $core_y1) < 0.01 || abs($y0 - $core_y0) < 0.01}]
    set inner [expr {abs($y0 - $middle_y) < 80 || abs($y1 - $middle_y) < 80}]
    set ok [expr {$ok && ($on_edge || $inner)}]
    append detail [expr {$on_edge ? ", on the core edge" : ", beside the trunk channel"}]
  }
  result "orientation $name" $ok $detail
}
foreach path {main peak} {
  set live ""
  set next ""
  foreach macro $macros {
    if {[string match *u_${path}_table/u_live/* [$macro getName]]} { set live $macro }
    if {[string match *u_${path}_table/u_next/* [$macro getName]]} { set next $macro }
  }
  if {$live eq "" || $next eq ""} {
    result "lookup band $path" 0 "LIVE or NEXT not found"
    continue
  }
  set live_edge [dict get $faces [$live getName]]
  set next_edge [dict get $faces [$next getName]]
  set live_y [lindex [box_um [$live getBBox]] 1]
  set next_y [lindex [box_um [$next getBBox]] 1]
  set facing [expr {($live_edge eq "south" && $next_edge eq "north" && $live_y > $next_y) || \
    ($live_edge eq "north" && $next_edge eq "south" && $live_y < $next_y)}]
  result "lookup band $path" $facing "LIVE pins $live_edge, NEXT pins $next_edge"
}

# PIN SIDES
set sides {up_* west clk_smp west rst_smp_n west dac_* east fb_* south clk_obs south rst_obs_n south scan_* north}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set side [expr {$x0 <= $die_x0 + 0.01 ? "west" : $x1 >= $die_x1 - 0.01 ? "east" : \
    $y0 <= $die_y0 + 0.01 ? "south" : $y1 >= $die_y1 - 0.01 ? "north" : "inside"}]
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name $side"
  }
  incr counted
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$counted signal pins on their edges"}]

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through flops of one clock, chains 0 to 6 on clk_smp
# and chain 7 on clk_obs, covers every scan flop once, and never ends on a synchronizer's first stage
# Port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Loads of a net, seen through plain buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend found {*}[sinks $out] }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list bterm $bterm]
  }
  return $found
}

set scan_flops [dict create]
set enable_misses 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
    if {[clock_source [$inst findITerm SCE]] ne "scan_en"} {
      incr enable_misses
    }
  }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain < 7 ? "clk_smp" : "clk_obs"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problem ""
  set last ""
  while {$problem eq ""} {
    set next ""
    foreach pair [sinks $net] {
      lassign $pair kind sink
      if {$kind eq "bterm"} {
        if {[$sink getName] eq "scan_out\[$chain\]"} { set next done }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        set next [$sink getInst]
      }
    }
    if {$next eq "done"} {
      break
    } elseif {$next eq ""} {
      set problem "broken after $length flops"
    } else {
      set name [$next getName]
      if {[dict get $scan_flops $name]} {
        set problem "$name twice"
      } else {
        dict set scan_flops $name 1
        incr length
        set last $name
        if {[clock_source [$next findITerm CLK]] ne $wanted} {
          set problem "$name not on $wanted"
        }
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { set problem "$name has no output net" }
      }
    }
  }
  if {$problem eq "" && [string match *first_stage* $last]} {
    set problem "ends on the synchronizer stage $last"
  }
  result "chain $chain" [expr {$problem eq "" && $length > 0}] \
    [expr {$problem eq "" ? "$length flops on $wanted" : $problem}]
  if {$chain < 7} { lappend lengths $length }
}
set missing 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} { incr missing }
}
result chain_cover [expr {$missing == 0 && $enable_misses == 0}] \
  "[dict size $scan_flops] scan flops, $missing on no chain, $enable_misses not enabled by scan_en"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result chain_balance [expr {$spread <= 1}] "clk_smp chains [join $lengths /]"

# ROUTING LAYERS
# Signals on Metal1 to Metal5, the grid on Metal1, Metal5 and TopMetal1, supply pins on TopMetal1
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
result signal_layers [expr {$min_layer in $signal_layers && $max_layer eq "Metal5"}] "flow routes signals on $min_layer to $max_layer"
set pin_layers {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [[$box getTechLayer] getName]
      } else {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set supply_pins [lsort -unique $supply_pins]
set foreign_layers {}
foreach layer $pin_layers {
  if {$layer ni $signal_layers} { lappend foreign_layers $layer }
}
result pin_layers [expr {[llength $pin_layers] > 0 && [llength $foreign_layers] == 0}] "signal pins on [join $pin_layers {, }]"
result supply_pins [expr {$supply_pins eq {TopMetal1}}] "supply pins on [join $supply_pins {, }]"
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend grid_layers [[$box getTechLayer] getName] }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
result grid_layers [expr {$grid_layers eq {Metal1 Metal5 TopMetal1}}] "grid on [join $grid_layers {, }]"

# SUPPLY CONNECTIONS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
result supplies [expr {$floating == 0}] "$floating supply pins unconnected"

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
