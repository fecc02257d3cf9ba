set view $::env(VIEW)
set out $::env(VIEWS_DIR)
set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# Committed text views open with a line that names their generator
proc stamp {path line} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $line
  puts -nonewline $file $text
  close $file
}

# LIBRARIES
# Standard cells and SRAM by corner
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {$view eq "lib"} {
  # One corner a session, because a model written with several loaded takes the slowest clock to output
  set corner $::env(VIEWS_CORNER)
  lassign [dict get $corners $corner] cells macro
  read_liberty $platform/lib/$cells.lib
  read_liberty ${sram}_$macro.lib
} elseif {$view eq "sdc"} {
  # Every corner, so that each port budget counts from a register near the mean arrival at all three
  define_corners {*}[dict keys $corners]
  dict for {corner files} $corners {
    lassign $files cells macro
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner ${sram}_$macro.lib
  }
}

read_db $::env(VIEWS_DB)

# PARASITICS
if {$view eq "spef"} {
  # The kit's extraction rules hold one process corner, so one SPEF serves every timing corner
  file delete $out/pipit_dpd.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/pipit_dpd.spef

  # An unrouted database extracts nothing and gets only a warning
  if {![file exists $out/pipit_dpd.spef]} {
    error "no parasitics extracted from $::env(VIEWS_DB)"
  }
}

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/pipit_dpd.lef
  stamp $out/pipit_dpd.lef "# Written by flow/write_views.tcl (make view-lef) from the routed block"
}

# NETLISTS
if {$view eq "netlist"} {
  # The plain netlist leaves out fill, taps and antenna diodes, as the flow's 6_final.v does
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0 || [$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP CORE_FEEDTHROUGH}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/pipit_dpd.v
  write_verilog -include_pwr_gnd $out/pipit_dpd_power.v
}

# TIMING MODEL
if {$view eq "lib"} {
  read_spef $out/pipit_dpd.spef

  # The model would count each input's driving cell into every arc from that input, the clock ports'
  # too, and the chip's timing adds the real driver again. The mode's set_driving_cell is skipped.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}

  # Functional constraints as the flow reads them, with scan_en and scan_mode free. The model then
  # keeps the arcs of both modes, and the chip's own case analysis selects one.
  set ::env(PIPIT_FLOW) 1
  set ::clock_tree_built 1
  read_sdc $project/constraints/func.sdc

  write_timing_model -library_name pipit_dpd_$corner -cell_name pipit_dpd $out/pipit_dpd_$corner.lib
  stamp $out/pipit_dpd_$corner.lib "/* Written by flow/write_views.tcl (make view-lib) from the routed block, $corner corner */"
}

# CONSTRAINTS
if {$view eq "sdc"} {
  read_spef $out/pipit_dpd.spef

  # The mode as sign-off reads it, with its case analysis on scan_en and scan_mode
  set mode $::env(VIEWS_MODE)
  unset -nocomplain ::env(PIPIT_FLOW)
  set ::clock_tree_built 1
  read_sdc $project/constraints/$mode.sdc

  write_sdc -no_timestamp $out/pipit_dpd_$mode.sdc
  stamp $out/pipit_dpd_$mode.sdc "# Written by flow/write_views.tcl (make view-sdc) from constraints/$mode.sdc on the routed block"
}
