# CLOCK LEAF NETS
# For each part of the tree: its registers, its box, its longest leaf net and the farthest flop from a
# leaf buffer. A leaf net whose pins span a macro stops the flow, since its wire then runs round the
# macro or over it and breaks the clock slew limit. A box that reaches less than the macro halo into a
# macro's corner is let pass: legalization after the tree can move a flop a few um round the corner,
# across the edge of the band that the parts were cut by, and that wire skirts the corner in the halo.
proc clock_leaf_report {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set halo [expr {10 * $dbu}]                ;# the floorplan's macro halo
  set crossing {}
  set corners {}
  set lines {}
  foreach root [$block getNets] {
    if {[$root getSigType] ne "CLOCK" || ![regexp {^clk_[a-z]+_tree_[0-9]+$|^clk_obs$|^clk_[a-z]+_output$} [$root getName]]} {
      continue
    }
    set registers 0
    set leaf_nets 0
    set longest 0
    set farthest 0
    set pending [list $root]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      set driver ""
      set xs {}
      set ys {}
      set flops {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          continue
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
          set driver [list $x $y]
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        set output [$inst getFirstOutput]
        if {![$master isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"
            && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend pending [$output getNet]
        } else {
          lappend flops [list $x $y [$master isBlock]]
        }
      }
      if {[llength $flops] == 0 || $driver eq ""} {
        continue
      }
      incr leaf_nets
      incr registers [llength $flops]
      set x0 [tcl::mathfunc::min {*}$xs]
      set x1 [tcl::mathfunc::max {*}$xs]
      set y0 [tcl::mathfunc::min {*}$ys]
      set y1 [tcl::mathfunc::max {*}$ys]
      set longest [expr {max($longest, $x1 - $x0 + $y1 - $y0)}]
      foreach flop $flops {
        set farthest [expr {max($farthest, abs([lindex $flop 0] - [lindex $driver 0]) + abs([lindex $flop 1] - [lindex $driver 1]))}]
      }
      if {[lsearch -index 2 $flops 1] >= 0} {
        continue
      }
      foreach macro $macros {
        lassign $macro name left bottom right top
        set reach_x [expr {min($x1, $right) - max($x0, $left)}]
        set reach_y [expr {min($y1, $top) - max($y0, $bottom)}]
        if {min($reach_x, $reach_y) > $halo} {
          lappend crossing "[$net getName] over $name"
        } elseif {$reach_x > 0 && $reach_y > 0} {
          lappend corners [format "%s round the corner of %s (%.1f x %.1f um)" [$net getName] $name \
            [expr {$reach_x / double($dbu)}] [expr {$reach_y / double($dbu)}]]
        }
      }
    }
    lappend lines [format "  %-22s %4d registers, %3d leaf nets, longest leaf net %5.0f um, farthest flop %4.0f um" \
      [$root getName] $registers $leaf_nets [expr {$longest / double($dbu)}] [expr {$farthest / double($dbu)}]]
  }
  puts "clock leaves:\n[join [lsort $lines] \n]"
  foreach corner $corners {
    puts "clock leaf $corner"
  }
  if {[llength $crossing] > 0} {
    if {[info exists ::env(RESULTS_DIR)]} {
      write_db $::env(RESULTS_DIR)/clock_leaves_error.odb
    }
    utl::error FLW 30 "[llength $crossing] clock leaf nets span a macro: [lrange $crossing 0 9]"
  }
}

# CLOCK SLEW MARGIN
# Sign-off holds every clock pin to 150 ps at typical. The tree is built to 120 ps there, which is
# 0.18 ns at slow (sg13g2_buf_16 drives 0.37 pF 1.5 times slower at slow than at typical), so that no
# clock net is left for the ECO.
proc clock_slew_check {limit} {
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [get_full_name $pin]
    }
  }
  puts [format "clock slew: worst %.3f ns at %s, %d pins over %.2f ns" $worst $worst_pin [llength $over] $limit]
  if {[llength $over] > 0} {
    utl::error FLW 32 "[llength $over] clock pins over [format %.2f $limit] ns of slew: [lrange $over 0 9]"
  }
}
