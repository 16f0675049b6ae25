# register and macro clock pins; clock gates are no sinks of the tree
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set sinks $name [get_pins $name]
      }
    }
  }
  return [dict values $sinks]
}

# late arrival of the rising edge at each sink, lowest first, with its middle between early and late
proc clock_arrivals {corner} {
  set arrivals {}
  foreach pin [clock_sinks] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($::clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [list [get_full_name $pin] $late [expr {($early + $late) / 2}]]
    }
  }
  return [lsort -real -index 1 $arrivals]
}

proc report_clock_tree {stage} {
  foreach corner {slow fast} {
    set arrivals [clock_arrivals $corner]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + [lindex $arrival 2]}]
    }
    set skew [expr {[lindex $last 1] - [lindex $first 1]}]
    puts [format "%s: clock at %s, %d sinks, insertion %.1f ps (limit %d), skew %.1f ps (limit %d), mean arrival %.1f ps" \
      $stage $corner [llength $arrivals] [lindex $last 1] $::clock_latency_limit $skew $::clock_skew_limit \
      [expr {$total / [llength $arrivals]}]]
    puts "$stage: earliest sink [lindex $first 0], latest [lindex $last 0]"
    if {[lindex $last 1] > $::clock_latency_limit || $skew > $::clock_skew_limit} {
      puts "$stage: WARNING the clock tree misses its limits at $corner"
    }
  }
}

proc worst_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
  if {[regexp "$::clock_port\\s+(\[-0-9.\]+)" $text -> slack]} {
    return $slack
  }
  return none
}

proc report_timing_summary {stage} {
  puts "$stage: setup worst slack [worst_slack slow max] ps at slow, [worst_slack fast max] ps at fast"
  puts "$stage: hold worst slack [worst_slack fast min] ps at fast, [worst_slack slow min] ps at slow"
  report_tns
  report_tns -min
}

# threshold voltage flavours over the logic cells; taps, fill and macros are not counted
proc report_vt_share {stage} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
    dict incr counts $flavour
    incr total
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  puts [format "%s: %d logic cells, %s, SLVT %.1f%% (limit %.0f%%)" $stage $total $counts \
    [expr {100.0 * $slvt / $total}] [expr {100 * $::slvt_limit}]]
  if {$slvt > $::slvt_limit * $total} {
    puts "$stage: WARNING the SLVT share is over its limit"
  }
}
