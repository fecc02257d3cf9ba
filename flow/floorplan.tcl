# CORE AT THE RTL-FREEZE OUTLINE
# The outline is the one fixed at RTL freeze (52% of the synthesized area then, 1.6:1), which the
# specification's die goals hold: the core stays 2,460.48 x 1,538.46 um whatever the synthesized area.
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

set core_width 2460.48
set core_height 1538.46

# Ten microns around the core hold the pins' access and nothing else
set margin_x 10.08
set margin_y 11.34
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Standard cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%% utilization)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
