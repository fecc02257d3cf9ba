# CORE FROM THE SYNTHESIZED AREA
# Core area is (standard-cell area + macro area) / CORE_UTILIZATION_TARGET as a CORE_ASPECT:1 rectangle.
# ABC's buffers are left out, because the floorplan step removes them.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * round(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $::env(CORE_ASPECT) / $row_height)}]

# Ten microns around the core hold the pins' access and nothing else
set margin_x 10.08
set margin_y 11.34
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Standard cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%% utilization)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
