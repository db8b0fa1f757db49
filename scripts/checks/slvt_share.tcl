#!/bin/sh
# Tcl takes each shell line below as the end of the comment above it. \
command -v openroad > /dev/null || { echo "slvt_share FAIL error: openroad is not installed"; exit 1; }
# openroad takes no script arguments, so they travel in the environment. \
exec env CHECK_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 1 "$0"

set name slvt_share
set limit_pct 35.0
set lanes_expected 4

proc finish {verdict figure} {
  global name
  puts "$name $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set arguments [split [string trim $::env(CHECK_ARGS) "\n"] "\n"]
if {[llength $arguments] != 3} {
  finish FAIL "error: usage scripts/checks/slvt_share.tcl LANE.odb TOP.odb REPORT.txt"
}
lassign $arguments lane_odb top_odb report_file

# CELL COUNT
# Counted like the placed cells of sign-off: core cells and tie cells, without fill, decap (CORE SPACER on
# ASAP7) and taps (CORE WELLTAP). Macros and hardened blocks are counted on their own.
proc count_cells {odb_file} {
  if {![file readable $odb_file]} { error "$odb_file is missing" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set chip [$db getChip]
  if {$chip eq "NULL"} { error "$odb_file holds no design" }
  set block [$chip getBlock]
  set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 unplaced 0 excluded 0]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    switch -glob -- $type {
      CORE - CORE_TIEHIGH - CORE_TIELOW {}
      CORE_SPACER - CORE_WELLTAP { dict incr counts excluded; continue }
      BLOCK* { dict lappend blocks [$master getName] [$inst getName]; continue }
      default { error "[$inst getName] is a $type cell ([$master getName]), which this count does not know" }
    }
    set cell [$master getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
      error "[$inst getName] is a core cell outside the ASAP7 libraries ($cell)"
    }
    dict incr counts cells
    dict incr counts [dict get {SL slvt L lvt R rvt} $flavour]
    if {![$inst isPlaced]} { dict incr counts unplaced }
  }
  dict set counts blocks $blocks
  dict set counts design [$block getName]
  odb::dbDatabase_destroy $db
  return $counts
}

proc share {slvt cells} {
  if {$cells == 0} { error "no standard cells counted" }
  return [expr {100.0 * $slvt / $cells}]
}

if {[catch {
  set lane [count_cells $lane_odb]
  set top [count_cells $top_odb]
  if {[dict get $lane design] ne "rsfec_lane"} { error "$lane_odb holds [dict get $lane design], not rsfec_lane" }
  if {[dict get $top design] ne "rsfec_top"} { error "$top_odb holds [dict get $top design], not rsfec_top" }
  set lane_instances {}
  if {[dict exists $top blocks rsfec_lane]} { set lane_instances [dict get $top blocks rsfec_lane] }
  set lane_copies [llength $lane_instances]
  if {$lane_copies != $lanes_expected} { error "$top_odb places $lane_copies rsfec_lane blocks, not $lanes_expected" }

  set lane_share [share [dict get $lane slvt] [dict get $lane cells]]
  set top_share [share [dict get $top slvt] [dict get $top cells]]
  set total_slvt [expr {[dict get $top slvt] + $lane_copies * [dict get $lane slvt]}]
  set total_cells [expr {[dict get $top cells] + $lane_copies * [dict get $lane cells]}]
  set total_share [share $total_slvt $total_cells]

  # REPORT
  set out [open $report_file w]
  puts $out "SLVT share of standard cells (fill, decap and taps excluded)"
  puts $out "lane database: $lane_odb"
  puts $out "top database:  $top_odb"
  puts $out ""
  puts $out [format "%-22s %9s %9s %9s %9s %8s %9s" level cells SLVT LVT RVT "SLVT %" excluded]
  foreach {label counts} [list "rsfec_lane (one)" $lane "rsfec_top (own cells)" $top] {
    puts $out [format "%-22s %9d %9d %9d %9d %8.2f %9d" $label [dict get $counts cells] [dict get $counts slvt] \
      [dict get $counts lvt] [dict get $counts rvt] [share [dict get $counts slvt] [dict get $counts cells]] \
      [dict get $counts excluded]]
  }
  puts $out [format "%-22s %9d %9d %9s %9s %8.2f" "total (top + $lane_copies lanes)" $total_cells $total_slvt "" "" $total_share]
  puts $out ""
  puts $out "limit: under $limit_pct% per level and in total"
  foreach label {lane top} {
    set unplaced [dict get [set $label] unplaced]
    if {$unplaced} { puts $out "note: $unplaced counted cells of the $label are not placed" }
  }
  puts $out "lane blocks in the top: [join $lane_instances {, }]"

  set misses {}
  foreach {label value} [list lane $lane_share top $top_share total $total_share] {
    if {$value >= $limit_pct} { lappend misses $label }
  }
  set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
  set figure [format "total %.2f%% (lane %.2f%%, top %.2f%%)" $total_share $lane_share $top_share]
  if {[llength $misses]} { append figure ", over $limit_pct% at [join $misses {, }]" }
  puts $out "$name $verdict $figure"
  close $out
} message]} {
  finish FAIL "error: $message"
}
finish $verdict $figure
