source flow/settings.tcl
source flow/backend_settings.tcl
set out $::env(HANDOFF_DIR)
set check $::env(HANDOFF_CHECK)
set top $::env(TOP)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set failures 0
proc fail {text} {
  global failures
  puts "handoff check: FAIL, $text"
  incr failures
}

proc finish {name} {
  global failures
  if {$failures} {
    puts "handoff check: $name FAIL, $failures failures"
    exit 1
  }
  puts "handoff check: $name PASS"
  exit
}

# ports of the netlist, with their declarations
proc netlist_ports {file_name top} {
  set file [open $file_name]
  set text [read $file]
  close $file
  if {![regexp "module $top\\s*\\((.*?)\\nendmodule" $text -> body]} {
    return {}
  }
  set ports {}
  foreach line [split $body ";"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*$} $line -> direction range high low name]} {
      lappend ports [list $name $direction $range [expr {$range eq "" ? 1 : abs($high - $low) + 1}]]
    }
  }
  return $ports
}

# constraints under which the model and the routed block are compared: clock edge at the clk
# pin, no port delay, the same input slew and output load, and the derates of the constraints
set compare_period 952.0
set compare_slew 20
set compare_load 5
proc compare_constraints {} {
  global compare_period compare_slew compare_load
  create_clock -name clk -period $compare_period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_transition $compare_slew [all_inputs]
  set_load $compare_load [all_outputs]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set macros [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_32x46 */fakeregfile_128x64}]
  if {[llength $macros]} {
    set_timing_derate -early 0.90 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_delay $macros
  }
}

# the constraints' driver on every input, which sees the model's pin capacitance as one lump
proc with_driver {} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# setup and hold of each input and clock to output of each output, in ps from the clock edge at the pin
proc port_figures {} {
  global compare_period
  set figures {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} kind {setup hold} {
      set end [lindex [find_timing_paths -from $port -path_delay $side] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        dict set figures $name $kind none
        continue
      }
      set slack [expr {[$end slack] * 1e12}]
      dict set figures $name $kind [expr {$side eq "max" ? $compare_period - $slack : -$slack}]
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} kind {clock_to_output_max clock_to_output_min} {
      set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        dict set figures $name $kind none
        continue
      }
      dict set figures $name $kind [expr {[$end data_arrival_time] * 1e12}]
    }
  }
  return $figures
}

proc read_corner_libraries {corner} {
  global slow_libs fast_libs macro_libs
  foreach lib [concat [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_libs] {
    read_liberty $lib
  }
}

# every view present, and the pins of the abstract and the timing models equal to the netlist's ports
if {$check eq "views"} {
  foreach name [list $top.gds $top.lef $top.v $top\_func.sdc $top\_shift.sdc $top.pins $top\_slow.lib $top\_fast.lib $top\_slow.spef $top\_fast.spef] {
    if {![file exists $out/$name] || [file size $out/$name] == 0} {
      fail "$out/$name is missing or empty"
    } else {
      puts [format "handoff check: %-24s %12d bytes" $name [file size $out/$name]]
    }
  }

  set ports 0
  foreach port [netlist_ports $out/$top.v $top] {
    incr ports [lindex $port 3]
  }
  puts "handoff check: $top.v has $ports ports"
  if {$ports == 0} {
    fail "no module $top in $top.v"
  }

  foreach lef $lefs {
    read_lef $lef
  }
  read_lef $out/$top.lef
  set master [[ord::get_db] findMaster $top]
  set lef_pins 0
  if {$master eq "NULL"} {
    fail "no macro $top in $top.lef"
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr lef_pins
      }
    }
  }
  puts "handoff check: $top.lef has $lef_pins signal pins"
  if {$lef_pins != $ports} {
    fail "$top.lef has $lef_pins signal pins and $top.v $ports ports"
  }

  foreach corner {slow fast} {
    read_liberty $out/$top\_$corner.lib
    set cell [get_lib_cells -quiet $top\_$corner/$top]
    set lib_pins [expr {$cell eq "" ? 0 : [llength [get_lib_pins -of_objects $cell]]}]
    puts "handoff check: $top\_$corner.lib has $lib_pins pins"
    if {$lib_pins != $ports} {
      fail "$top\_$corner.lib has $lib_pins pins and $top.v $ports ports"
    }
  }
  finish views
}

# the timing model placed alone in a wrapper, as a top level would see it
if {$check eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  with_output_to_variable text {read_liberty $out/$top\_$corner.lib}
  puts -nonewline $text
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $text line]} {
    fail "$top\_$corner.lib reads with: $line"
  }
  set ports [netlist_ports $out/$top.v $top]
  file mkdir $out/work
  set file [open $out/work/wrapper.v w]
  puts $file "module $top\_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $file "  $direction $range$name;"
  }
  puts $file "  $top block ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_corner_libraries $corner
  read_verilog $out/work/wrapper.v
  link_design $top\_wrapper
  compare_constraints
  set figures [port_figures]
  with_driver
  set driven [port_figures]
  set file [open $out/work/model_$corner.tsv w]
  foreach set {figures driven} {
    dict for {name kinds} [set $set] {
      dict for {kind value} $kinds {
        puts $file "$set\t$name\t$kind\t$value"
      }
    }
  }
  close $file
  puts "handoff check: [dict size $figures] ports of the $corner model timed"
  finish "model $corner"
}

# the routed block from its netlist and SPEF: every loaded net annotated, and its port timing
# against the model's
if {$check eq "timing"} {
  set corner $::env(HANDOFF_CORNER)
  set tolerance 3.0
  read_corner_libraries $corner
  read_verilog $out/$top.v
  link_design $top
  with_output_to_variable text {read_spef $out/$top\_$corner.spef}
  puts -nonewline $text
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $text line]} {
    fail "$top\_$corner.spef reads with: $line"
  }

  # a driver that no pin loads has no wire, so only loaded nets count
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  set dangling 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {$net ne "" && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loads $net
    }
    if {[llength $loads]} {
      incr unannotated
      if {$unannotated <= 10} {
        fail "net of $name has loads and no parasitics"
      }
    } else {
      incr dangling
    }
  }
  puts "handoff check: $top\_$corner.spef leaves $unannotated loaded nets of [llength [get_nets *]] without\
    parasitics; $dangling drivers without a load have no wire"
  if {$unannotated > 10} {
    fail "[expr {$unannotated - 10}] more loaded nets without parasitics"
  }

  compare_constraints
  set block_figures [port_figures]
  with_driver
  set block_driven [port_figures]
  set model_figures {figures {} driven {}}
  if {[catch {open $out/work/model_$corner.tsv} file]} {
    fail "no model figures $out/work/model_$corner.tsv"
  } else {
    foreach line [split [read $file] "\n"] {
      if {[llength [split $line "\t"]] == 4} {
        lassign [split $line "\t"] set name kind value
        dict set model_figures $set $name $kind $value
      }
    }
    close $file
  }

  # differences by port group and kind; the worst of each is listed
  set worst {}
  set compared 0
  dict for {name kinds} $block_figures {
    dict for {kind value} $kinds {
      set model [expr {[dict exists $model_figures figures $name $kind] ? [dict get $model_figures figures $name $kind] : "missing"}]
      if {$value eq "none" || $model eq "none" || $model eq "missing"} {
        if {$value ne $model} {
          fail "$name $kind: routed block $value, model $model"
        }
        continue
      }
      incr compared
      set difference [expr {$model - $value}]
      regexp {^([a-z0-9]+_[a-z]+|[a-z0-9]+)} $name -> group
      set key [list $group $kind]
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $name $value $model]
      }
      if {abs($difference) > $tolerance} {
        fail [format "%s %s: model %.2f ps, routed block %.2f ps" $name $kind $model $value]
      }
    }
  }
  puts "handoff check: $compared port figures compared at $corner, tolerance $tolerance ps;\
    input slew $compare_slew ps, load $compare_load fF"
  puts [format "handoff check: %-28s %-20s %10s %10s %8s" "worst port of its group" figure "block ps" "model ps" "diff"]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] difference name value model
    puts [format "handoff check: %-28s %-20s %10.2f %10.2f %8.2f" $name [lindex $key 1] $value $model $difference]
  }

  # with the driver, reported only: the driver sees a distributed net in the block and a lumped
  # pin capacitance at the model
  set driven_worst {}
  dict for {name kinds} $block_driven {
    dict for {kind value} $kinds {
      if {![dict exists $model_figures driven $name $kind]} continue
      set model [dict get $model_figures driven $name $kind]
      if {$value eq "none" || $model eq "none"} continue
      set difference [expr {$model - $value}]
      if {![dict exists $driven_worst $kind] || abs($difference) > abs([lindex [dict get $driven_worst $kind] 0])} {
        dict set driven_worst $kind [list $difference $name $value $model]
      }
    }
  }
  foreach kind [lsort [dict keys $driven_worst]] {
    lassign [dict get $driven_worst $kind] difference name value model
    puts [format "handoff check: with the driver %-28s %-20s %10.2f %10.2f %8.2f" $name $kind $value $model $difference]
  }
  finish "timing $corner"
}

# the constraints of one mode as a top level would read them: no message, one clock, and every
# port's delay at its budget from the reference register, which sits at the mean clock arrival
if {$check eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set l2_budget [expr {[info exists ::env(L2_BUDGET)] ? $::env(L2_BUDGET) : 430}]
  read_corner_libraries $corner
  read_verilog $out/$top.v
  link_design $top
  read_spef $out/$top\_$corner.spef
  with_output_to_variable text {read_sdc $out/$top\_$mode.sdc}
  puts -nonewline $text
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      fail "$top\_$mode.sdc reads with: $line"
    }
  }

  set period [dict get {func 952.0 shift 10000.0} $mode]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {$clocks ne "clk"} {
    fail "clocks $clocks, expected clk alone"
  } else {
    set clock [get_clocks clk]
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts "handoff check: clock clk on $sources, period [get_property $clock period] ps, propagated [get_property $clock is_propagated]"
    if {$sources ne "clk" || abs([get_property $clock period] - $period) > 0.001 || ![get_property $clock is_propagated]} {
      fail "clock clk is not the propagated $period ps clock of port clk"
    }
  }

  # budgets, the latest first
  proc budget {mode name} {
    global l2_budget
    if {$mode eq "shift"} {
      return 4000.0
    }
    if {[string match l2_* $name]} {
      return $l2_budget
    }
    return 380.0
  }

  # outputs: the external delay of each path end, and the reference register's latencies
  set early {}
  set late {}
  set checked 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
      set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$end eq "" || ![$end is_output_delay]} {
        fail "output $name has no $side output delay"
        continue
      }
      set expected [expr {$side eq "max" ? [budget $mode $name] : 0.0}]
      set delay [expr {[$end margin] * 1e12}]
      if {abs($delay - $expected) > 0.01} {
        fail [format "output %s %s delay %.2f ps, expected %.2f" $name $side $delay $expected]
      }
      lappend [expr {$side eq "max" ? "early" : "late"}] [expr {[$end target_clk_delay] * 1e12}]
      incr checked
    }
  }
  set early [lsort -unique -real $early]
  set late [lsort -unique -real $late]
  if {[llength $early] != 1 || [llength $late] != 1} {
    fail "the outputs count from [llength $early] early and [llength $late] late reference latencies, expected one each"
  }
  set reference_early [lindex $early 0]
  set reference_late [lindex $late 0]

  # inputs: their arrival is the reference latency plus the delay; the scan enable is held at 0 in func mode
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set latest [get_property $port arrival_max_rise]
    set earliest [get_property $port arrival_min_rise]
    if {$mode eq "func" && $name eq "scan_en"} {
      with_output_to_variable text {report_constant $port}
      puts -nonewline $text
      if {![regexp {case=0} $text]} {
        fail "scan_en is not held at 0 in func mode"
      }
      continue
    }
    if {![string is double -strict $latest] || ![string is double -strict $earliest]} {
      fail "input $name has no input delay"
      continue
    }
    set delay [expr {$latest - $reference_late}]
    if {abs($delay - [budget $mode $name]) > 0.01 || abs($earliest - $reference_early) > 0.01} {
      fail [format "input %s delays %.2f and %.2f ps, expected %.2f and 0" $name $delay \
        [expr {$earliest - $reference_early}] [budget $mode $name]]
    }
    incr checked
  }

  # the reference register against the mean arrival of every flop
  set total 0.0
  set flops 0
  set macro_masters {fakeram7_128x64 fakeram_32x46 fakeregfile_128x64}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    incr flops
  }
  set mean [expr {$flops ? $total / $flops : 0.0}]
  set reference [expr {($reference_early + $reference_late) / 2}]
  puts [format "handoff check: %d port delays at their budgets; reference register at %.2f ps (early %.2f, late %.2f),\
    mean of %d flops %.2f ps" $checked $reference $reference_early $reference_late $flops $mean]
  if {abs($reference - $mean) > 2.0} {
    fail [format "the reference register is %.2f ps from the mean clock arrival" [expr {$reference - $mean}]]
  }
  finish "sdc $mode $corner"
}

error "check_handoff: unknown check $check"
