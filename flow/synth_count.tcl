# CELLS BY UNIT
# ABC's buffers are removed at the floorplan, so they are left out of the count and the area
set counts [dict create]
set areas [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_buf_* [$master getName]] || [$master isBlock]} {
    continue
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] == 1 ? "(top)" : [lindex $path 0]}]
  if {$unit eq "u_control" && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] /]
  }
  dict incr counts $unit
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}

set report [open $::env(REPORTS_DIR)/synth_cells_by_unit.txt w]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-32s %8d %12.0f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-32s %8d %12.0f" total $total $total_area]
close $report
puts "Cells without buffers: $total, [format %.0f $total_area] um2"
