#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

checks=scripts/checks
out=build/checks
lane_signoff=build/signoff/rsfec_lane
top_signoff=build/signoff/rsfec_top
mkdir -p "$out"

verdicts=()
failed=0

# Runs one check, keeps its output and takes its last line as the verdict.
run_check() {
  local name=$1
  shift
  local log=$out/$name.log
  local begin=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  if [[ ! $verdict =~ ^$name\ (PASS|FAIL)\  ]]; then
    verdict="$name FAIL no verdict (exit $status), see $log"
  elif [[ $status -ne 0 && $verdict =~ ^$name\ PASS ]]; then
    verdict="$name FAIL exit $status after a pass line, see $log"
  fi
  [[ $verdict =~ ^$name\ PASS ]] || failed=$((failed + 1))
  verdicts+=("$verdict ($((SECONDS - begin)) s)")
  echo "${verdicts[-1]}"
}

# LAYOUT
run_check slvt_share $checks/slvt_share.tcl \
  build/rsfec_lane/9_final.odb build/rsfec_top/9_final.odb $out/slvt_share.txt

# SIGN-OFF REPORTS
run_check ir_sum python3 $checks/ir_sum.py \
  $lane_signoff/report.json $top_signoff/report.json $out/ir_sum.txt

# TIMING
run_check gray_bus python3 $checks/gray_bus.py $lane_signoff $top_signoff $out/gray_bus.txt
run_check lane_view python3 $checks/lane_view.py $out/lane_view.txt --db build/rsfec_lane/9_final.odb \
  --view SS=build/rsfec_lane/abstract/rsfec_lane_SS.lib --view FF=build/rsfec_lane/abstract/rsfec_lane_FF.lib \
  --spef SS=$lane_signoff/parasitics/SS.spef --spef FF=$lane_signoff/parasitics/FF.spef
run_check flat_timing python3 $checks/flat_timing.py \
  $top_signoff $lane_signoff $out/flat_timing.txt

echo
echo "Verdicts"
printf '  %s\n' "${verdicts[@]}"
echo "checks: $(( ${#verdicts[@]} - failed )) passed, $failed failed"
[[ $failed -eq 0 ]]
