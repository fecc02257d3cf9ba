#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "${BASH_SOURCE[0]}")/.."

usage() {
  echo "usage: scripts/scan_shift.sh [--break-chain K | --drop-enable K] DATABASE.odb" >&2
  exit 2
}

fail() {
  echo "SCANSHIFT FAIL $*" >&2
  exit 1
}

# OPTIONS
# --break-chain ties the scan input of the middle flop of chain K low, and --drop-enable ties its scan
# enable low, in a copy of the database under build/scan, so that the check can be seen to fail.
# The database that is given is only read.
defect=""
defect_chain=""
database=""
while [ $# -gt 0 ]; do
  case "$1" in
    --break-chain | --drop-enable)
      [ $# -ge 2 ] || usage
      [[ "$2" =~ ^[0-7]$ ]] || usage
      defect="${1#--}"
      defect_chain="$2"
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      [ -z "$database" ] || usage
      database="$1"
      shift
      ;;
  esac
done
[ -n "$database" ] || usage

# TOOLS AND INPUTS
for tool in openroad yosys verilator make timeout awk; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
bench=tests/scan/pipit_scan_tb.sv

for file in "$database" "$cell_liberty" "$sram_liberty" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

name="$(basename "$database" .odb)"
if [ -n "$defect" ]; then
  name="${name}_${defect}_${defect_chain}"
fi
out="build/scan/$name"
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s.%N)

# NETLIST AND CHAINS
# Each chain is traced from scan_in[K] through buffers, hold delay cells and SCD pins to scan_out[K].
# A chain that breaks, repeats a flop or leaves one out gets length -1, which the testbench never accepts.
cat > "$out/netlist.tcl" << 'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[loads $output]
      }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list bterm $bterm]
  }
  return $found
}

proc trace {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set next {}
    foreach pair [loads $net] {
      lassign $pair kind load
      if {$kind eq "bterm"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          return [list $order ""]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} {
      return [list $order "[llength $next] scan inputs after [llength $order] flops"]
    }
    set flop [lindex $next 0]
    if {$flop in $order} {
      return [list $order "loops back to [$flop getName]"]
    }
    lappend order $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $order "[$flop getName] drives no net"]
    }
  }
}

# DEFECT
if {$::env(SCAN_DEFECT) ne ""} {
  set chain $::env(SCAN_DEFECT_CHAIN)
  set order [lindex [trace $chain] 0]
  set flop [lindex $order [expr {[llength $order] / 2}]]
  set pin [expr {$::env(SCAN_DEFECT) eq "break-chain" ? "SCD" : "SCE"}]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_defect_tie]
  set tie_net [odb::dbNet_create $block scan_defect_low]
  [$tie findITerm L_LO] connect $tie_net
  lassign [$flop getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$flop findITerm $pin] disconnect
  [$flop findITerm $pin] connect $tie_net
  puts "DEFECT chain $chain: $pin of [$flop getName] (flop [expr {[llength $order] / 2 + 1}] of [llength $order]) tied low"
  write_db $::env(SCAN_OUT)/defect.odb
}

# TRACE
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flops
  }
}
set lengths [open $::env(SCAN_OUT)/lengths.txt w]
set seen {}
set total 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [trace $chain] order problem
  foreach flop $order {
    if {[dict exists $seen $flop]} {
      set problem "shares [$flop getName] with chain [dict get $seen $flop]"
    }
    dict set seen $flop $chain
  }
  if {$problem eq "" && [llength $order] > 0} {
    set length [llength $order]
    incr total $length
    puts "CHAIN $chain: $length flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  } else {
    set length -1
    puts "CHAIN $chain: broken, $problem"
  }
  puts $lengths "$chain $length"
}
close $lengths
puts "FLOPS $flops scan flops, $total on whole chains"
if {$total != $flops} {
  puts "COVER $flops scan flops, [expr {$flops - [dict size $seen]}] on no chain"
}

write_verilog $::env(SCAN_OUT)/pipit_dpd.v
EOF

SCAN_DB="$database" SCAN_OUT="$out" SCAN_DEFECT="$defect" SCAN_DEFECT_CHAIN="$defect_chain" \
  timeout 120 openroad -exit -no_init -threads 4 "$out/netlist.tcl" > "$out/netlist.log" 2>&1 \
  || { tail -n 20 "$out/netlist.log" >&2; fail "openroad error, see $out/netlist.log"; }
grep '^DEFECT\|^CHAIN\|^FLOPS\|^COVER' "$out/netlist.log" || true
[ -s "$out/pipit_dpd.v" ] || fail "no netlist written"
[ "$(wc -l < "$out/lengths.txt")" -eq 8 ] || fail "chain lengths missing in $out/lengths.txt"

# CELL MODELS
# Liberty functions give the cells, and the SRAM's ports give an empty module, because shift never
# reads the tables. read_liberty leaves the clock gate out, so the testbench brings its own model.
yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "yosys error, see $out/cells.log"
yosys -q -p "read_liberty -lib $sram_liberty; write_verilog -noattr -blackboxes $out/sram.v" \
  > "$out/sram.log" 2>&1 || fail "yosys error, see $out/sram.log"

# BUILD
verilator --binary --timing -j 4 --top-module pipit_scan_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o pipit_scan "$bench" "$out/pipit_dpd.v" "$out/cells.v" "$out/sram.v" \
  > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log" >&2; fail "verilator error, see $out/build.log"; }

# RUN
plusargs=()
while read -r chain length; do
  plusargs+=("+length$chain=$length")
done < "$out/lengths.txt"
status=0
timeout 60 "$out/obj/pipit_scan" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
elapsed=$(awk -v start="$start" -v stop="$(date +%s.%N)" 'BEGIN { printf "%.1f", stop - start }')
echo "netlist, build and run took $elapsed s, log in $out/run.log"

[ "$status" -ne 124 ] || fail "time-out after 60 s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"
if grep -q '^COVER' "$out/netlist.log"; then
  fail "scan flops outside the chains, see $out/netlist.log"
fi
grep -q "^SCANSHIFT PASS$" "$out/run.log" || fail "no SCANSHIFT PASS in $out/run.log"
