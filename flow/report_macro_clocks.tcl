# MACRO CLOCK ARRIVALS OF A ROUTED DATABASE, ONE CORNER A RUN
# Prints the latest rising arrival (late derate of the SDC) at every macro clock pin, as the trunk
# plan's table of macro clocks gives them. A report: it judges nothing, and stops if a macro clock pin
# has no arrival. Environment: TIMING_CORNER (slow or fast), TIMING_DB, TIMING_SDC, TIMING_SPEF,
# FLOW_HOME.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(TIMING_CORNER)
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty ${sram_lib}_slow_1p08V_125C.lib
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty ${sram_lib}_fast_1p32V_m55C.lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

puts "MACRO CLOCKS, $corner corner (ns, latest rising arrival from the clock port)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
  foreach pin {A_CLK B_CLK} {
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 70 "no arrival at [$inst getName]/$pin"
    }
    puts [format "  %-36s %s %.3f" [$inst getName] $pin $arrival]
  }
}
