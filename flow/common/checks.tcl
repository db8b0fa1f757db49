# Every warning while the SDC is read stops the run, a pattern that matches nothing above all.
proc read_sdc_strict {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "SDC $file: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings] > 0} {
    error "SDC $file gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# check_setup counts an endpoint that only a set_max_delay bounds as unconstrained, so each endpoint it
# lists is looked up again, and only one without any constrained path fails. Endpoints that match a
# waived pattern are listed in the report and pass.
proc check_constrained {report {waived {}}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set open {}
  set waived_hits {}
  set listed 0
  foreach line [split $text "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    incr listed
    set skip 0
    foreach pattern $waived {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
      lappend waived_hits $name
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend open $name
    }
  }
  set handle [open $report w]
  puts $handle $text
  puts $handle "[llength $open] of $listed listed endpoints have no constrained path: $open"
  puts $handle "[llength $waived_hits] waived by $waived: $waived_hits"
  close $handle
  if {[llength $open] > 0 || [regexp -nocase {loop|unclocked|no clock} $text]} {
    puts $text
    error "check_setup: [llength $open] unconstrained endpoints [lrange $open 0 4], see $report"
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

proc check_placement_strict {report} {
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    error "check_placement failed: $message"
  }
}

# Slew and capacitance margins of repair_design, where the level's eco.tcl sets them.
proc repair_design_margins {} {
  set options {}
  if {[info exists ::repair_slew_margin]} {
    lappend options -slew_margin $::repair_slew_margin
  }
  if {[info exists ::repair_cap_margin]} {
    lappend options -cap_margin $::repair_cap_margin
  }
  return $options
}

# A port that every mode holds by case analysis is a constant to repair_design, which leaves the nets
# behind it as placement and the tree left them. A level names such ports in constant_ports, with the
# value that the functional SDC gives them, and repair_design runs once more with their cases lifted.
proc repair_constant_nets {args} {
  if {![info exists ::constant_ports]} return
  dict for {port value} $::constant_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  dict for {port value} $::constant_ports {
    set_case_analysis $value [get_ports $port]
  }
}
