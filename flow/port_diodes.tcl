# ANTENNA DIODES AT THE INPUT PORTS
# The block's abstract (LEF view) carries no antenna values, so a chip's router and antenna check see no
# gate behind an input pin, and the chip's wire up to the pin charges the gates inside the block
# unseen. Each input port's net therefore gets one sg13g2_antennanp placed at its pin, before global
# routing, so that the diode joins the net on the block's own lower layers, ahead of any chip wire. A
# net that already has an antenna cell gets none, so the step can run again (the ECO rounds source this
# file through global_route_pre.tcl and add nothing).
proc port_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 90 "sg13g2_antennanp is not in the libraries"
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  set kept 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 91 "input port [$bterm getName] has no net"
    }
    set has_diode 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        set has_diode 1
        break
      }
    }
    if {$has_diode} {
      incr kept
      continue
    }
    set pin [$bterm getBBox]
    # The pin's centre, pulled inside the core; the legaliser then takes the nearest free sites
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
    set inst [odb::dbInst_create $block $master port_diode_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr added
  }
  if {$added > 0} {
    global_connect
    detailed_placement
    check_placement
  }
  puts "port diodes: $added added, $kept input ports already had an antenna cell"
  return $added
}
