#!/bin/bash
# Prints the delay of each hold padding cell of the top's trim (flow/rsfec_top/trim.tcl, trim_pad_cells) at
# FF (the lesser of rise and fall) and SS (the greater), timed by OpenSTA on the kit's liberty: a BUFx4 LVT
# driver with a 20 ps input slew, the cell, and 2 fF on its output. Usage: scripts/pad_cell_delays.sh [KIT]
set -euo pipefail
kit=$(realpath -m "${1:-build/kit}")
command -v sta > /dev/null || { echo "error: sta is not installed" >&2; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for cell in HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R; do
  line="$cell"
  for corner in FF SS; do
    for lib in "$kit"/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib "$kit"/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib; do
      [ -s "$lib" ] || { echo "error: no liberty $lib" >&2; exit 1; }
    done
    cat > "$work/n.v" <<NETLIST
module t(a, y); input a; output y; wire n1, n2;
BUFx4_ASAP7_75t_L u0(.A(a), .Y(n1));
$cell u1(.A(n1), .Y(n2));
BUFx4_ASAP7_75t_L u2(.A(n2), .Y(y));
endmodule
NETLIST
    pick=$([ $corner = FF ] && echo min || echo max)
    cat > "$work/s.tcl" <<SCRIPT
read_liberty [lindex [glob $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib] 0]
read_liberty [lindex [glob $kit/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib] 0]
read_verilog $work/n.v
link_design t
set_input_transition 20 [get_ports a]
set_load 2 [get_nets n2]
create_clock -name v -period 1000
set_input_delay 0 -clock v [get_ports a]
set_output_delay 0 -clock v [get_ports y]
set delays {}
foreach t {rise fall} {
  set path [find_timing_paths -\${t}_from [get_ports a] -path_delay max]
  foreach point [get_property \$path points] {
    set name [get_full_name [get_property \$point pin]]
    if {\$name eq "u1/A"} { set in [get_property \$point arrival] }
    if {\$name eq "u1/Y"} { set out [get_property \$point arrival] }
  }
  lappend delays [expr {\$out - \$in}]
}
puts [format "DELAY %.1f" [tcl::mathfunc::$pick {*}\$delays]]
SCRIPT
    output=$(cd "$work" && sta -no_splash -exit s.tcl 2>&1) || { echo "$output" >&2; echo "error: sta failed on $cell at $corner" >&2; exit 1; }
    value=$(sed -n 's/^DELAY //p' <<< "$output")
    [ -n "$value" ] || { echo "$output" >&2; echo "error: no delay for $cell at $corner" >&2; exit 1; }
    line="$line $value"
  done
  echo "$line"
done
