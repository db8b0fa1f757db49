# Scan chains are stitched by location inside each clock domain, and inside each fence where the
# floorplan has fences, so that no chain crosses a hard block. The chains are shared among these groups
# by flop count, each group's flops are cut into bands across its long side, and each band is a chain
# along it that ends nearer its scan output pin. SDFH has QN only, so every chain inverts at each stage.
set block [ord::get_db_block]

# Walks a clock net up through buffers, inverters and clock gates to the net or port that starts it.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "open:[$net getName]"}]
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

# DOMAINS
# A clock net before the tree has thousands of pins, so each net's root is looked up once.
set domains {}
set roots {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  set key [dict get $roots $clock_net]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    append key " [$group getName]"
  }
  dict lappend domains $key $inst
}

# CHAINS PER DOMAIN
# Each domain starts with one chain, and each further chain goes to the domain with the longest chains.
if {[dict size $domains] > $scan_chains} {
  error "[dict size $domains] clock domains need more than $scan_chains chains"
}
set chain_plan {}
dict for {root flops} $domains {
  dict set chain_plan $root 1
}
for {set used [dict size $domains]} {$used < $scan_chains} {incr used} {
  set longest ""
  dict for {root count} $chain_plan {
    set length [expr {double([llength [dict get $domains $root]]) / $count}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr chain_plan $longest
}

proc location {inst axis} {
  lassign [$inst getLocation] x y
  return [expr {$axis eq "x" ? $x : $y}]
}

proc by_axis {axis flops} {
  return [lsort -command [list apply {{axis a b} {expr {[location $a $axis] - [location $b $axis]}}} $axis] $flops]
}

# STITCHING
# Bands are cut by y and run along x, unless the group is a strip over four times taller than wide.
proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance_to {inst point} {
  lassign $point x y
  return [expr {abs([location $inst x] - $x) + abs([location $inst y] - $y)}]
}
set chain 0
set plan {}
dict for {root flops} $domains {
  set count [dict get $chain_plan $root]
  set xs [lmap inst $flops {location $inst x}]
  set ys [lmap inst $flops {location $inst y}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [expr {$height > 4 * $width ? {x y} : {y x}}] cut run
  set sorted [by_axis $cut $flops]
  set size [expr {int(ceil(double([llength $sorted]) / $count))}]
  for {set band 0} {$band < $count} {incr band} {
    set members [by_axis $run [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]

    # The chain ends at the band's end nearer its scan output pin.
    set pin [pin_centre "scan_out\[$chain\]"]
    if {[distance_to [lindex $members 0] $pin] < [distance_to [lindex $members end] $pin]} {
      set members [lreverse $members]
    }
    if {[llength $members] > $scan_chain_max} {
      error "chain $chain has [llength $members] flops, above $scan_chain_max"
    }

    # A chain never ends on a synchronizer's first stage: the last such flop trades places with the
    # nearest plain one before it.
    set last [expr {[llength $members] - 1}]
    if {[string match $scan_sync_first_stage [[lindex $members $last] getName]]} {
      for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![string match $scan_sync_first_stage [[lindex $members $i] getName]]} break
      }
      if {$i < 0} {
        error "chain $chain holds only synchronizer first stages"
      }
      set moved [lindex $members $i]
      set members [lreplace $members $i $i]
      lappend members $moved
    }
    lappend plan [list $root $members]
    incr chain
  }
}

# CHAIN TAILS
# A band far from the scan pins ends far from its output pin, and the wire from its last flop to the pin
# is timed in func: the lane's chain 12 ended 200 um north of its pin behind four repeaters (374 ps at
# SS), and the lane's view adds its clock insertion to that arc at the top (run r022: scan_out[12] of each
# lane -10.4 ps). Where the last flop lies over scan_tail_reach um from the pin, it trades places with the
# flop of its group nearest the pin that ends no chain and is no synchronizer's first stage. The long
# wires then carry only scan shifts, between two flops of a chain.
if {[info exists scan_tail_reach]} {
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach entry $plan { dict set ends [[lindex $entry 1 end] getName] 1 }
  for {set chain 0} {$chain < [llength $plan]} {incr chain} {
    lassign [lindex $plan $chain] root members
    set pin [pin_centre "scan_out\[$chain\]"]
    set tail [lindex $members end]
    if {[distance_to $tail $pin] <= $scan_tail_reach * $dbu} continue
    set best ""
    for {set other 0} {$other < [llength $plan]} {incr other} {
      lassign [lindex $plan $other] other_root other_members
      if {$other_root ne $root} continue
      set index 0
      foreach inst $other_members {
        if {![dict exists $ends [$inst getName]] && ![string match $scan_sync_first_stage [$inst getName]]} {
          set d [distance_to $inst $pin]
          if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $other $index] }
        }
        incr index
      }
    }
    if {$best eq "" || [lindex $best 0] >= [distance_to $tail $pin]} continue
    lassign $best d other index
    set other_members [lindex $plan $other 1]
    set near [lindex $other_members $index]
    if {$other == $chain} {
      set members [lreplace $members $index $index $tail]
      set members [lreplace $members end end $near]
    } else {
      set members [lreplace $members end end $near]
      lset plan $other 1 [lreplace $other_members $index $index $tail]
    }
    lset plan $chain 1 $members
    dict unset ends [$tail getName]
    dict set ends [$near getName] 1
    puts [format "SCAN chain %d ends on %s (%.1f um from its pin) for %s (%.1f um)" $chain [$near getName] \
      [expr {$d / double($dbu)}] [$tail getName] [expr {[distance_to $tail $pin] / double($dbu)}]]
  }
}

set report {}
set chain 0
foreach entry $plan {
  lassign $entry root members
  # Input port, then each flop's SI from the one before.
  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$input_term getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_term connect $source_net
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $source_net
    set output [$inst findITerm QN]
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $source_net
    }
  }

  # Output port: its tie or buffer driver is dropped and the port joins the last QN.
  set output_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output_term getNet]
  if {$old_net ne "NULL"} {
    $output_term disconnect
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(TIE|BUF)} [[$inst getMaster] getName]]
          && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $output_term connect $source_net
  lappend report [format "chain %2d  %-40s %5d flops  first %s  last %s" $chain $root [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
puts [join $report "\n"]
set handle [open [file dirname $::env(OUT)]/reports/scan_chains.txt w]
puts $handle [join $report "\n"]
close $handle
