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

for tool in yosys openroad signoff make /usr/bin/time; do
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

# LOCK
step lock signoff lock

# FUNCTION
background lane_function signoff run signoff/rsfec_lane.toml --only lock,design,bench --out "$CI_DIR/lane_fn"
background top_function signoff run signoff/rsfec_top.toml --only lock,design,bench --out "$CI_DIR/top_fn"
background lane_mutants signoff run signoff/rsfec_lane.toml --only mutants --out "$CI_DIR/lane_mutants"
background units bash -c "UNIT_THREADS=2 bash tests/unit/run.sh $CI_DIR/unit pulse_sync_tb rtl/rsfec_sync.sv rtl/rsfec_pulse_sync.sv && \
  UNIT_THREADS=2 bash tests/unit/run.sh $CI_DIR/unit ring_node_tb rtl/rsfec_sync.sv rtl/rsfec_ring_node.sv && \
  UNIT_THREADS=2 bash tests/unit/run.sh $CI_DIR/unit ring_read_tb rtl/rsfec_sync.sv rtl/rsfec_reset_sync.sv \
  rtl/rsfec_counters.sv rtl/rsfec_ring_node.sv"

# FLOW
# The kit's Liberty is unpacked first, because the two builds below would both unpack it.
step kit make kit

# The lane runs from synthesis through placement in a build folder of its own, with the flow's checks
# in each stage. The top is synthesized and held to its constraints beside it.
background top_early bash -c "make BUILD=$FLOW_DIR $FLOW_DIR/rsfec_top/1_synth.v && \
  signoff run signoff/rsfec_top.toml --early $FLOW_DIR/rsfec_top/1_synth.v --out $CI_DIR/top_early"
step lane_flow make BUILD="$FLOW_DIR" "$FLOW_DIR/rsfec_lane/5_place.odb"

# EARLY SIGN-OFF AND FLOORPLAN CHECK
background floorplan_check make BUILD="$FLOW_DIR" "$FLOW_DIR/rsfec_lane/reports/check_floorplan.txt"
step lane_early signoff run signoff/rsfec_lane.toml --early "$FLOW_DIR/rsfec_lane/5_place.odb" --out "$CI_DIR/lane_early"
collect floorplan_check
collect top_early

collect lane_function
collect top_function
collect lane_mutants
collect units

echo "Tests took $(( $(date +%s) - start_all )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
