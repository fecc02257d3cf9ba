#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: CLOCK_DB=DATABASE.odb scripts/clock_check.sh [--plan FILE] [--move-gate GATE:NS | --detach NET |" >&2
  echo "         --delay NET:COUNT | --bypass GATE] [REPORT]" >&2
  exit 2
}

fail() {
  echo "CLOCKCHECK FAIL $*" >&2
  exit 1
}

# OPTIONS
# The defects are made in the OpenROAD session only, so that each check can be seen to fail on a bad
# input. GATE is a plan name such as G_CAL. The database that is given is only read.
defect=""
report=""
while [ $# -gt 0 ]; do
  case "$1" in
    --plan)
      [ $# -ge 2 ] || usage
      export CLOCK_PLAN="$2"
      shift 2
      ;;
    --move-gate | --detach | --delay | --bypass)
      [ $# -ge 2 ] && [ -z "$defect" ] || usage
      case "$1" in
        --move-gate) [[ "$2" =~ ^G_[A-Z]+:-?[0-9.]+$ ]] || usage ;;
        --delay) [[ "$2" =~ ^[^:]+:[1-9][0-9]*$ ]] || usage ;;
      esac
      defect="$(echo "${1#--}" | cut -d- -f1) ${2/:/ }"
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      [ -z "$report" ] || usage
      report="$1"
      shift
      ;;
  esac
done

# Paths given relative to the caller's folder, before moving to the project's root
absolute() {
  [ -z "$1" ] || realpath -m "$1"
}
report="$(absolute "$report")"
export CLOCK_DB="$(absolute "${CLOCK_DB:-}")"
export CLOCK_PLAN="$(absolute "${CLOCK_PLAN:-}")"
export CLOCK_SPEF_SLOW="$(absolute "${CLOCK_SPEF_SLOW:-}")"
export CLOCK_SPEF_FAST="$(absolute "${CLOCK_SPEF_FAST:-}")"
cd "$(dirname "${BASH_SOURCE[0]}")/.."

# TOOLS AND INPUTS
command -v openroad > /dev/null || fail "tool openroad not found"
[ -n "${CLOCK_DB:-}" ] || fail "CLOCK_DB is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
plan="${CLOCK_PLAN:-scripts/clock_plan.tcl}"
for file in "$CLOCK_DB" "$plan" constraints/func.sdc "$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl" \
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -n "$CLOCK_SPEF_SLOW$CLOCK_SPEF_FAST" ]; then
  for file in "$CLOCK_SPEF_SLOW" "$CLOCK_SPEF_FAST"; do
    [ -f "$file" ] || fail "missing SPEF '$file': give CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST, or neither"
  done
fi
export CLOCK_PLAN="$plan"
export CLOCK_DEFECT="$defect"

name="$(basename "$CLOCK_DB" .odb)"
if [ -n "$defect" ]; then
  name="${name}_$(echo "$defect" | tr -c 'A-Za-z0-9.\n-' '_')"
fi
report="${report:-$PWD/build/clocks/$name.txt}"
out="$(dirname "$report")/$name"
rm -rf "$out"
mkdir -p "$out"

# The functional mode holds scan_en and scan_mode, so the flow's setting must not leak in
unset PIPIT_FLOW

# CORNERS
# Each figure must be reported once at each corner, as a number, for the run to pass
figures=("clock pins without arrival" "clock nets without parasitics" "insertion clk_smp" "insertion clk_obs" "skew clk_smp" "skew G_CAL"
  "skew G_LOOKUP" "skew G_MAIN" "skew G_PEAK" "skew clk_obs" "arrival G_CAL" "arrival G_LOOKUP"
  "arrival G_MAIN" "arrival G_PEAK" "gated share clk_smp")
problems=()
for corner in slow fast; do
  log="$out/$corner.log"
  spef_variable="CLOCK_SPEF_${corner^^}"
  status=0
  CLOCK_CORNER="$corner" CLOCK_SPEF="${!spef_variable:-}" \
    timeout 1800 openroad -no_init -no_splash -exit -threads "${CLOCK_THREADS:-2}" scripts/clock_check.tcl \
    > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    tail -n 5 "$log" >&2
    problems+=("$corner: openroad exit status $status, see $log")
  fi
  grep -q "^CLOCKCHECK END $corner$" "$log" || problems+=("$corner: the run did not finish, see $log")
  for figure in "${figures[@]}"; do
    count="$(grep -c -F "RESULT|$figure|" "$log" || true)"
    [ "$count" -eq 1 ] || problems+=("$corner: '$figure' reported $count times")
  done
  awk -F'|' -v corner="$corner" '/^RESULT\|/ { print corner "|" $2 "|" $3 "|" $4 "|" $5 }' "$log" >> "$out/results"
done

# TABLE
{
  echo "Clock tree figures of $CLOCK_DB"
  grep -h "^CORNER\|^DEFECT\|^TREES" "$out/slow.log" "$out/fast.log" || true
  echo
  printf "%-6s %-36s %-36s %-13s %s\n" corner figure measured limit result
  awk -F'|' '{ printf "%-6s %-36s %-36s %-13s %s\n", $1, $2, $3, $4, $5 }' "$out/results"
} > "$report"

while IFS='|' read -r corner figure measured limit verdict; do
  if [ "$verdict" = "-" ]; then
    continue
  fi
  if [[ ! "$measured" =~ ^[0-9]+(\.[0-9]+)?%?( |$) ]]; then
    problems+=("$corner: $figure not measured ($measured)")
  elif [ "$verdict" != "PASS" ]; then
    problems+=("$corner: $figure $measured, limit $limit")
  fi
done < "$out/results"

cat "$report"
echo
if [ "${#problems[@]}" -gt 0 ]; then
  printf "%s\n" "${problems[@]}" | tee -a "$report"
  echo "CLOCKCHECK FAIL, ${#problems[@]} problems, table in $report" | tee -a "$report"
  exit 1
fi
echo "CLOCKCHECK PASS, table in $report" | tee -a "$report"
