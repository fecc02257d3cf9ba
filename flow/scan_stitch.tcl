# SCAN CHAINS BY PLACEMENT
# Chains 0 to 6 hold the clk_smp flops and chain 7 the clk_obs flops, so no chain changes clock.
# Each clk_smp chain takes an upright strip of the core with an equal share of the flops, runs south
# along its west half and back north along its east half, so both ends lie near its north-edge pins.
set block [ord::get_db_block]
set chains_smp 7

# Clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set flops {smp {} obs {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_source [$inst findITerm CLK]] {
    clk_smp { dict lappend flops smp $inst }
    clk_obs { dict lappend flops obs $inst }
    default { utl::error FLW 10 "[$inst getName] has no clock port behind it." }
  }
}

# ORDER WITHIN A STRIP
proc serpentine {insts} {
  set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $insts]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set down [lsort -command {apply {{a b} {expr {[lindex [center $b] 1] - [lindex [center $a] 1]}}}} $west]
  set up [lsort -command {apply {{a b} {expr {[lindex [center $a] 1] - [lindex [center $b] 1]}}}} $east]
  set order [concat $down $up]

  # A chain must not end on a synchronizer's first stage, whose output may feed one flop only
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

set chains {}
set smp_by_x [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} [dict get $flops smp]]
set count [llength $smp_by_x]
for {set chain 0} {$chain < $chains_smp} {incr chain} {
  set first [expr {$chain * $count / $chains_smp}]
  set last [expr {($chain + 1) * $count / $chains_smp - 1}]
  lappend chains [serpentine [lrange $smp_by_x $first $last]]
}
lappend chains [serpentine [dict get $flops obs]]

# STITCH
# Hooks are sourced inside a proc, so the buffer master that port_buffer reads is global
set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_enable [port_net scan_en]

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Port buffer placed at the flop it serves; detailed placement moves it to a legal site
proc port_buffer {name input output near} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [center $near] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set chain 0
foreach order $chains {
  # Scan input through a port buffer into the first flop
  set input [port_net "scan_in\[$chain\]"]
  set head [odb::dbNet_create $block "scan_chain_${chain}_in"]
  port_buffer "scan_in_buffer_$chain" $input $head [lindex $order 0]
  set previous $head

  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "scan_chain_${chain}_[$inst getId]"]
  }

  # Scan output: drop the constant that the RTL ties it to, and drive it from the last flop
  set output [port_net "scan_out\[$chain\]"]
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        # A port buffer left by buffer_ports: its input is the tie cell's net, which goes with it
        set tie_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        foreach tie [$tie_net getITerms] {
          odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  port_buffer "scan_out_buffer_$chain" $previous $output [lindex $order end]
  utl::info FLW 11 "Chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}

# SUPPLIES
# Buffers from timing-driven placement and the port buffers above join the supply nets here
global_connect
