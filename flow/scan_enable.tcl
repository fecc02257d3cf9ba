# SCAN ENABLE TREE
# repair_design drives the 4,850 scan enable pins through a tree of sg13g2_buf_1 with slews up to 1.7 ns.
# It is replaced by a balanced tree: groups of at most eight pins by location, a buffer at each group's
# centre, and larger buffers at each level up.

proc scan_enable_groups {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {8 * int(ceil([llength $items] / 16.0))}]
  concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [scan_enable_groups [lrange $sorted $half end]]
}

set block [ord::get_db_block]
set port_net [$block findNet scan_en]

# Old tree
set sinks {}
set old_buffers {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en: removed [llength $old_buffers] buffers, [llength $sinks] pins"

# New tree, one level at a time from the pins up
set items [lmap iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  list $iterm $x $y
}]
set level 0
foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16} {
  if {[llength $items] <= 4} {
    break
  }
  set next {}
  set index 0
  foreach group [scan_enable_groups $items] {
    set name scan_enable_${level}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    set x 0
    set y 0
    foreach item $group {
      [lindex $item 0] connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  puts "scan_en: level $level, [llength $next] x $master"
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $port_net
}
