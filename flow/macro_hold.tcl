# HOLD AT MACRO INPUTS
# The macros need up to 1.07 ns of input hold at slow, and repair_timing leaves some of their pins short
# (RSZ-0064). Each such pin gets delay cells of its own on its load pin, sized to the shortfall.
proc macro_hold_repair {parasitics} {
  set block [ord::get_db_block]
  set margin $::env(HOLD_SLACK_MARGIN)
  for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $margin} {
          lappend short [list $pin [expr {$margin - $slack}]]
        }
      }
    }
    puts "macro input hold, round $round: [llength $short] pins short"
    if {[llength $short] == 0} {
      break
    }
    foreach item $short {
      lassign $item pin need
      set cell [expr {$need > 0.35 ? "sg13g2_dlygate4sd3_1" : ($need > 0.18 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
      set index [incr ::macro_hold_count]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name macro_hold_$index -net_name macro_hold_net_$index
    }
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
}
