# FUNCTIONAL ECO ON THE ROUTED DATABASE
set eco_start [clock milliseconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::env(PIPIT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(PIPIT_SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
source $::env(ECO_PATCH)

# START STATE
# Each net's pins, each cell's place and the fill, so that only what the patch touches is routed again
# and the untouched fill is put back where it was
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set start_cells {}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    lappend fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_cells [$inst getName] 1
  }
}
set clock_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_before [$net getName] [net_pins $net]
  }
}
remove_fillers

# REFERENCES
# The database keeps the netlist's bus brackets escaped in cell names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# An old net is named by the pins that reach it in the synthesized netlist: its driver, then the
# register and macro inputs that it feeds. Of those found in the database, the one nearest to the new
# cell serves, which is the same signal, perhaps behind a repair buffer.
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reference_candidates {refs} {
  set block [ord::get_db_block]
  set found {}
  foreach ref $refs {
    lassign $ref kind name pin
    if {$kind eq "pin"} {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend found [list [$iterm getNet] [inst_xy $inst]]
    } elseif {$kind eq "port"} {
      foreach port_name [list "$name\[$pin\]" $name] {
        set bterm [$block findBTerm $port_name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
          lappend found [list [$bterm getNet] {}]
          break
        }
      }
    }
  }
  return $found
}

proc nearest {candidates xy} {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate net place
    if {$place eq "" || $xy eq ""} {
      set distance 1e17
    } else {
      set distance [expr {abs([lindex $place 0] - [lindex $xy 0]) + abs([lindex $place 1] - [lindex $xy 1])}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# NEW CELLS
# Registers keep their names and become scan flops like the others. Gates get the prefix eco_, as the
# synthesized names are taken in the database.
set new_insts {}
set output_nets {}
foreach register $eco_new_registers {
  lassign $register name master outputs
  set scan_master [regsub {^sg13g2_dfrbpq} $master sg13g2_sdfrbpq]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
  dict set new_insts $name $inst
  foreach pin $outputs {
    set net [odb::dbNet_create $block "eco_net_[dict size $output_nets]"]
    [$inst findITerm $pin] connect $net
    dict set output_nets "$name/$pin" $net
  }
}
set index 0
foreach gate $eco_new_gates {
  lassign $gate name master outputs
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_lane_swap_$index"]
  incr index
  dict set new_insts $name $inst
  foreach pin $outputs {
    set net [odb::dbNet_create $block "eco_net_[dict size $output_nets]"]
    [$inst findITerm $pin] connect $net
    dict set output_nets "$name/$pin" $net
  }
}
puts "eco: [llength $eco_new_registers] registers and [llength $eco_new_gates] gates created"

# PLACES
# Each new cell starts at the centre of the old cells that it connects to, and cells tied only to
# new ones settle at the mean of their neighbours
set anchors {}
set links {}
proc add_link {from to} {
  upvar links links
  dict lappend links $from $to
  dict lappend links $to $from
}
foreach gate $eco_new_gates {
  lassign $gate name master outputs pins
  foreach pair $pins {
    lassign $pair pin source
    lassign $source kind value
    if {$kind eq "old"} {
      set first [lindex [reference_candidates [lrange $value 0 0]] 0]
      if {[llength $first] > 0 && [lindex $first 1] ne ""} {
        dict lappend anchors $name [lindex $first 1]
      }
    } elseif {$kind eq "new"} {
      add_link $name [join [lrange [split $value /] 0 end-1] /]
    }
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin source
  lassign $source kind value
  set inst [$block findInst [db_name $name]]
  if {$kind eq "new"} {
    set driver [join [lrange [split $value /] 0 end-1] /]
    if {![dict exists $new_insts $name]} {
      dict lappend anchors $driver [inst_xy $inst]
    } else {
      add_link $name $driver
    }
  }
}
set places {}
dict for {name inst} $new_insts {
  if {[dict exists $anchors $name]} {
    set xs [lmap xy [dict get $anchors $name] {lindex $xy 0}]
    set ys [lmap xy [dict get $anchors $name] {lindex $xy 1}]
    dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name inst} $new_insts {
    if {[dict exists $anchors $name] || ![dict exists $links $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach neighbour [dict get $links $name] {
      if {[dict exists $places $neighbour]} {
        lappend xs [lindex [dict get $places $neighbour] 0]
        lappend ys [lindex [dict get $places $neighbour] 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# CONNECTIONS
proc source_net {source xy} {
  upvar output_nets output_nets
  lassign $source kind value
  if {$kind eq "new"} {
    return [dict get $output_nets $value]
  }
  if {$kind ne "old"} {
    utl::error FLW 50 "eco: source $source cannot be connected"
  }
  set net [nearest [reference_candidates $value] $xy]
  if {$net eq ""} {
    utl::error FLW 51 "eco: no net of the database for $value"
  }
  return $net
}

foreach gate $eco_new_gates {
  lassign $gate name master outputs pins
  set inst [dict get $new_insts $name]
  set xy [expr {[dict exists $places $name] ? [dict get $places $name] : ""}]
  foreach pair $pins {
    lassign $pair pin source
    [$inst findITerm $pin] connect [source_net $source $xy]
  }
}

# CHANGED REGISTERS
# The old input nets are kept for the sweep of the gates that nothing reads any more
set swept_roots {}
set reconnected 0
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin source
  if {[dict exists $new_insts $name] && $pin in {CLK RESET_B}} {
    continue
  }
  set inst [$block findInst [db_name $name]]
  set iterm [$inst findITerm $pin]
  set xy [expr {[dict exists $places $name] ? [dict get $places $name] : [inst_xy $inst]}]
  set net [source_net $source $xy]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq [$net getName]} {
    continue
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend swept_roots $old_net
  }
  $iterm connect $net
  incr reconnected
}
puts "eco: $reconnected register inputs connected to their new cones"

# NEW FLOPS ON THE CLOCK TREE, RESET AND SCAN
# Each new flop joins the leaf net of its clock nearest to the gate that drives its input, among those
# with fewer than 8 sinks, and sits at the centre of that leaf's flops, so that its clock arrives as
# theirs does. Its input cone is the deep path (packet decode); its output only fans out through
# buffers, which a long wire suits better. It takes the nearest reset and scan-enable nets that have
# room under the fanout limit of 8 (the reset's from the synchronizer's own tree), and enters the
# nearest flop's scan chain just ahead of it.
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin source
  if {![dict exists $new_insts $name] || $pin ne "CLK"} {
    continue
  }
  set inst [dict get $new_insts $name]
  set xy [expr {[dict exists $places $name] ? [dict get $places $name] : ""}]
  foreach data $eco_endpoints {
    lassign $data data_name data_pin data_source
    if {$data_name eq $name && $data_pin eq "D" && [lindex $data_source 0] eq "new"} {
      set driver [join [lrange [split [lindex $data_source 1] /] 0 end-1] /]
      if {[dict exists $places $driver]} {
        set xy [dict get $places $driver]
      }
    }
  }
  set leaves {}
  foreach candidate [reference_candidates [lrange [lindex $source 1] 1 end]] {
    lassign $candidate net place
    set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$sinks < 8 && [$net getSigType] eq "CLOCK"} {
      lappend leaves $candidate
    }
  }
  set leaf [nearest $leaves $xy]
  if {$leaf eq ""} {
    utl::error FLW 52 "eco: no leaf net with room for $name"
  }
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  set xs [lmap sink $sinks {lindex [inst_xy $sink] 0}]
  set ys [lmap sink $sinks {lindex [inst_xy $sink] 1}]
  set xy [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set places $name $xy
  [$inst findITerm CLK] connect $leaf
  set neighbour [lindex [lsort -command [list apply {{xy a b} {
    set da [expr {abs([lindex [inst_xy $a] 0] - [lindex $xy 0]) + abs([lindex [inst_xy $a] 1] - [lindex $xy 1])}]
    set db [expr {abs([lindex [inst_xy $b] 0] - [lindex $xy 0]) + abs([lindex [inst_xy $b] 1] - [lindex $xy 1])}]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
  }} $xy] [lmap sink $sinks {expr {[$sink findITerm SCD] ne "NULL" ? $sink : [continue]}}]] 0]
  if {$neighbour eq ""} {
    utl::error FLW 53 "eco: no scan flop on the leaf of $name"
  }
  # Flops on the same reset and scan enable: the reset's references in the patch, and every scan flop
  set reset_refs {}
  foreach data $eco_endpoints {
    lassign $data data_name data_pin data_source
    if {$data_name eq $name && $data_pin eq "RESET_B"} {
      set reset_refs [lrange [lindex $data_source 1] 1 end]
    }
  }
  set scan_flops {}
  foreach other [$block getInsts] {
    if {[$other findITerm SCE] ne "NULL" && [dict exists $start_cells [$other getName]]} {
      lappend scan_flops $other
    }
  }
  foreach pin {RESET_B SCE} {
    if {$pin eq "RESET_B"} {
      set candidates [reference_candidates $reset_refs]
    } else {
      set candidates [lmap other $scan_flops {list [[$other findITerm SCE] getNet] [inst_xy $other]}]
    }
    set roomy [lmap candidate $candidates {
      set net [lindex $candidate 0]
      expr {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] < 8 ? $candidate : [continue]}
    }]
    set chosen [nearest $roomy $xy]
    if {$chosen eq ""} {
      utl::error FLW 57 "eco: no $pin net with room for $name"
    }
    [$inst findITerm $pin] connect $chosen
  }
  set chain_net [[$neighbour findITerm SCD] getNet]
  [$neighbour findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_net
  [$neighbour findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts "eco: $name on clock leaf [$leaf getName] ([llength $sinks] sinks), scan ahead of [$neighbour getName]"
}

# SWEEP
# Gates that the change leaves without a load are removed, back through their inputs
set removed {}
set gate_gaps {}
set work $swept_roots
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[catch {$net getName}]} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  set master [[$driver getMaster] getName]
  if {[$driver findITerm CLK] ne "NULL" || [$driver getMaster] eq "NULL" || [[$driver getMaster] isBlock]} {
    continue
  }
  set others 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set others 1
    }
  }
  if {$others} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] $master"
  set box [$driver getBBox]
  dict lappend gate_gaps [$box yMin] [list [$box xMin] [$box xMax] [$driver getOrient]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
puts "eco: [llength $removed] gates without a load removed"
set removed_file [open $::env(ECO_REPORTS)/removed.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file

# FANOUT OF START NETS
# A start net keeps its driver, so where the new loads would take it past the fanout limit of 8 they
# move behind one new buffer beside them
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $pins_before [$net getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} {
    continue
  }
  set moved [lmap iterm $loads {expr {[dict exists $start_cells [[$iterm getInst] getName]] ? [continue] : $iterm}}]
  if {[llength $loads] - [llength $moved] + 1 > 8} {
    utl::error FLW 56 "eco: [$net getName] has no room for a buffer ([llength $loads] loads)"
  }
  set name "eco_lane_swap_fanout_$fanout_buffers"
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block "eco_fanout_net_$fanout_buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set xs {}
  set ys {}
  foreach iterm $moved {
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect $output
    lassign [inst_xy $inst] x y
    foreach key [dict keys $new_insts] {
      if {[dict get $new_insts $key] eq $inst && [dict exists $places $key]} {
        lassign [dict get $places $key] x y
      }
    }
    lappend xs $x
    lappend ys $y
  }
  dict set new_insts $name $buffer
  dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  incr fanout_buffers
  puts "eco: [$net getName] ([llength $loads] loads) drives [llength $moved] new loads through $name"
}

# PLACEMENT
# Start cells are locked while the new ones are legalized, so that none of them moves. Each new cell
# then holds its place too, so that a later round moves only what it adds.
dict for {name inst} $new_insts {
  set xy [dict get $places $name]
  $inst setLocation [expr {int([lindex $xy 0]) - [[$inst getMaster] getWidth] / 2}] [expr {int([lindex $xy 1])}]
  $inst setPlacementStatus PLACED
}
global_connect

# Held cells and nets: every start cell and net, so that a repair changes only the edit's own cells
# and their nets. A start net that took new loads keeps its driver.
proc hold_start {on} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $on
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::pins_before [$net getName]]} {
      $net setDoNotTouch $on
    }
  }
}

proc place_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::fixed $name]
        && [dict get $::fixed $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::fixed [$inst getName] [[$inst getMaster] getName]
  }
}

set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set fixed [$inst getName] [[$inst getMaster] getName]
  }
}
place_new

# ROUTES
# Each round routes only the nets whose pins it changed, and every other wire stays as it is. The
# detailed router does not keep the wires that it is given in its own session: with every net routed
# again it rewrote 11,003 nets, and with only the changed nets' wires taken off it left 74 clock nets
# open and 147 minimum-area faults on untouched double-width clock routes (run lane-swap-2). So the
# round's database is written as DEF and routed in a scratch session (flow/eco_route.py) in which every
# other net is a special net whose shapes are fixed special wires; the routed nets' wires and any
# antenna diodes come back as wire-encoder calls, replayed here. Each step's wall time is logged.
set rerouted {}
set step_times {}
proc step_time {name start} {
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::step_times [list $name $seconds]
  puts [format "eco: step %s took %.1f s" $name $seconds]
}

proc eco_cell {name master x y orient pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 58 "eco: no net $net_name for the routed cell $name"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_route_cells $name
}

proc eco_wire {net_name ops} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 59 "eco: routed net $net_name is missing or still has a wire"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    switch [lindex $op 0] {
      path {
        set layer [$tech findLayer [lindex $op 1]]
        set next [lindex $ops [expr {$i + 1}]]
        if {[lindex $next 0] eq "rule"} {
          set rule [[$block findNonDefaultRule [lindex $next 1]] getLayerRule $layer]
          $encoder newPath $layer [lindex $op 2] $rule
          incr i
        } else {
          $encoder newPath $layer [lindex $op 2]
        }
      }
      point {
        $encoder addPoint {*}[lrange $op 1 end]
      }
      via {
        $encoder addTechVia [$tech findVia [lindex $op 1]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 end]
      }
      default {
        utl::error FLW 60 "eco: unknown wire operation $op on $net_name"
      }
    }
  }
  $encoder end
}

proc route_changed {pins_round tag} {
  set block [ord::get_db_block]
  set start [clock milliseconds]
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $pins_round $name] && [dict get $pins_round $name] eq [net_pins $net]} {
      continue
    }
    lappend changed $name
    if {![dict exists $::rerouted $name]} {
      dict set ::rerouted $name 1
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] nets to route"
  if {[llength $changed] == 0} {
    return 0
  }
  set prefix $::env(ECO_REPORTS)/$tag
  # Where the router leaves faults against held wires, those held nets are released: their wires are
  # taken off too and the round is routed again with them, at most four attempts in all. A round that
  # still has faults stops the ECO. Against fixed wires the router's faults stop falling after about 15
  # of its iterations (run splice-1: 1,057 after the first, 218 after 14, 221 after 39), so an attempt
  # that may release nets stops at 20 and the last one runs the usual 64.
  set released {}
  for {set attempt 1} {1} {incr attempt} {
    file delete -force ${prefix}_wires.tcl ${prefix}_wires.tcl.release
    set handle [open $prefix.nets w]
    puts $handle [join [concat $changed $released] "\n"]
    close $handle
    set start [clock milliseconds]
    write_def $prefix.def
    step_time "$tag attempt $attempt DEF written" $start
    set start [clock milliseconds]
    set failed [catch {exec env ECO_ROUTE_DEF=$prefix.def ECO_ROUTE_NETS=$prefix.nets ECO_ROUTE_OUT=${prefix}_wires.tcl \
      ECO_ROUTE_REPORT=${prefix}_$attempt ECO_ROUTE_END_ITER=[expr {$attempt < 4 ? 20 : 64}] ECO_ROUTE_THREADS=$::env(ECO_THREADS) ECO_ROUTE_LEFS=$::env(ECO_LEFS) \
      FLOW_HOME=$::env(FLOW_HOME) FLOW_SCRIPTS=$::env(FLOW_SCRIPTS) \
      openroad -python -no_init -no_splash -exit -threads $::env(ECO_THREADS) \
      $::env(FLOW_SCRIPTS)/eco_route.py > ${prefix}_${attempt}_route.log 2>@1} message]
    step_time "$tag attempt $attempt scratch route" $start
    if {[file exists ${prefix}_wires.tcl.release]} {
      set handle [open ${prefix}_wires.tcl.release]
      set more [lsearch -all -inline -not [split [read $handle] "\n"] {}]
      close $handle
      if {$attempt == 4} {
        utl::error FLW 63 "eco: $tag attempt $attempt left router faults ([llength $more] held nets among their sources), see ${prefix}_${attempt}_route.log"
      }
      if {[llength $more] == 0} {
        # Faults among the routed nets alone: the last attempt, with the full iteration count
        puts "eco: $tag attempt $attempt: router faults among the routed nets only, routed again in full"
        set attempt 3
        continue
      }
      foreach name $more {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend released $name
        dict set ::rerouted $name 1
      }
      puts "eco: $tag attempt $attempt: router faults against [llength $more] held nets, released"
      continue
    }
    if {$failed || ![file exists ${prefix}_wires.tcl]} {
      utl::error FLW 61 "eco: the scratch route of $tag failed ($message), see ${prefix}_${attempt}_route.log"
    }
    break
  }
  set changed [concat $changed $released]
  set start [clock milliseconds]
  set ::eco_route_cells {}
  source ${prefix}_wires.tcl
  foreach name $changed {
    set net [$block findNet $name]
    if {[llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
      utl::error FLW 62 "eco: $name has no wire after the scratch route"
    }
  }
  foreach name $::eco_route_cells {
    dict set ::fixed $name [[[$block findInst $name] getMaster] getName]
  }
  global_connect
  puts "eco: $tag: [llength $changed] nets routed, [llength $::eco_route_cells] antenna diodes, $::eco_route_antennas antenna faults left"
  file delete $prefix.def
  step_time "$tag wires replayed" $start
  return [llength $changed]
}

# The kit's rules hold one process corner; sign-off scales capacitance by 1.12 at slow and 0.88 at
# fast, and so does this copy. The extraction runs in a session of its own on a written copy of the
# database, since extract_parasitics rewrites the wires of the database that it reads
# (flow/eco_extract.tcl).
proc extracted_timing {name} {
  set start [clock milliseconds]
  set spef $::env(ECO_REPORTS)/$name
  write_db $spef.odb
  exec env EXTRACT_DB=$spef.odb EXTRACT_SPEF=$spef.spef FLOW_HOME=$::env(FLOW_HOME) \
    openroad -no_init -no_splash -exit -threads 1 $::env(FLOW_SCRIPTS)/eco_extract.tcl > $spef.log 2>@1
  file delete $spef.odb
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec awk -v factor=$factor -f $::env(FLOW_SCRIPTS)/spef_scale.awk $spef.spef > ${spef}_$corner.spef
    read_spef -corner $corner ${spef}_$corner.spef
  }
  puts "eco: timing with extracted parasitics, $name"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  step_time "$name extraction and timing" $start
}

# ROUND 1: DRIVE
# Slew, capacitance and fanout of the new nets, judged on placement estimates, then the first routes
step_time "patch and placement" $::eco_start
set start [clock milliseconds]
hold_start 1
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
hold_start 0
place_new
step_time "round1 drive repair" $start
route_changed $pins_before round1
extracted_timing eco_round1

# ROUND 2: TIMING
# Setup and hold of the edit with extracted parasitics. The start paths keep their slack, which lies
# above these margins, so only new paths are repaired.
set pins_round2 {}
foreach net [$block getNets] {
  dict set pins_round2 [$net getName] [net_pins $net]
}
set start [clock milliseconds]
hold_start 1
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
hold_start 0
place_new
step_time "round2 timing repair" $start
if {[route_changed $pins_round2 round2] > 0} {
  extracted_timing eco_round2
}
write_db $::env(ECO_REPORTS)/eco_routed.odb
set start [clock milliseconds]

# FILL
# The start fill goes back wherever no new cell took its place. The gaps that the removed fill and the
# removed gates leave beside the new cells are filled again, widest cell first, and nowhere else gains
# fill. Without the removed gates' gaps, sign-off's DRC found four NWell notches (NW.b) in the
# configuration's rows (run lane-swap-2).
set taken {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept 0
set dropped {}
set freed {}
foreach cell $fill {
  lassign $cell name master xy orient
  lassign $xy x y
  set width [[$db findMaster $master] getWidth]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend dropped $name
    dict lappend freed $y [list $x [expr {$x + $width}] $orient]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}

dict for {y spans} $gate_gaps {
  foreach span $spans {
    dict lappend freed $y $span
  }
}
set fill_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} \
  [lmap name $::env(FILL_CELLS) {$db findMaster $name}]]
set new_fill 0
dict for {y spans} $freed {
  foreach span $spans {
    lassign $span x end orient
    set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    while {$x < $end} {
      set blocked 0
      foreach cell $cells {
        if {[lindex $cell 0] <= $x && $x < [lindex $cell 1]} {
          set x [lindex $cell 1]
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set limit $end
      foreach cell $cells {
        if {[lindex $cell 0] > $x && [lindex $cell 0] < $limit} {
          set limit [lindex $cell 0]
        }
      }
      foreach master $fill_masters {
        if {$x + [$master getWidth] <= $limit} {
          break
        }
      }
      if {$x + [$master getWidth] > $limit} {
        utl::error FLW 55 "eco: a gap at ($x, $y) is narrower than the smallest fill cell"
      }
      set inst [odb::dbInst_create $block $master "ECO_FILL_$new_fill"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr new_fill
      set x [expr {$x + [$master getWidth]}]
    }
  }
}
global_connect
check_placement -verbose
puts "eco: $kept start fill cells put back, [llength $dropped] taken by new cells, $new_fill new fill cells"
set dropped_file [open $::env(ECO_REPORTS)/fill_removed.txt w]
puts $dropped_file [join $dropped "\n"]
close $dropped_file

# CLOCK TREE
# Only the leaves that took the new flops may change. An antenna diode that the repair put on a clock
# net that the router laid again is no part of the tree, and is listed.
set clock_changes {}
set clock_diodes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $clock_before $name]} {
    lappend clock_changes "$name new"
    continue
  }
  set before [dict get $clock_before $name]
  set added {}
  foreach pin [lmap pin $pins {expr {$pin ni $before ? $pin : [continue]}}] {
    set inst [$block findInst [lindex $pin 0]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend clock_diodes "$name [lindex $pin 0]"
    } else {
      lappend added $pin
    }
  }
  set lost [lmap pin $before {expr {$pin ni $pins ? $pin : [continue]}}]
  set new_names [lmap inst [dict values $new_insts] {$inst getName}]
  if {[llength $lost] > 0 || [llength [lmap pin $added {expr {[lindex $pin 0] in $new_names ? [continue] : $pin}}]] > 0} {
    lappend clock_changes $name
  }
}
if {[llength $clock_changes] > 0} {
  utl::error FLW 54 "eco: clock nets changed beyond the new flops: [lrange $clock_changes 0 9]"
}
puts "eco: [llength $clock_diodes] antenna diodes on clock nets: $clock_diodes"

puts "eco: [dict size $rerouted] nets routed: those whose pins changed and the held nets released"
set rerouted_file [open $::env(ECO_REPORTS)/rerouted.txt w]
puts $rerouted_file [join [dict keys $rerouted] "\n"]
close $rerouted_file
step_time "fill and clock-tree check" $start
write_db $::env(ECO_OUT)
step_time "whole ECO" $::eco_start
set times_file [open $::env(ECO_REPORTS)/step_times.txt w]
foreach step $step_times {
  puts $times_file [format "%-40s %8.1f s" {*}$step]
}
close $times_file
