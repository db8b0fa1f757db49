# CLOCK TREE
# Two roots, after the core and ring clock muxes. Each lane has its own tree inside, so the top's core
# tree is balanced against the latency in the lane's timing view.
set clock_roots {u_core_clock_mux u_ring_clock_mux}
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_sink_cluster 20
# Leaf clusters stay within 30 um, because the h2c out_data leaves of run r015 reached 100 um and needed
# buffers after routing.
set clock_sink_diameter 30
set clock_min_layer M4
set clock_wire_layer M5
set clock_ndr none

# CLOCK LAYERS
# Clock nets route on M4 and M5 alone, and every estimate of their wires takes those two layers' RC. With
# M4 to M7 open and M5 alone in the estimate, trunks and column spines went to M6 and M7, whose resistance
# is 40% lower, and the routed columns came out 50 to 90 ps from their estimates (run r015: 141.6 ps of
# core spread through the hierarchy).
set clock_layers {M4 M5}
if {![llength [info commands set_routing_layers_kit]]} {
  rename set_routing_layers set_routing_layers_kit
  proc set_routing_layers {args} {
    set index [lsearch -exact $args -clock]
    if {$index >= 0} {
      lset args [expr {$index + 1}] [join $::clock_layers -]
    }
    set_routing_layers_kit {*}$args
  }
  rename set_wire_rc set_wire_rc_kit
  proc set_wire_rc {args} {
    if {[lsearch -exact $args -clock] >= 0} {
      set_wire_rc_kit -clock -layers $::clock_layers
    } else {
      set_wire_rc_kit {*}$args
    }
  }
}

# INSERTION DELAY
# The top's own core registers get the full 595 ps. Each lane's core_clk pin gets its own trunk, timed
# to 595 ps less the lane's own mean arrival from its pin.
# The ring tree is padded to the core's insertion too. In shift both run on scan_clk, and with the ring
# tree at its natural 105 ps the ring-to-core crossings missed hold by 710 ps there.
set clock_insertion_ps {core_clk 595 ring_clk 595}
set clock_skew_limit_ps {core_clk 100 ring_clk 300}
set clock_mux_of {core_clk u_core_clock_mux ring_clk u_ring_clock_mux}
set clock_insertion_tolerance_ps 10
set clock_padding_buffer BUFx4_ASAP7_75t_L
set clock_padding_limit 40
set lane_trunk_buffer BUFx12f_ASAP7_75t_L
set lane_trunk_stage 100.0           ;# um between trunk buffers
set lane_clock_report $::env(BUILD)/rsfec_lane/abstract/rsfec_lane_SS.clocks.txt

# DETACHED SINKS
# The tree builder puts macros on a tree of their own and clocks them early. The delay-line clock pins
# and the lanes' core_clk pins are taken off before the tree is built, the delay lines are joined to the
# register tree afterwards, and the lanes to their trunks.
set clock_detached_pins {fakeregfile_128x64 {rclk wclk} rsfec_lane {core_clk}}

proc before_clock_tree {} {
  global clock_detached_pins
  place_core_mux

  # MACRO SINKS
  set ::detached_sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_detached_pins $master]} continue
    foreach pin [dict get $clock_detached_pins $master] {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::detached_sinks [list $iterm $net]
      disconnect_pin [$net getName] [$inst getName]/$pin
    }
  }
  puts "CLOCK [llength $::detached_sinks] macro clock pins detached"
  build_region_trunk
}

# REGION TRUNK
# The top's registers stand in nine fenced columns (the west strip, and a correction and an h2c column
# for each lane). The core tree is a trunk of buffers along the south channel with one buffer at the foot
# of each column, and the tree builder makes a tree inside each column from that buffer, so that no tree
# buffer lands on a lane. The columns are then balanced at their foot buffers.
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_stage 100.0                ;# um between trunk buffers
set column_buffer BUFx16f_ASAP7_75t_L

proc clock_net_of_mux {mux} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $mux.clk_out* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "no output net on $mux"
}

proc clock_mux_inst {mux} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $mux.* [$inst getName]]} {
      return $inst
    }
  }
  error "no cell in $mux"
}

# The core clock multiplexer goes beside the core_clk port, and the repeaters that placement put on the
# port's net are taken out, since the net is now short.
proc place_core_mux {} {
  set block [ord::get_db_block]
  set mux [clock_mux_inst u_core_clock_mux]
  set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  $mux setLocation [$box xMin] [expr {[$box yMax] + 2000}]
  $mux setPlacementStatus PLACED
  set net [$block findNet core_clk]
  set repeaters {}
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    lappend repeaters [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
  }
  puts "CLOCK core clock multiplexer beside its port, [llength $repeaters] port repeaters removed"
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes its driver's name, because a Verilog module can't hold a wire and a cell of one name.
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A foot buffer on the tap net drives a new net with the members, for the tree builder to build on.
proc new_clock_root {clock name tap x y members} {
  global column_buffer
  set foot [new_buffer $column_buffer ${clock}_foot_$name $x $y]
  set net [new_clock_net ${clock}_column_$name]
  [$foot findITerm A] connect $tap
  [$foot findITerm Y] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_tree_nets [$net getName]
  return $foot
}

# The multiplexer's output is an AO21x1, so the trunk starts at a root buffer beside it. Left to drive both
# trunk halves and the nearest feet, it gave 720 ps of slew and 320 ps of delay once the tree builder no
# longer repaired its net (trial of the h2c spines on run r022's placement).
proc trunk_root {clock net mux} {
  global trunk_buffer
  lassign [$mux getLocation] x y
  set buffer [new_buffer $trunk_buffer ${clock}_trunk_root $x $y]
  set output [new_clock_net ${clock}_trunk_root_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

proc build_region_trunk {} {
  global trunk_buffer trunk_stage
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set root [trunk_root core [clock_net_of_mux u_core_clock_mux] [clock_mux_inst u_core_clock_mux]]
  set channel_y [expr {([[$block getCoreArea] yMin] + [[[lindex [$block getRegions] 0] getBoundaries] yMin]) / 2}]

  # COLUMNS
  set columns {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set columns [$region getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax]]
  }
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set column [$group getName]
      # The h2c pipe's two stages stand 150 um apart in their column, at the h2c_in and h2c_out ends.
      # The tree builder clones the root driver of such a net for the far group and leaves that group
      # without a tree or balancing, so each stage gets a root of its own.
      if {[regexp {^u_h2c_pipe\.(stage|out_data)} [$inst getName] -> register]} {
        append column [expr {$register eq "stage" ? "_in" : "_out"}]
      }
    } else {
      lassign [$inst getLocation] x y
      set column ""
      dict for {name values} $columns {
        set distance [expr {abs($x - [lindex $values 0])}]
        if {$column eq "" || $distance < $best} {
          set column $name
          set best $distance
        }
      }
    }
    dict lappend sinks $column $iterm
  }

  # TRUNK
  # Stages run east and west from the multiplexer along the south channel.
  set west [lindex [dict get $columns west] 0]
  set east $west
  dict for {name values} $columns {
    set east [expr {max($east, [lindex $values 0])}]
  }
  lassign [[clock_mux_inst u_core_clock_mux] getLocation] root_x root_y
  set taps [list [list $root_x $root]]
  set stages 0
  foreach {direction limit} [list 1 $east -1 $west] {
    set input $root
    set x $root_x
    while {$direction * ($limit - $x) > 0} {
      set x [expr {$direction > 0 ? min($limit, $x + $trunk_stage * $unit) : max($limit, $x - $trunk_stage * $unit)}]
      set buffer [new_buffer $trunk_buffer core_trunk_$stages $x $channel_y]
      set output [new_clock_net core_trunk_net_$stages]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      lappend taps [list $x $output]
      set input $output
      incr stages
    }
  }

  # COLUMN FEET
  set ::clock_tree_nets {}
  set ::column_feet {}
  dict for {name members} $sinks {
    set x [lindex [dict get $columns [regsub {_(in|out)$} $name ""]] 0]
    set tap ""
    foreach entry $taps {
      lassign $entry tap_x tap_net
      if {$tap eq "" || abs($tap_x - $x) < $tap_distance} {
        set tap $tap_net
        set tap_distance [expr {abs($tap_x - $x)}]
      }
    }
    set foot [new_clock_root core $name $tap $x $channel_y $members]
    dict set ::column_feet $name [list $foot $members]
    if {[regexp {^h2c\d+_(in|out)$} $name]} {
      build_h2c_spine $name $foot $members
    }
  }
  puts "CLOCK core trunk of $stages stages, [dict size $sinks] columns: [dict keys $sinks]"
  build_ring_roots $channel_y
}

# H2C SPINES
# An h2c group's 136 registers stand one every third row in a line about 110 um long. On such a net the
# tree builder clustered no sinks and set its branch buffers beside the foot (run r022: leaf nets up to
# 100 um long, registers up to 220 ps after the core mean, 180.9 ps of clock slew at TT). Each group
# therefore gets its tree here: repeaters from the foot, a spine driver at the group's middle and a leaf
# buffer for each run of 17 registers, at the run's centre. The tree builder leaves these nets alone.
set h2c_leaf_size 17
set h2c_leaf_buffer BUFx8_ASAP7_75t_L
set h2c_spine_buffer BUFx12f_ASAP7_75t_L

proc build_h2c_spine {name foot members} {
  global h2c_leaf_size h2c_leaf_buffer h2c_spine_buffer trunk_stage
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    lappend rows [list $iterm $x $y]
  }
  set rows [lsort -integer -index 2 $rows]
  set xs [lmap row $rows {lindex $row 1}]
  set ys [lmap row $rows {lindex $row 2}]
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  # Repeaters
  # They stand on the group's own line up the column, where the fence has free rows. On the diagonal from
  # the foot they landed over a lane and were legalized 100 um away (trial on run r022's placement).
  set input [[$foot findITerm Y] getNet]
  lassign [$foot getLocation] foot_x foot_y
  set length [expr {abs($center_y - $foot_y) + abs($center_x - $foot_x)}]
  set stages [expr {int(ceil($length / ($trunk_stage * $unit))) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set buffer [new_buffer $h2c_spine_buffer core_spine_${name}_repeater_$stage \
      $center_x [expr {$foot_y + $fraction * ($center_y - $foot_y)}]]
    set output [new_clock_net core_spine_${name}_repeated_$stage]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }

  # Spine
  set driver [new_buffer $h2c_spine_buffer core_spine_$name $center_x $center_y]
  set spine [new_clock_net core_spine_net_$name]
  [$driver findITerm A] connect $input
  [$driver findITerm Y] connect $spine

  # Leaves
  set leaves [expr {int(ceil([llength $rows] / double($h2c_leaf_size)))}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set first [expr {$leaf * [llength $rows] / $leaves}]
    set last [expr {($leaf + 1) * [llength $rows] / $leaves - 1}]
    set run [lrange $rows $first $last]
    set x [expr {[tcl::mathop::+ {*}[lmap row $run {lindex $row 1}]] / [llength $run]}]
    set y [expr {[tcl::mathop::+ {*}[lmap row $run {lindex $row 2}]] / [llength $run]}]
    set buffer [new_buffer $h2c_leaf_buffer core_leaf_${name}_$leaf $x $y]
    set output [new_clock_net core_leaf_net_${name}_$leaf]
    [$buffer findITerm A] connect $spine
    [$buffer findITerm Y] connect $output
    foreach row $run {
      set iterm [lindex $row 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  set ::clock_tree_nets [lsearch -all -inline -not -exact $::clock_tree_nets [[[$foot findITerm Y] getNet] getName]]
  puts "CLOCK $name spine: $stages repeaters, [llength $rows] registers on $leaves leaves"
}

# RING ROOTS
# The ring node's output data registers stand in the ring read fence in the south channel, about 340 um
# east of the ring clock multiplexer. On one net with the rest of the ring registers, the tree builder
# gave them a clone of the multiplexer's gate and no tree (run r020 trial: 500 ps between the two groups).
# Each group gets a root of its own, the far one at the end of a trunk along the channel, and the two are
# balanced after the tree as the core columns are.
proc build_ring_roots {channel_y} {
  global trunk_buffer trunk_stage
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set root [clock_net_of_mux u_ring_clock_mux]
  lassign [[clock_mux_inst u_ring_clock_mux] getLocation] root_x root_y
  set groups {west {} read {}}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set group [[$iterm getInst] getGroup]
    dict lappend groups [expr {$group ne "NULL" && [$group getName] eq "ring_read" ? "read" : "west"}] $iterm
  }
  set box [lindex [[$block findRegion ring_read] getBoundaries] 0]
  set read_x [expr {([$box xMin] + [$box xMax]) / 2}]

  # Trunk
  set input $root
  set x $root_x
  set stages 0
  while {$x < $read_x - $trunk_stage * $unit} {
    set x [expr {$x + $trunk_stage * $unit}]
    set buffer [new_buffer $trunk_buffer ring_trunk_$stages $x $channel_y]
    set output [new_clock_net ring_trunk_net_$stages]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
    incr stages
  }

  # Feet
  set ::ring_feet {}
  foreach {name tap x y} [list west $root $root_x $root_y read $input $read_x $channel_y] {
    set members [dict get $groups $name]
    if {[llength $members] == 0} {
      error "no ring_clk registers in the $name group"
    }
    dict set ::ring_feet ring_$name [list [new_clock_root ring $name $tap $x $y $members] $members]
  }
  puts "CLOCK ring trunk of $stages stages, [llength [dict get $groups west]] registers west and\
    [llength [dict get $groups read]] in the read fence"
}

# Once the tree is built and its long nets repaired, each column's foot gets padding buffers at its input
# so that the column's mean arrival comes up to the latest column's. A buffer there gives 12 to 24 ps
# depending on the column, so the first pass assumes the most, later passes use what each column's own
# buffers gave, and the count is rounded down so that no column passes the latest and moves the target.
set balance_stage_ps 30.0
set balance_passes 4

proc balance_columns {clock feet} {
  global clock_padding_buffer balance_stage_ps balance_passes
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set added {}
  set stage {}
  set before {}
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set means [column_means $clock $feet]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {name mean} $means {
      if {[dict exists $before $name] && [dict get $before $name count] > 0} {
        set gain [expr {($mean - [dict get $before $name mean]) / [dict get $before $name count]}]
        dict set stage $name [expr {max($gain, 4.0)}]
      } elseif {![dict exists $stage $name]} {
        dict set stage $name $balance_stage_ps
      }
      lassign [dict get $feet $name] foot members
      lassign [$foot getLocation] x y
      set count [expr {int(floor(($latest - $mean) / [dict get $stage $name]))}]
      dict set before $name [dict create mean $mean count $count]
      for {set i 0} {$i < $count} {incr i} {
        dict incr added $name
        set index [dict get $added $name]
        insert_buffer -load_pins [get_pins [$foot getName]/A] -buffer_cell $clock_padding_buffer \
          -buffer_name ${name}_balance_$index -net_name ${name}_balance_$index \
          -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
      }
      puts [format "CLOCK pass %d %s column %-12s mean %.1f ps, latest %.1f ps, %d balance buffers added" \
        $pass $clock $name $mean $latest $count]
    }
  }
  estimate_parasitics -placement
  dict for {name mean} [column_means $clock $feet] {
    puts [format "CLOCK %s column %-12s mean %.1f ps after balancing" $clock $name $mean]
  }
}

# Mean arrival of a clock at each column's registers, in ps. Database names escape brackets, timer names
# don't.
proc column_means {{clock core_clk} {feet ""}} {
  if {$feet eq ""} {
    set feet $::column_feet
  }
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set arrival [get_full_name $pin] [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
  }
  set means {}
  dict for {name entry} $feet {
    lassign $entry foot members
    set total 0.0
    set count 0
    foreach iterm $members {
      set key [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $arrival $key]} {
        set total [expr {$total + [dict get $arrival $key]}]
        incr count
      }
    }
    if {$count == 0} {
      error "no $clock arrival at the registers of column $name"
    }
    dict set means $name [expr {$total / $count}]
  }
  return $means
}

# The placement estimate that the padding is sized on differs from the routed tree. With clocks on M4 to
# M7 the routed tree came out 22 ps faster (run r012). Held to M4 and M5, the global route read the mean
# 14 ps later than the tree's own estimate (run r019), so padding aims that much lower and the lane trunks
# by their share of it. The post-route ECO trims what is left.
set clock_route_rise_ps 14.0

proc adjust_padding {clock target} {
  global clock_mux_of clock_insertion_tolerance_ps clock_padding_limit
  set output [mux_output [dict get $clock_mux_of $clock]]
  # A buffer moves the mean by about twice the tolerance, so the loop stops once it would turn back.
  set changed 0
  while {abs($changed) < $clock_padding_limit} {
    estimate_parasitics -placement
    set mean [lindex [dict get [mean_latencies] $clock] 0]
    if {$mean < $target - $clock_insertion_tolerance_ps} {
      if {$changed < 0} break
      pad_clock $clock $output 1
      incr changed
      continue
    }
    if {$mean <= $target + $clock_insertion_tolerance_ps || $changed > 0} break
    # The newest padding buffer is the multiplexer's only load.
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![string match ${clock}_padding_* [[lindex $loads 0] getName]]} break
    remove_buffers [[lindex $loads 0] getName]
    incr changed -1
  }
  puts [format "CLOCK %-8s padding changed by %d buffers, mean %.1f ps against %.1f ps" $clock $changed $mean $target]
}

proc after_clock_padding {} {
  global lane_clock_report clock_insertion_ps clock_route_rise_ps
  set block [ord::get_db_block]

  # LANE TRUNKS AND MACRO FEEDS
  # Both load the trees that the padding is measured on (the lane trunks the core_clk port net, the macro
  # buffers the column roots), so they come first. In run r019 the core mean rose 27 ps after the padding
  # had been set without them.
  # A lane trunk is the top's wiring for its share of the 595 ps only, and rises in proportion.
  set lane_arrival [lane_core_arrival $lane_clock_report]
  set lane_arrival [expr {$lane_arrival + $clock_route_rise_ps * (595.0 - $lane_arrival) / 595.0}]
  set macro_pins {}
  set trunks {}
  foreach sink $::detached_sinks {
    lassign $sink iterm net
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "rsfec_lane"} {
      lappend trunks [build_lane_trunk $iterm $net [expr {595.0 - $lane_arrival}]]
    } else {
      dict lappend macro_pins [$inst getName] $iterm
      dict set macro_net [$inst getName] $net
    }
  }
  estimate_parasitics -placement
  dict for {name iterms} $macro_pins {
    join_register_tree $iterms [dict get $macro_net $name]
  }

  # Each trunk was timed before the later ones joined the port net, so each is topped up once more.
  estimate_parasitics -placement
  foreach trunk $trunks {
    pad_lane_pin {*}$trunk
  }

  # PADDING
  dict for {clock target} $clock_insertion_ps {
    adjust_padding $clock [expr {$target - $clock_route_rise_ps}]
  }

  # The repair after the tree cloned the ring clock mux's output gate onto half of the ring registers
  # (run r020 trial), so the muxes' cells are fixed from here on.
  dict for {clock mux} $::clock_mux_of {
    [[mux_output $mux] getInst] setDoNotTouch 1
  }
  estimate_parasitics -placement
}

# The lane's mean core_clk arrival from its own clock report.
proc lane_core_arrival {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^core_clk\s+\d+\s+([\d.]+)} $text -> mean]} {
    error "no core_clk arrival in $file"
  }
  puts "CLOCK lane core_clk mean arrival $mean ps from its pin"
  return $mean
}

# A delay-line macro gets a clock buffer of its own beside its clock pins, fed from the root of the column
# tree of the nearest register on its old tree. Hung on a leaf net itself, the two clock pins' load slowed
# that leaf by about 75 ps at FF, and the macro's write data then missed hold by 130 ps.
set macro_clock_buffer BUFx12f_ASAP7_75t_L

proc join_register_tree {iterms net} {
  global macro_clock_buffer
  set root [clock_root $net]
  set macro [[lindex $iterms 0] getInst]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    # The h2c registers' tree is built by hand and balanced before the macros join, so a macro on it
    # would come late (about 80 ps on stage 0 of h2c0_in in the trial of the h2c spines).
    if {[string match *u_h2c_pipe* [$inst getName]]} continue
    lassign [$inst getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[clock_root $leaf] ne $root} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no register under [$net getName] for [$macro getName]"
  }

  # FEED
  # The column's root net, so that the macro's clock arrives about with the leaves of the column's tree.
  # The write data leaves a register of the same column 50 ps after its clock and the macro needs 50 ps
  # of hold, while the read data has a full cycle, so the macro is better early than late.
  set feed $best
  while {![string match core_column_* [$feed getName]]} {
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "no column root above [$best getName] for [$macro getName]"
    }
    set feed [[$driver findITerm A] getNet]
  }
  set name [string map {. _ [ _ ] _ \\ ""} [$macro getName]]_clock
  set buffer [new_buffer $macro_clock_buffer $name $x $y]
  set output [new_clock_net ${name}_net]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
}

# Walks a clock net up through buffers, inverters and clock gates to the net that starts it.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# A lane pin gets a chain of trunk buffers from the core_clk port, one every lane_trunk_stage um along
# the path, then padding buffers at the pin until its arrival reaches the target.
proc build_lane_trunk {iterm net target} {
  global lane_trunk_buffer lane_trunk_stage
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set lane [$inst getName]
  set index [regsub -all {\D} $lane ""]
  connect_pin [$net getName] $lane/core_clk
  set pin [get_pins $lane/core_clk]

  # Edits through the database leave the estimate stale, and insert_buffer refuses to start then (EST-0104).
  estimate_parasitics -placement

  # TRUNK
  # The lanes take core_clk from the port and have their own clock multiplexer.
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "[$net getName] is not a port net"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$iterm getAvgXY] found end_x end_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($unit)}]
  set stages [expr {max(1, int(ceil($length / $lane_trunk_stage)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage - 1) / $stages}]
    set x [expr {($start_x + $fraction * ($end_x - $start_x)) / $unit}]
    set y [expr {($start_y + $fraction * ($end_y - $start_y)) / $unit}]
    insert_buffer -load_pins $pin -buffer_cell $lane_trunk_buffer -buffer_name lane${index}_trunk_$stage \
      -net_name lane${index}_trunk_$stage -location [list $x $y]
  }

  estimate_parasitics -placement
  set padding [pad_lane_pin $pin $target $index [expr {$end_x / double($unit)}] [expr {$end_y / double($unit)}]]
  puts [format "CLOCK %s core_clk trunk %d stages" $lane $stages]
  return $padding
}

# Padding buffers at a lane pin until its arrival reaches the target. Returns the arguments that top it up
# again later.
proc pad_lane_pin {pin target index x y} {
  global clock_padding_buffer clock_padding_limit clock_insertion_tolerance_ps
  set arrival [pin_arrival $pin]
  set added 0
  while {$arrival < $target - $clock_insertion_tolerance_ps && $added < $clock_padding_limit} {
    incr added
    set name lane${index}_padding_[incr ::lane_padding($index)]
    insert_buffer -load_pins $pin -buffer_cell $clock_padding_buffer -buffer_name $name -net_name $name \
      -location [list $x $y]
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
  }
  puts [format "CLOCK %s core_clk pin %d padding buffers added, arrival %.1f ps, target %.1f ps" \
    [get_full_name $pin] $added $arrival $target]
  return [list $pin $target $index $x $y]
}

# Late rising arrival of the core clock at a pin, in ps.
proc pin_arrival {pin} {
  # Arrivals are searched on demand, so a full search comes first.
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times core_clk]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {[tcl::mathfunc::max {*}[dict values [dict get $times core_clk]]] * 1e12}]
}

# TREE BUILDER
# The tree is built inside each column from its foot buffer, its long nets are repaired, and the columns
# are balanced right after.
if {![llength [info commands clock_tree_synthesis_kit]]} {
  rename clock_tree_synthesis clock_tree_synthesis_kit
  proc clock_tree_synthesis {args} {
    clock_tree_synthesis_kit {*}$args -clk_nets $::clock_tree_nets
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_clock_nets
    balance_columns core_clk $::column_feet
    balance_columns ring_clk $::ring_feet
  }
}

# The hand-built h2c trees are legalized once where they were put and then held there, since the shift
# session's legalization moved their leaves 100 um down the column among its hold buffers (trial of the h2c
# spines on run r022's placement), which made the leaf nets as long as before.
proc hold_h2c_tree {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^core_(spine|leaf)_h2c} [$inst getName]] || [$inst isFixed]} continue
    $inst setPlacementStatus FIRM
    incr held
  }
  if {$held > 0} {
    puts "CLOCK $held h2c tree buffers held where they were legalized"
  }
}

# LEGALIZATION
# Tree buffers land over the lanes and must move up to half a lane height to the channels, so every
# detailed placement in this level's clock stages takes the level's displacement limit. A buffer that
# lands in a fence joins it first, or it would be pushed out of the channel.
source flow/common/fence_cells.tcl
if {![llength [info commands detailed_placement_kit]]} {
  rename detailed_placement detailed_placement_kit
  proc detailed_placement {args} {
    join_fenced_cells $::fence_join_margin
    detailed_placement_kit {*}$::detail_place_options {*}$args
    hold_h2c_tree
  }
}
