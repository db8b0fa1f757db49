# TIMING REPAIR
# The ECO's full re-route of run r015 moved setup by 48 ps against its estimate, so repair before
# routing keeps 20.
set setup_margin_ps 20
set hold_margin_ps 10
# The ECO's func round read +10.1 ps of hold at FF on its estimates in run r033, and after the shift
# round's re-route sign-off read -16.8 ps on lane 0's cw_ inputs into its correction channel, so the ECO
# repairs hold to 30.
set eco_hold_margin_ps 30
set repair_flavor SLVT
set repair_flavor_max_share 0.35
set hold_buffer BUFx2_ASAP7_75t_R

# Flat timing across the levels reads hold inside a lane 4 to 6 ps worse than the lane alone, so the lane
# keeps that margin. The top's own paths are timed as they are here.
set hold_margin_block_ps 0

# Delay-line inputs need about 50 ps of hold at every corner, so room is left beside the macro pins
# for about five buffers an input.
set macro_hold_buffers 5

# ECO ROUTING
set eco_reroute_limit 3

# Shift-mode hold is repaired in a session of its own after the functional one. Runs r015 and r033 lost up
# to 16 and 26.6 ps of shift hold at FF on the h2c inputs between the repair and the routed sign-off, so
# shift keeps 30.
set shift_hold_margin_ps 30

# Run r015 left 105 pins over the 320 ps slew limit after routing.
set repair_slew_margin 20
set repair_cap_margin 10

# SHIFT PATHS
# The functional SDC holds scan_en at 0. Repair after the tree sees it free, so that the scan paths
# between neighbouring flops get hold repair too (sign-off's shift mode checks them on the same trees).
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]

  # The receive data's hold budget counts from the port clock here, because the lane registers that sample
  # it are inside the lane's view and the top has none on the lane clocks. The lane's view adds its own
  # 350 ps of clock insertion to the hold arc, which the SerDes times at its pin, so repair would pad every
  # receive bit by about 300 ps. Repair leaves these paths alone, and flat timing judges them.
  set_false_path -hold -from [get_ports rx*_data*]
}

# The receive data's budget in shift counts from the port clock as in func (see free_scan_enable).
proc shift_repair_exceptions {} {
  set_false_path -hold -from [get_ports rx*_data*]
  # Hold repair inserts no buffer that breaks setup, but only in the mode it times. With the 10 ns scan
  # clock, the shift session of run r022 put delay cells on logic that the functional paths share (the
  # correction channels' pointers into the delay-line macros, the ring node's crossings) and took func
  # setup at SS from -13.0 to -370.8 ps between the global-route stage's two sessions. For repair alone,
  # paths between registers are held to the core period less its setup uncertainty, so that a buffer
  # that func setup can't afford is refused. Port paths keep the shift budgets. Both bounds keep the
  # repair's setup margin as well, since the shift round's re-route after the post-route ECO moved func
  # setup on the h2c inputs by up to 25 ps (trial on the rebuilt lane's views: h2c_in[64] -4.4 ps
  # estimated after the func round's repair, -25.1 ps in the final stage).
  set registers [all_registers]
  set_max_delay [expr {$::clock_period_ps - 28.3 - $::setup_margin_ps}] -from $registers -to $registers

  # The bound left the h2c ports to their 4 ns shift budgets, and their hold chains then cost func setup
  # 116 ps at global route (trial of this bound on run r022). For repair the ports get func's room inside
  # the level: the core period less 425 ps outside and the setup uncertainty, counted back from the scan
  # clock's edge and uncertainty.
  set scan_clock [get_clocks scan_clk]
  set scan_period [get_property $scan_clock period]
  set inside [expr {$::clock_period_ps - 28.3 - 425.0 - $::setup_margin_ps}]
  set outside [expr {$scan_period - 300.0 - $inside}]
  set edge [at_mean_arrival scan_clk]
  set_input_delay {*}$edge -max $outside [get_ports h2c_in*]
  set_output_delay {*}$edge -max $outside [get_ports h2c_out*]
  puts [format "SHIFT REPAIR h2c ports held to %.1f ps inside the level (scan period %.1f ps)" $inside $scan_period]
}

# SHIFT-MODE TREES
# In shift, scan_clk reaches the ring clock multiplexer beside its west port at once and the core clock
# multiplexer after 290 um of wire. The placement estimate after the tree put the ring registers 217 ps
# (SS) and 187 ps (FF) before the core registers, but padding the ring multiplexer's scan input by that
# estimate (seven buffers, flow/common/shift_trees.tcl) left the routed ring tree 119 ps (SS) and 50 ps
# (FF) after the core registers' mean, and the ring read registers in the south channel, the ring tree's
# latest, missed shift hold by 50.4 ps at FF on the snapshot words, whose functional crossing bound left
# repair no room (trial on the rebuilt lane's views). Less the seven buffers, the routed trees stand 61 ps
# (SS) and 49 ps (FF) apart, which the hold repair covers. So the top's multiplexers are not padded; the
# estimate of the long scan_clk net is what misleads, and the lane's short one does not.

# HOLD BUFFERS
# The kit's delay cells are barred with every *xp* cell, but they give hold repair two to four times a
# buffer's delay in one cell, so they are freed while repair runs.
set hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Repair may add up to 20% of the instances as buffers by default. The h2c ports' hold budgets and the
# paths between columns at FF took more than 11,000 buffers in the first runs of the whole top.
# Buffer removal is left out: at global route its first move on the reset nets stopped the incremental
# router with GRT-0228 (an edge usage of 65529, an underflow), in two runs on the same database.
set max_buffer_percent 40
if {![llength [info commands repair_timing_kit]]} {
  rename repair_timing repair_timing_kit
  proc repair_timing {args} {
    if {"-setup" in $args} {
      fit_transmit_padding $::transmit_padding_setup_ps
      # The swaps leave the estimates stale, and the repair then stops with EST-0104.
      estimate_parasitics [expr {$::env(STAGE) eq "grt" ? "-global_routing" : "-placement"}]
    }
    keep_transmit_paths 1
    unset_dont_use $::hold_delay_cells
    repair_timing_kit -max_buffer_percent $::max_buffer_percent -skip_buffer_removal {*}$args
    set_dont_use $::hold_delay_cells
    keep_transmit_paths 0
  }
}

# TRANSMIT PADDING
# The placement gives each transmit output two delay cells beside its port (flow/rsfec_top/channel_nets.tcl)
# for shift hold, which no stage of the flow can time: in shift the lane's view has no clock on its
# transmit outputs. Func setup at the port is timed here, and it counts from the clock port, so the lane's
# 578 ps clock-to-output at SS (tx3_data[66], run r043) leaves the port path little room. Left to the
# repair, the tree stage's setup repair of run r043 made 666 of the 1,024 cells BUFx4 SLVT on every
# failing port alike, and flat timing then read shift hold -31.8 ps at SS and -24.6 ps at FF on ports
# with 98 to 112 ps of func setup left.
#
# So before each setup repair at the tree and the global route, each port takes the slowest pair of the
# list below that keeps its func setup at the target, and the repairs leave the pair and the port's
# driver alone. The list runs from the most delay at FF to the least. It is the set of pairs on which no
# other pair gives more FF delay for less SS delay, measured on tx1_data[99] of run r043's routed top with
# sign-off's parasitics: from two BUFx4 SLVT (0 ps) to two HB4xp67 RVT, at +176.1 ps at SS and +48.6 ps
# at FF. An HB4xp67 SLVT gives the most FF delay for its SS delay (+40.8 and +14.8 ps against a BUFx4
# SLVT). All are 0.378 um wide, so a swap moves no cell. With the pairs of this rule, those figures and
# run r043's flat timing of each port, every port keeps shift hold above 0 ps at both corners when the
# func setup target at sign-off is 12 ps or less; the worst port, tx1_data[127], keeps 0.5 ps at FF.
# The target is set 2 ps under that, since sign-off read these ports 2.3 ps better than the global
# route's estimate in run r043, and it stays under the flavour stage's 10 ps setup target at SS
# (flow/common/eco_vt.tcl), so that stage does not take the delay back.
set transmit_padding_setup_ps 9.0
set transmit_padding_pairs {
  {HB4xp67_ASAP7_75t_R  HB4xp67_ASAP7_75t_R}
  {HB4xp67_ASAP7_75t_R  HB4xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_R}
  {HB4xp67_ASAP7_75t_L  HB4xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
  {BUFx4_ASAP7_75t_R    HB4xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_L  BUFx4_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_R    HB4xp67_ASAP7_75t_SL}
  {HB4xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  {BUFx4_ASAP7_75t_R    BUFx4_ASAP7_75t_R}
  {BUFx4_ASAP7_75t_L    BUFx4_ASAP7_75t_R}
  {BUFx4_ASAP7_75t_SL   BUFx4_ASAP7_75t_R}
  {BUFx4_ASAP7_75t_L    BUFx4_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_SL   BUFx4_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_SL   BUFx4_ASAP7_75t_SL}
}

# The instance that drives a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# {port {first second driver}} for each transmit output: its two padding cells, lane side first, and the
# buffer that drives the port.
proc transmit_port_paths {} {
  set block [ord::get_db_block]
  set paths {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^tx[0-9]+_data\[[0-9]+\]$} $port]} continue
    set driver [net_driver [$bterm getNet]]
    set cells {}
    set inst $driver
    foreach stage {second first} {
      set input [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm A]}]
      set inst [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [net_driver [$input getNet]]}]
      if {$inst eq "NULL" || ![string match transmit_padding* [$inst getName]]} {
        error "transmit padding: the $stage padding cell before $port is missing"
      }
      set cells [linsert $cells 0 $inst]
    }
    dict set paths $port [concat $cells [list $driver]]
  }
  if {[dict size $paths] != 128 * $::lanes} {
    error "transmit padding: [dict size $paths] transmit outputs found, [expr {128 * $::lanes}] expected"
  }
  return $paths
}

# Gives each port the first pair of transmit_padding_pairs that keeps its setup slack at the target (ps),
# by bisection, since each later pair is faster. A port that misses it with the fastest pair keeps that.
proc fit_transmit_padding {target} {
  global transmit_padding_pairs
  set db [ord::get_db]
  set masters {}
  foreach pair $transmit_padding_pairs {
    foreach name $pair {
      set master [$db findMaster $name]
      if {$master eq "NULL"} { error "transmit padding: no master $name" }
      dict set masters $name $master
    }
  }
  set paths [transmit_port_paths]
  set last [expr {[llength $transmit_padding_pairs] - 1}]
  set chosen {}
  set short 0
  set worst ""
  dict for {port cells} $paths {
    lassign $cells first second
    foreach inst [list $first $second] {
      if {[[$inst getMaster] getWidth] != [[dict get $masters [lindex $transmit_padding_pairs 0 0]] getWidth]} {
        error "transmit padding: [$inst getName] is [[$inst getMaster] getName], not as wide as the pairs"
      }
    }
    set pin [get_ports $port]
    set slack_of [list apply {{first second masters pair pin} {
      $first swapMaster [dict get $masters [lindex $pair 0]]
      $second swapMaster [dict get $masters [lindex $pair 1]]
      expr {[get_property $pin slack_max] * 1.0}
    }} $first $second $masters]
    if {[{*}$slack_of [lindex $transmit_padding_pairs 0] $pin] >= $target} {
      set pick 0
    } elseif {[{*}$slack_of [lindex $transmit_padding_pairs $last] $pin] < $target} {
      set pick $last
      incr short
    } else {
      set low 0
      set high $last
      while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[{*}$slack_of [lindex $transmit_padding_pairs $middle] $pin] >= $target} {
          set high $middle
        } else {
          set low $middle
        }
      }
      set pick $high
    }
    set slack [{*}$slack_of [lindex $transmit_padding_pairs $pick] $pin]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    dict incr chosen $pick
  }
  foreach pick [lsort -integer [dict keys $chosen]] {
    puts [format "TRANSMIT PADDING pair %2d %-42s %3d ports" $pick [join [lindex $transmit_padding_pairs $pick] " "] \
      [dict get $chosen $pick]]
  }
  puts [format "TRANSMIT PADDING %d ports fitted to %.1f ps of setup, worst %.1f ps, %d below it with the fastest pair" \
    [dict size $paths] $target $worst $short]
}

# Sets (1) or clears (0) dont_touch on each transmit port's padding pair and driver, so that repair keeps
# the fitted delay.
proc keep_transmit_paths {keep} {
  dict for {port cells} [transmit_port_paths] {
    foreach inst $cells {
      $inst setDoNotTouch $keep
    }
  }
}
