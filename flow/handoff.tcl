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

# the layout view picks the reference register of the port delays with both corners loaded, so
# that it stays near the mean clock arrival at each; a timing view has one corner alone, since
# with both loaded the fast model takes the slow clock-to-output
if {$view eq "layout"} {
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat [expr {$view eq "slow" ? $slow_libs : $fast_libs}] $macro_libs] {
    read_liberty $lib
  }
}
read_db $database
source $platform/setRC.tcl

# layout views, and the constraints of both modes as the block is signed off
if {$view eq "layout"} {
  read_spef -corner slow $out/$top\_slow.spef
  read_spef -corner fast $out/$top\_fast.spef
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $out/$top\_$mode.sdc
  }

  # with two corners loaded, write_sdc names the slow library in every set_driving_cell, which a
  # session at the fast corner can't find; the driver is named by its cell alone
  foreach mode {func shift} {
    set file [open $out/$top\_$mode.sdc]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set file [open $out/$top\_$mode.sdc w]
    puts -nonewline $file $text
    close $file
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
# would otherwise count into every arc. The case analysis that holds scan_en low goes too, so
# that the model keeps the scan enable's setup and hold and serves shift mode as well.
set file [open constraints/func.sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
regsub -all -line {^\s*set_case_analysis\s.*$} $text {} text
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
