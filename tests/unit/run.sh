#!/usr/bin/env bash
# Usage: tests/unit/run.sh WORK TOP FILE...
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 3 ]; then
  echo "usage: $0 WORK TOP FILE..."
  exit 2
fi
WORK=$1
TOP=$2
shift 2

fail() {
  echo "UNIT FAIL $TOP: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is missing"
for file in "$@" "tests/unit/$TOP.sv"; do
  [ -f "$file" ] || fail "file $file is missing"
done

# BUILD
mkdir -p "$WORK/$TOP"
verilator --binary --timing --timescale 1ps/1fs -j "${UNIT_THREADS:-3}" -Wno-fatal --top-module "$TOP" \
  --Mdir "$WORK/$TOP/obj" -o "$TOP" "$@" "tests/unit/$TOP.sv" > "$WORK/$TOP/build.log" 2>&1 \
  || fail "build, see $WORK/$TOP/build.log"

# RUN
status=0
timeout 300 "$WORK/$TOP/obj/$TOP" > "$WORK/$TOP/run.log" 2>&1 || status=$?
grep -E '^(FAIL|BENCH|[0-9]+ trials)' "$WORK/$TOP/run.log" || true
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $WORK/$TOP/run.log"
grep -q '^BENCH FAIL' "$WORK/$TOP/run.log" && fail "see $WORK/$TOP/run.log"
[ "$(grep -c '^BENCH PASS' "$WORK/$TOP/run.log")" -eq 1 ] || fail "no verdict in $WORK/$TOP/run.log"
echo "UNIT PASS $TOP"
