source flow/settings.tcl
source flow/backend_settings.tcl
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
if {[info exists ::env(L2_BUDGET)]} {
  set l2_budget $::env(L2_BUDGET)
}
set top $::env(TOP)

foreach lef $lefs {
  read_lef $lef
}

# read-back of the written views: pin counts of the abstract and the timing models against the netlist
if {$view eq "check"} {
  set failures 0
  proc fail {text} {
    global failures
    puts "handoff check: FAIL, $text"
    incr failures
  }
  foreach name [list $top.gds $top.lef $top.v $top\_func.sdc $top\_shift.sdc $top.pins $top\_slow.lib $top\_fast.lib $top\_slow.spef $top\_fast.spef] {
    if {![file exists $out/$name] || [file size $out/$name] == 0} {
      fail "$out/$name is missing or empty"
    } else {
      puts [format "handoff check: %-24s %12d bytes" $name [file size $out/$name]]
    }
  }

  # ports of the netlist, bit by bit
  set ports 0
  set file [open $out/$top.v]
  set text [read $file]
  close $file
  if {![regexp "module $top\\s*\\((.*?)\\nendmodule" $text -> body]} {
    fail "no module $top in $top.v"
    set body ""
  }
  foreach line [split $body ";"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*$} $line -> direction range high low name]} {
      incr ports [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
    }
  }
  puts "handoff check: $top.v has $ports ports"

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

  if {$failures} {
    exit 1
  }
  puts "handoff check: PASS"
  exit
}

# one corner a session: with both loaded, the fast model takes the slow clock-to-output
if {$view in {slow fast}} {
  set libs [expr {$view eq "slow" ? $slow_libs : $fast_libs}]
} else {
  set libs $slow_libs
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $database
source $platform/setRC.tcl

# layout views, and the constraints of both modes as the block is signed off; their reference
# register for the port delays is picked on the slow corner's wires
if {$view eq "layout"} {
  read_spef $out/$top\_slow.spef
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $out/$top\_$mode.sdc
  }
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/$top.v

  # pin list along each edge: west and east from south to north, north and south from west to east
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [lindex [lsort -real -index 1 [list \
          [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
          [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  set file [open $out/$top.pins w]
  puts $file "# edge position_um layer x_um y_um direction port"
  foreach edge {west north east south} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name direction layer x y
      puts $file [format "%-5s %9.3f %-3s %9.3f %9.3f %-6s %s" $edge [expr {double($along) / $dbu}] $layer $x $y $direction $name]
    }
  }
  close $file
  exit
}

# timing views of one corner, from constraints without the driving cells, which the model
# would otherwise count into every arc
set file [open constraints/func.sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
file mkdir $out/work
set file [open $out/work/$top\_$view.sdc w]
puts -nonewline $file $text
close $file

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top\_$view.spef
read_spef $out/$top\_$view.spef
set ::clock_tree_built 1
read_sdc $out/work/$top\_$view.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $top\_$view $out/$top\_$view.lib
