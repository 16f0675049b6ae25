source flow/settings.tcl
set database $::env(CHECK_DB)
set synth_netlist $::env(SYNTH_NETLIST)

set insertion_limit 380.0
set skew_limit 60.0
set slvt_limit 0.32
set utilization_target 0.56
set utilization_tolerance 0.01

set failures {}
proc miss {text} {
  global failures
  lappend failures $text
}

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib $slow_libs {
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
# the macros have one view, used at both corners
foreach lib $macro_libs {
  read_liberty -corner fast $lib
}
read_db $database
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "clock report: $database"

# threshold voltage mix of the standard cells, taps and fillers left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  miss "no standard cells"
  puts "SLVT share: N/A, no standard cells"
} else {
  set share [expr {double($slvt) / $cells}]
  puts [format "SLVT share: %d of %d standard cells, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  if {$share > $slvt_limit} {
    miss "SLVT share"
  }
}

# starting utilization, from the synthesized cells as the floorplan was sized
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set unknown {}
if {[catch {open $synth_netlist} netlist_file]} {
  miss "utilization"
  puts "starting utilization: N/A, no synthesized netlist $synth_netlist"
} else {
  set db [ord::get_db]
  array set area_of {}
  while {[gets $netlist_file line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\((\.|$)} $line -> name]} continue
    if {$name eq "module"} continue
    if {![info exists area_of($name)]} {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        set area_of($name) {}
        lappend unknown $name
        continue
      }
      set area_of($name) [list [$master isBlock] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    }
    if {$area_of($name) eq ""} continue
    lassign $area_of($name) is_block area
    if {$is_block} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $netlist_file
  if {[llength $unknown] || $core_area == 0 || $cell_area == 0} {
    miss "utilization"
    puts "starting utilization: N/A, cells without a master: [lrange $unknown 0 9]"
  } else {
    set utilization [expr {($macro_area + $cell_area) / $core_area}]
    puts [format "starting utilization: (%.0f um2 of macros + %.0f um2 of synthesized cells) / %.0f um2 of core = %.1f%% (target %.0f%%)" \
      $macro_area $cell_area $core_area [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
      miss "utilization"
    }
  }
}

# clock sinks: register clock pins (flops and macros) and clock gates
set flop_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
puts "clock sinks: [llength $flop_pins] flops, [llength $gate_pins] clock gates, [llength $macro_pins] of $macro_count macros"
if {[llength $macro_pins] != $macro_count} {
  miss "macro clock pins"
}

# before the tree is built the port drives the sinks straight, and latencies mean nothing
set root [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
    if {![regexp {^(BUF|CKINV|INV|HB|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
}
if {$direct} {
  puts "clock tree: not built, $direct sinks hang on the clk port's net"
  foreach corner {slow fast} {
    puts [format "%-5s insertion N/A (limit %.0f ps), skew N/A (limit %.0f ps)" $corner $insertion_limit $skew_limit]
  }
  miss "clock tree not built"
} else {
  set_propagated_clock [all_clocks]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }

  # late arrival of the rising edge at each sink. Skew is the spread over flops and macros: a clock
  # gate sits a gate delay and its own branch ahead of its registers, so its pin is left out of it.
  foreach corner {slow fast} {
    set missing 0
    array unset earliest
    array unset latest
    foreach kind {flops gates macros} pins [list $flop_pins $gate_pins $macro_pins] {
      foreach pin $pins {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
          incr missing
          continue
        }
        set groups [list $kind all]
        if {$kind ne "gates"} {
          lappend groups registers
        }
        foreach group $groups {
          if {![info exists latest($group)] || $arrival > [lindex $latest($group) 0]} {
            set latest($group) [list $arrival [get_full_name $pin]]
          }
          if {![info exists earliest($group)] || $arrival < [lindex $earliest($group) 0]} {
            set earliest($group) [list $arrival [get_full_name $pin]]
          }
        }
      }
    }
    if {$missing || ![info exists latest(all)]} {
      puts [format "%-5s insertion and skew N/A, %d sinks without a clock arrival" $corner $missing]
      miss "clock arrival at the $corner corner"
      continue
    }
    set insertion [lindex $latest(all) 0]
    set skew [expr {[lindex $latest(registers) 0] - [lindex $earliest(registers) 0]}]
    puts [format "%-5s insertion %.1f ps (limit %.0f ps), skew over flops and macros %.1f ps (limit %.0f ps)" \
      $corner $insertion $insertion_limit $skew $skew_limit]
    foreach kind {flops gates macros} {
      if {[info exists latest($kind)]} {
        puts [format "%-5s   %-6s %6.1f to %6.1f ps, earliest %s, latest %s" $corner $kind \
          [lindex $earliest($kind) 0] [lindex $latest($kind) 0] [lindex $earliest($kind) 1] [lindex $latest($kind) 1]]
      }
    }
    if {$insertion > $insertion_limit} {
      miss "insertion at the $corner corner"
    }
    if {$skew > $skew_limit} {
      miss "skew at the $corner corner"
    }
  }
}

if {[llength $failures]} {
  puts "clock report: FAIL ([join $failures {, }])"
  exit 1
}
puts "clock report: PASS"
