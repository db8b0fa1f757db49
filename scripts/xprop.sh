#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

WORK=${1:-build/xprop}
mkdir -p "$WORK"

fail() {
  echo "XPROP FAIL $*"
  exit 1
}

for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool is missing"
done

# SOURCES
# RTL_FILES can replace the list, for example to run a modified copy of one file.
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES="rtl/rsfec_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rsfec_pkg.sv$' | sort | tr '\n' ' ')"
fi
MODELS="tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.v"
TESTBENCH=tests/xprop/rsfec_xprop_tb.sv
for file in $RTL_FILES $MODELS $TESTBENCH; do
  [ -f "$file" ] || fail "file $file is missing"
done

# CONVERSION
# Icarus cannot parse the RTL's packages and packed parameter arrays, so Yosys elaborates it and writes
# plain Verilog. Nothing gives registers an initial value (no setundef, no init), so they start X.
# read_slang lowers every process itself, so proc is not run and the select only proves it.
# Every branch and case becomes a ternary (pmuxtree), which passes an X select on as X where an RTL
# if or case would pick one side. Arrays stay registers (--no-implicit-memories), because an inferred
# memory is written back with an if on its enable. The macro and the clock gate are kept as black boxes
# and simulated with their own models. The occupancy assertion is removed, since Icarus has no
# concurrent assertions.
NETLIST=$WORK/rsfec_top_xprop.v
begin=$(date +%s)
yosys -q -l "$WORK/yosys.log" -p "
  read_slang -j 2 --top rsfec_top --keep-hierarchy --no-implicit-memories \
    --blackboxed-module fakeregfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_R $RTL_FILES $MODELS
  hierarchy -check -top rsfec_top
  select -assert-none p:*
  chformal -remove
  pmuxtree
  bwmuxmap
  write_verilog -noattr $NETLIST
" > /dev/null 2>&1 || fail "yosys conversion, see $WORK/yosys.log"
if grep -Eq '^\s*initial\b' "$NETLIST"; then
  fail "the converted netlist has an initial block"
fi
echo "conversion $(( $(date +%s) - begin )) s"

# COMPILE
begin=$(date +%s)
iverilog -g2012 -o "$WORK/xprop.vvp" -s rsfec_xprop_tb $TESTBENCH "$NETLIST" $MODELS \
  > "$WORK/iverilog.log" 2>&1 || fail "compile, see $WORK/iverilog.log"
if grep -Eiq 'error|sorry' "$WORK/iverilog.log"; then
  fail "compile messages in $WORK/iverilog.log"
fi
echo "compile $(( $(date +%s) - begin )) s"

# SIMULATION
begin=$(date +%s)
status=0
timeout 300 vvp -n "$WORK/xprop.vvp" > "$WORK/xprop.log" 2>&1 || status=$?
echo "simulation $(( $(date +%s) - begin )) s"
cat "$WORK/xprop.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

# The macro model reports a read and write of one address at one edge with $error.
if grep -q '^ERROR' "$WORK/xprop.log"; then
  fail "model errors in $WORK/xprop.log"
fi

case "$(tail -n 1 "$WORK/xprop.log")" in
  "XPROP PASS") exit 0 ;;
  "XPROP FAIL") exit 1 ;;
  *) fail "no verdict line at the end of $WORK/xprop.log" ;;
esac
