#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must name the flow installation with the asap7 platform}"
: "${PDK_ROOT:?PDK_ROOT must name the PDK installation}"
export THREADS_rsfec_lane=4
export CONGESTION=0

CI_DIR=build/ci
FLOW_DIR=$CI_DIR/flow
mkdir -p "$CI_DIR/logs"
passed=0
failed=0
start_all=$(date +%s)

for tool in yosys openroad signoff make python3 /usr/bin/time; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL tool $tool is missing"
    failed=$((failed + 1))
  fi
done

# Runs one named step, logs it and counts the verdict.
step() {
  local name=$1
  shift
  local log=$CI_DIR/logs/$name.log
  local begin=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - begin )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($(( $(date +%s) - begin )) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Waits for a background step started by background().
declare -A jobs
background() {
  local name=$1
  shift
  ( step "$name" "$@" > "$CI_DIR/logs/$name.verdict" ) &
  jobs[$name]=$!
}
collect() {
  local name=$1
  wait "${jobs[$name]}"
  cat "$CI_DIR/logs/$name.verdict"
  if grep -q '^PASS' "$CI_DIR/logs/$name.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Runs signoff on some checks of a configuration. Each of them must pass, since signoff exits with 0
# when a row of the pending list holds a failed check open.
run_checks() {
  local config=$1 checks=$2 out=$3 cores=$4
  signoff run "$config" --only "$checks" --out "$out" -j "$cores" || return 1
  python3 - "$out/report.json" "$checks" << 'END'
import json
import sys

results = json.load(open(sys.argv[1]))["checks"]
for name in sys.argv[2].split(","):
    status = results.get(name, {}).get("status", "not run")
    if status not in ("pass", "n/a"):
        sys.exit(f"check {name} is {status}, not passed")
END
}

# LOCK
step lock signoff lock

# FUNCTION
# On the 15-core CI machine the lane flow takes 4 cores and these runs share the other 11. The top's
# mutant run is the longest step, so it has 6 and the lane's 3, and the short runs take one each.
background lane_function run_checks signoff/rsfec_lane.toml lock,design,bench "$CI_DIR/lane_fn" 1
background top_function run_checks signoff/rsfec_top.toml lock,design,bench "$CI_DIR/top_fn" 1
background lane_coverage run_checks signoff/rsfec_lane.toml coverage "$CI_DIR/lane_coverage" 1
background top_coverage run_checks signoff/rsfec_top.toml coverage "$CI_DIR/top_coverage" 1
background lane_mutants run_checks signoff/rsfec_lane.toml mutants "$CI_DIR/lane_mutants" 3
background top_mutants run_checks signoff/rsfec_top.toml mutants "$CI_DIR/top_mutants" 6
background units bash -c "UNIT_THREADS=2 bash tests/unit/run.sh $CI_DIR/unit pulse_sync_tb rtl/rsfec_sync.sv rtl/rsfec_pulse_sync.sv && \
  UNIT_THREADS=2 bash tests/unit/run.sh $CI_DIR/unit ring_node_tb rtl/rsfec_sync.sv rtl/rsfec_ring_node.sv && \
  UNIT_THREADS=2 bash tests/unit/run.sh $CI_DIR/unit ring_read_tb rtl/rsfec_sync.sv rtl/rsfec_reset_sync.sv \
  rtl/rsfec_counters.sv rtl/rsfec_ring_node.sv && \
  UNIT_THREADS=2 bash tests/unit/run.sh $CI_DIR/unit tx_path_tb rtl/rsfec_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v \
  rtl/rsfec_sync.sv rtl/rsfec_clock_gate.sv rtl/rsfec_pulse_sync.sv rtl/rsfec_tx_path.sv rtl/rsfec_tx_fifo.sv"

# FLOW
# The kit's Liberty is unpacked first, because the two builds below would both unpack it.
step kit make kit

# The lane runs from synthesis through placement in a build folder of its own, with the flow's checks
# in each stage. The top is synthesized and held to its constraints beside it.
background top_early bash -c "make BUILD=$FLOW_DIR $FLOW_DIR/rsfec_top/1_synth.v && \
  signoff run signoff/rsfec_top.toml --early $FLOW_DIR/rsfec_top/1_synth.v --out $CI_DIR/top_early -j 1"
step lane_flow make BUILD="$FLOW_DIR" "$FLOW_DIR/rsfec_lane/5_place.odb"

# EARLY SIGN-OFF AND FLOORPLAN CHECK
background floorplan_check make BUILD="$FLOW_DIR" "$FLOW_DIR/rsfec_lane/reports/check_floorplan.txt"
step lane_early signoff run signoff/rsfec_lane.toml --early "$FLOW_DIR/rsfec_lane/5_place.odb" --out "$CI_DIR/lane_early" -j 4
collect floorplan_check
collect top_early

collect lane_function
collect top_function
collect lane_coverage
collect top_coverage
collect lane_mutants
collect top_mutants
collect units

echo "Tests took $(( $(date +%s) - start_all )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
