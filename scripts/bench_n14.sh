#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "${BASH_SOURCE[0]}")/.."

fail() {
  echo "BENCH N14 FAIL $*" >&2
  exit 1
}

out=build/bench_n14
iterations=14
run="+test=cal_lag15"

# TOOLS AND INPUTS
for tool in verilator make timeout python3; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
sram_model="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
sram_core="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cell_primitives="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

for file in "$sram_model" "$sram_core" "$cell_primitives" "$cell_models" design.json; do
  [ -f "$file" ] || fail "missing $file"
done

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in design.json"
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# DESIGN AT N = 14
# Verilator 5.046 refuses a defparam below the first level and a configuration's parameter
# override, and Icarus cannot build the bench, so the top file is copied with its parameter default
# changed. The copy must differ from rtl/ in that one line.
for index in "${!rtl_files[@]}"; do
  if [ "$(basename "${rtl_files[$index]}")" = "$top.sv" ]; then
    sed -E "s/^( *parameter int CORDIC_ITERATIONS) = [0-9]+$/\1 = $iterations/" \
      "${rtl_files[$index]}" > "$out/$top.sv"
    changed=$(diff "${rtl_files[$index]}" "$out/$top.sv" | grep -c '^>' || true)
    [ "$changed" -eq 1 ] || fail "no single CORDIC_ITERATIONS default in ${rtl_files[$index]}"
    rtl_files[$index]="$out/$top.sv"
  fi
done
[ -f "$out/$top.sv" ] || fail "no file $top.sv among the RTL files"

# BUILD
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique -j 4 --Mdir "$out/obj" --top-module "$bench_top" -o bench \
  "${bench_files[@]}" "${rtl_files[@]}" "$sram_model" "$sram_core" "$cell_primitives" "$cell_models" \
  > "$out/build.log" 2>&1 \
  || { grep -A 3 '%Error' "$out/build.log" | head -n 20 >&2; fail "build error, see $out/build.log"; }

# RUN
status=0
timeout 300 "$out/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$out/run.log" 2>&1 || status=$?
grep -v '^- \|^$' "$out/run.log" || true
echo "build and run took $(( $(date +%s) - start )) s, log in $out/run.log"

[ "$status" -ne 124 ] || fail "time-out after 300 s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"
grep -q "N = $iterations\$" "$out/run.log" || fail "the bench did not measure N = $iterations"
last=$(grep -v '^- \|^$' "$out/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "last line of $out/run.log is not BENCH PASS"
echo "BENCH N14 PASS"
