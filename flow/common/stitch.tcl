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
set chain 0
set report {}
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
    set output_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$output_box xMin] + [$output_box xMax]) / 2}]
    set pin_y [expr {([$output_box yMin] + [$output_box yMax]) / 2}]
    set first [lindex $members 0]
    set last [lindex $members end]
    if {abs([location $first x] - $pin_x) + abs([location $first y] - $pin_y)
        < abs([location $last x] - $pin_x) + abs([location $last y] - $pin_y)} {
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
}
puts [join $report "\n"]
set handle [open [file dirname $::env(OUT)]/reports/scan_chains.txt w]
puts $handle [join $report "\n"]
close $handle
