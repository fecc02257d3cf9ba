set block [ord::get_db_block]

# BRANCH ROOTS
# The tree builder moves each branch root to the centre of its sinks. The roots go back to the places
# that flow/trunk.tcl gave them, next to their delay stages.
foreach {name place} $::clock_root_places {
  clock_place [$block findInst $name] {*}$place
}

# FANOUT OF THE TREE
# The tree builder can leave a small tree's root with more than the kit's eight loads (clk_obs had 16).
# Such a root gets one sg13g2_buf_8 for every eight of its loads, placed at their centre.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lsort -integer -index 1 [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    list $iterm {*}[lrange [$iterm getAvgXY] 1 2]
  }]]
  if {[llength $loads] <= 8} {
    continue
  }
  set index 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name [$net getName]_split_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_split_$name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "[$net getName]: [llength $loads] loads split over $index buffers"
}

# TIMING WITH THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, so the SDC is read again now that the
# tree exists
set ::clock_tree_built 1
read_sdc $::env(PIPIT_SDC)

# The trunk and upper tree nets are routed on Metal4 and Metal5 at double width, so their estimate
# takes Metal4's resistance rather than the platform's clock wire, which read the trunk 0.6 ns slow
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Setup only. Hold waits for global routing, where the branches are balanced first: hold cells put in
# against this tree's arrivals were left on setup paths once the branches moved (run final-2).
repair_timing_helper -setup
detailed_placement
global_connect
check_placement -verbose
source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
clock_leaf_report
