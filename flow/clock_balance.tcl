# CLOCK BRANCH BALANCE
# Each part of the tree lies at its own distance from its hub and has its own depth, so the parts arrive
# apart. With global-route parasitics, each part's delay stages are swapped among buffer and delay cells
# so that every register part of clk_smp lands on the latest part's earliest possible arrival. The DAC
# output spurs take the latest arrival that their output budget allows, and the other registers under
# G_MAIN and G_PEAK are held within the gate's skew limit of them.

set ::clock_stage_cells {sg13g2_buf_16 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Slow-corner delays of the stage cells at a branch root's load, in ns, corrected from the cells
# measured in place
set ::clock_stage_delay {sg13g2_buf_16 0.08 sg13g2_buf_2 0.15 sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd2_1 0.39 sg13g2_dlygate4sd3_1 0.69}

# Latest mean arrival of the DAC output flops at slow. The output budget leaves 2.59 ns for latency,
# clock to output and the port buffer, which take about 0.65 ns from a port register. An earlier
# arrival would pull the drive branches, and with them the whole of clk_smp, past the skew limits.
set ::clock_output_limit 1.75

# Spread kept between the DAC output flops' mean arrival and the mean of their gate's other branches,
# so that the gate's leaves stay within its 0.5 ns skew limit
set ::clock_output_lead 0.25

# Register and macro clock pins below a net, through the tree's buffers
proc clock_branch_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
          && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend pending [$output getNet]
      } else {
        lappend leaves [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $leaves
}

proc clock_mean_arrival {pins} {
  set sum 0.0
  set count 0
  set high 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      set high [expr {max($high, $arrival)}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 20 "clock balance: no arrival on [llength $pins] clock pins"
  }
  list [expr {$sum / $count}] $high
}

# Stage instances of a branch, first to last
proc clock_stages {name} {
  set block [ord::get_db_block]
  set stages {}
  for {set index 0} {[set inst [$block findInst ${name}_delay_$index]] ne "NULL"} {incr index} {
    lappend stages $inst
  }
  return $stages
}

proc clock_stage_measure {stages} {
  set total 0.0
  foreach inst $stages {
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set total [expr {$total + $delay}]
    dict lappend ::clock_stage_seen [[$inst getMaster] getName] $delay
  }
  return $total
}

# Every combination of stage cells for a number of stages, as {delay masters}, cheapest order first
proc clock_stage_choices {count} {
  set choices {{0.0 {}}}
  for {set index 0} {$index < $count} {incr index} {
    set next {}
    foreach choice $choices {
      lassign $choice delay masters
      foreach master $::clock_stage_cells {
        if {[llength $masters] > 0 && [lsearch $::clock_stage_cells $master] < [lsearch $::clock_stage_cells [lindex $masters end]]} {
          continue
        }
        lappend next [list [expr {$delay + [dict get $::clock_stage_delay $master]}] [concat $masters $master]]
      }
    }
    set choices $next
  }
  return $choices
}

# The stages of one branch differ from the table by their own input slew and load, the first one
# most, behind a long feed. That bias, measured in place, is kept when the cells are chosen, so that
# the passes converge instead of swinging about the target.
proc clock_stage_set {stages delay measured} {
  set table 0.0
  foreach inst $stages {
    set table [expr {$table + [dict get $::clock_stage_delay [[$inst getMaster] getName]]}]
  }
  set delay [expr {$delay - ($measured - $table)}]
  set best ""
  set best_error 0.0
  foreach choice [clock_stage_choices [llength $stages]] {
    set error [expr {abs([lindex $choice 0] - $delay)}]
    if {$best eq "" || $error < $best_error - 0.001} {
      set best $choice
      set best_error $error
    }
  }
  set changed 0
  foreach inst $stages master [lindex $best 1] {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
      incr changed
    }
  }
  return [list [expr {[lindex $best 0] + $measured - $table}] $changed]
}

proc clock_balance {} {
  set block [ord::get_db_block]
  set ::clock_stage_seen {}

  # Register branches and their stages
  set branches {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^clk_(control_west|control_east|[a-z]+_tree_[0-9]+)$} $name]} {
      continue
    }
    set root [string map {clk_ clock_} $name]
    set stages [clock_stages $root]
    if {[llength $stages] == 0} {
      utl::error FLW 21 "clock balance: branch $name has no delay stage"
    }
    lassign [clock_mean_arrival [clock_branch_leaves $net]] mean high
    set stage_delay [clock_stage_measure $stages]
    dict set branches $name [list $stages $mean $high $stage_delay]
  }

  # Stage delays measured in place replace the table's
  dict for {master delays} $::clock_stage_seen {
    dict set ::clock_stage_delay $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }

  # The latest branch with its fastest stages sets the target
  set target 0.0
  set fastest [dict get $::clock_stage_delay [lindex $::clock_stage_cells 0]]
  dict for {name branch} $branches {
    lassign $branch stages mean high stage_delay
    set earliest [expr {$mean - $stage_delay + $fastest * [llength $stages]}]
    set target [expr {max($target, $earliest)}]
  }

  # DAC output spurs first, since they bound the drive branches
  set changed 0
  set drive_target $target
  foreach region {main peak} {
    set stages [clock_stages clock_${region}_output]
    if {[llength $stages] == 0} {
      utl::error FLW 22 "clock balance: output spur of $region has no delay stage"
    }
    lassign [clock_mean_arrival [clock_branch_leaves [$block findNet clk_${region}_output]]] mean high
    set stage_delay [clock_stage_measure $stages]
    set goal [expr {min($::clock_output_limit, $target - $::clock_output_lead)}]
    set need [expr {max(0.0, $goal - ($mean - $stage_delay))}]
    lassign [clock_stage_set $stages $need $stage_delay] delay count
    incr changed $count
    set reached [expr {$mean - $stage_delay + $delay}]
    set drive_target [expr {min($drive_target, $reached + $::clock_output_lead)}]
    puts [format "  %-22s mean %.3f stages %.3f -> %.3f, mean to %.3f" clk_${region}_output \
      $mean $stage_delay $delay $reached]
  }
  puts [format "clock balance: target mean arrival %.3f ns, %.3f ns under G_MAIN and G_PEAK" $target $drive_target]

  dict for {name branch} $branches {
    lassign $branch stages mean high stage_delay
    set goal [expr {[regexp {^clk_(main|peak)_} $name] ? $drive_target : $target}]
    set need [expr {$goal - ($mean - $stage_delay)}]
    lassign [clock_stage_set $stages $need $stage_delay] delay count
    incr changed $count
    puts [format "  %-22s mean %.3f stages %.3f -> %.3f (%s)" $name $mean $stage_delay $delay \
      [lmap inst $stages {[$inst getMaster] getName}]]
  }
  puts "clock balance: $changed stage cells changed"
  return $changed
}

# SKEW WINDOW
# The DAC output flops take the earliest clock on purpose, and every other register must fall within
# the skew limits after them: 0.7 ns across clk_smp and 0.5 ns under G_MAIN and G_PEAK. On the
# global-route estimate the plan keeps 0.1 ns of those for extraction (0.05 to 0.2 ns later in run
# release-1), and insertion at most 2.55 ns.
proc clock_window {} {
  set block [ord::get_db_block]
  set outputs {}
  foreach region {main peak} {
    set outputs [concat $outputs [clock_branch_leaves [$block findNet clk_${region}_output]]]
  }
  set drives {}
  set others {}
  foreach net [$block getNets] {
    if {![regexp {^clk_([a-z]+)_tree_[0-9]+$} [$net getName] -> region]} {
      continue
    }
    set leaves [clock_branch_leaves $net]
    if {$region in {main peak}} {
      set drives [concat $drives $leaves]
    } else {
      set others [concat $others $leaves]
    }
  }
  set times {}
  foreach group {outputs drives others} {
    set arrivals [lmap pin [set $group] {get_property $pin arrival_max_rise}]
    dict set times $group [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set earliest [lindex [dict get $times outputs] 0]
  set drive_latest [lindex [dict get $times drives] 1]
  set latest [expr {max($drive_latest, [lindex [dict get $times others] 1])}]
  puts [format "clock window: DAC outputs from %.3f ns, latest drive register %+.3f (plan +0.4), latest register %+.3f (plan +0.6), insertion %.3f (plan 2.55)" \
    $earliest [expr {$drive_latest - $earliest}] [expr {$latest - $earliest}] $latest]
}
