#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "${BASH_SOURCE[0]}")/.."

usage() {
  echo "usage: scripts/fourstate.sh [--design FILE] [--drop-reset MODULE:SIGNAL]" >&2
  exit 2
}

fail() {
  echo "FOURSTATE FAIL $*" >&2
  exit 1
}

# OPTIONS
# --drop-reset removes the reset assignment of one flop from a copy of the RTL, so that the check
# can be seen to fail. rtl/ itself is never touched. --design reads the RTL files of another design
# description, such as an ECO's patched copy, and puts the results in a folder of its own.
drop_module=""
drop_signal=""
design=design.json
out=build/fourstate
while [ $# -gt 0 ]; do
  case "$1" in
    --design)
      [ $# -ge 2 ] || usage
      design="$2"
      out="build/fourstate/$(basename "$(dirname "$(dirname "$2")")")"
      shift 2
      ;;
    --drop-reset)
      [ $# -ge 2 ] || usage
      drop_module="${2%%:*}"
      drop_signal="${2#*:}"
      [ -n "$drop_module" ] && [ -n "$drop_signal" ] && [ "$drop_module" != "$2" ] || usage
      shift 2
      ;;
    *)
      usage
      ;;
  esac
done

# TOOLS AND INPUTS
for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
sram_model="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
sram_core="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cell_primitives="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
bench=tests/fourstate/pipit_fourstate_tb.sv

for file in "$sram_model" "$sram_core" "$cell_primitives" "$cell_models" "$bench" "$design"; do
  [ -f "$file" ] || fail "missing $file"
done

mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in design.json"
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

if [ -n "$drop_module" ]; then
  out="$out/drop_reset"
fi
rm -rf "$out/rtl" "$out/pipit_fourstate.vvp" "$out/compile.log" "$out/run.log"
mkdir -p "$out"

# BAD INPUT
# The first assignment to the signal inside an 'if (!rst...)' branch of the module's file is deleted.
if [ -n "$drop_module" ]; then
  source_file="$(dirname "${rtl_files[0]}")/$drop_module.sv"
  [ -f "$source_file" ] || fail "missing $source_file"
  mkdir -p "$out/rtl"
  copy="$out/rtl/$drop_module.sv"
  awk -v signal="$drop_signal" '
    /if \(!rst[a-z_]*\)/ { in_reset = 1 }
    /end else/ { in_reset = 0 }
    !done && in_reset && $1 == signal && $2 == "<=" { print "dropped line " NR ": " $0 > "/dev/stderr"; done = 1; next }
    { print }
    END { if (!done) exit 1 }
  ' "$source_file" > "$copy" 2> "$out/drop_reset.txt" || fail "no reset assignment of $drop_signal in $source_file"
  cat "$out/drop_reset.txt"
  for index in "${!rtl_files[@]}"; do
    if [ "${rtl_files[$index]}" = "$source_file" ]; then
      rtl_files[$index]="$copy"
    fi
  done
fi

# BUILD
# The kit's cell file is read as a library, so only the clock-gate cell is elaborated from it
start=$(date +%s.%N)
iverilog -g2012 -DFUNCTIONAL -s pipit_fourstate_tb -o "$out/pipit_fourstate.vvp" \
  "$bench" "${rtl_files[@]}" "$sram_model" "$sram_core" \
  -l "$cell_primitives" -l "$cell_models" > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log" >&2; fail "compile error, see $out/compile.log"; }

# RUN
status=0
timeout 60 vvp -n "$out/pipit_fourstate.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
elapsed=$(awk -v start="$start" -v stop="$(date +%s.%N)" 'BEGIN { printf "%.1f", stop - start }')
echo "build and run took $elapsed s, log in $out/run.log"

[ "$status" -ne 124 ] || fail "time-out after 60 s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"
grep -q "^FOURSTATE PASS$" "$out/run.log" || fail "no FOURSTATE PASS in $out/run.log"
