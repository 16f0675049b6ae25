source flow/settings.tcl
source flow/backend_settings.tcl
set start $::env(REVB_START)
set build $::env(REVB_DIR)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# slow and fast corners on the routed revision A database
define_corners slow fast
foreach lef $lefs {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $start
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# revision B budget of the L2 channels
set l2_budget 520
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/backend_reports.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing of revision A under the new budget, on its own wires
extract_for_timing $platform/rcx_patterns.rules
report_timing_summary "revision A at $l2_budget ps"

# starting state of every logic cell, for the change count; taps and fill are not counted
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
puts "revb: [dict size $start_cells] logic cells in revision A"

# pin order, north to south
set order {}
set file [open eco/revb_pin_order.txt]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend order $line
}
close $file
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match l2_* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort -unique $order] || [llength $ports] != [llength $order]} {
  error "revb: the pin order file does not list every L2 port exactly once"
}

# east edge below the first macro on the east core edge
set die [$block getDieArea]
set core [$block getCoreArea]
set edge_top [$core yMax]
set edge_left [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] >= [$core xMax] && [$box yMin] < $edge_top} {
    set edge_top [$box yMin]
    set edge_left [$box xMin]
  }
}
set edge_margin 1.0
set high [expr {round(double($edge_top) / $dbu - $edge_margin) * $dbu}]

# tracks of the east pin layers
set east_layers {M4 M6}
set tech [[ord::get_db] getTech]
set pitch 0
foreach layer $east_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  dict set tracks $layer [list $origin $step]
  set pitch [expr {max($pitch, $pin_spacing_tracks * $step / 2)}]
}

# pins alternate between the layers from the macro down, each layer keeping four tracks
# between its pins
set die_east [expr {double([$die xMax]) / $dbu}]
set low [expr {$high - ([llength $order] - 1) * $pitch}]
if {$low < [$core yMin]} {
  error "revb: the east edge is too short for [llength $order] pins"
}
set last {}
set index 0
foreach name $order {
  set layer [lindex $east_layers [expr {$index % 2}]]
  lassign [dict get $tracks $layer] origin step
  set y [expr {$high - $index * $pitch}]
  set y [expr {$origin + round(double($y - $origin) / $step) * $step}]
  if {[dict exists $last $layer] && [dict get $last $layer] - $y < $pin_spacing_tracks * $step} {
    error "revb: $name on $layer lies under $pin_spacing_tracks tracks from the pin above it"
  }
  dict set last $layer $y
  place_pin -pin_name $name -layer $layer -location [list $die_east [expr {double($y) / $dbu}]] -force_to_die_boundary
  incr index
}
puts [format "revb: %d L2 pins on %s of the east edge from %.2f to %.2f um, %.3f um apart" \
  [llength $order] $east_layers [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($pitch) / $dbu}]]

# cells between each L2 port and its registers: the buffers, inverters and delay cells that repair put there
set cone {}
set cone_nets {}
foreach name $order {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set cone_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] 1
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && ![dict exists $cone_nets [$other_net getName]]} {
          lappend nets $other_net
        }
      }
    }
  }
}
puts "revb: [dict size $cone] cells on the paths of the L2 ports"

global_route -start_incremental
remove_fillers

# port buffers in the free east column, or west of the macro above it, at the height of the
# logic that each port serves, so that the routes fan out westward over the whole north band.
# Pins further south reach them on vertical layers beside the array. A buffer beside the array
# would send its wire west over the macros, whose M6 tracks the data buses fill, and one at the
# mouth of the channel would run its wire along the clock trunk north of the array.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMax] == [$core xMax]} {
    set column_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set column_low [expr {double([$box yMax]) / $dbu}]
  }
}
if {![info exists column_x]} {
  error "revb: no soft blockage keeps the east channel free"
}
set beside_x [expr {double($edge_left) / $dbu - 2.0}]
set band_top [expr {double([$core yMax]) / $dbu - $edge_margin}]
set buffered 0
foreach name $order {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set total 0.0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set total [expr {$total + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set y [expr {min(max($total / [llength [$net getITerms]], $column_low), $band_top)}]
  set x [expr {$y < double($edge_top) / $dbu ? $column_x : $beside_x}]
  set location [list $x $y]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location \
      -buffer_name revb_port_buffer -net_name revb_port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -location $location \
      -buffer_name revb_port_buffer -net_name revb_port_net]
  }
  set inst [$block findInst [get_full_name $buffer]]
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set cone_nets [[$iterm getNet] getName] 1
    }
  }
  incr buffered
}
puts "revb: $buffered port buffers"

# registers, clock gates, clock buffers, macros and clock nets are held, and locked in place
set frozen_cells {}
foreach inst [$block getInsts] {
  set on_clock [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    lappend frozen_cells [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}

# on global routes, repair may change only the port paths: every other cell and net is held too
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cone [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $cone_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "revb: [llength $frozen_cells] clocked cells and macros frozen, [llength $held_cells] further cells and [llength $held_nets] nets held"

# only cells that are new or changed are legalized; the rest stay locked where they are
proc legalize_changes {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    if {[lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_changes
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary "pins moved"

# repair of the port paths on global routes: limits, then setup at the slow corner and hold at both;
# global routes read the long port nets about 40 ps faster than extraction does, so setup aims
# that much further
set wire_margin 40
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin + $wire_margin}] -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
legalize_changes

# the wires of the port nets and of every net on a new, resized or moved cell go
set touched {}
foreach name $order {
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "revb: [dict size $touched] nets routed again"
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary "repaired on global routes"

detailed_route -output_drc $build/6_final_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# repair on extracted wires, where a path that the new wires slowed may change too
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
repair_routed_design $platform/rcx_patterns.rules $setup_margin $hold_margin
foreach item $frozen_cells {
  lassign $item inst dont_touch status
  $inst setDoNotTouch $dont_touch
  $inst setPlacementStatus $status
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# timing and tree on extracted wires
extract_for_timing $platform/rcx_patterns.rules
report_timing_summary "revision B"
report_clock_tree "revision B"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew}
report_checks -path_delay min -scenes fast -group_path_count 3
report_checks -path_delay max -scenes slow -through [get_ports l2_*] -group_path_count 3
write_failing_paths $build/6_final_failing.tsv

# changed cells against the start
set added 0
set resized 0
set swapped 0
set moved 0
set moved_too 0
set kept_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  dict set kept_names $name 1
  lassign [dict get $start_cells $name] old_master location orient
  if {$old_master ne [$master getName]} {
    regexp {^(\w+)_ASAP7_75t_(\w+)$} $old_master -> old_function old_flavour
    regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> function flavour
    if {$old_function eq $function} {
      incr swapped
    } else {
      incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved_too
    }
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - [dict size $kept_names]}]
set change_limit 0.04
set changed [expr {$added + $resized + $swapped + $moved + $removed}]
set share [expr {100.0 * $changed / [dict size $start_cells]}]
set share_line [format "revb: changed cells %d of %d (%.2f%%, limit %.0f%%): added %d, resized %d, Vt-swapped %d, moved %d, removed %d; %d of the resized or swapped cells moved too" \
  $changed [dict size $start_cells] $share [expr {100 * $change_limit}] $added $resized $swapped $moved $removed $moved_too]
puts $share_line

# registers, clock gates and clock buffers as they were; the macros are fixed
set clocked 0
set frozen_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {!$on_clock} continue
  incr clocked
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "revb: clocked cell $name changed"
    incr frozen_changed
  }
}
set frozen_line "revb: $frozen_changed of $clocked registers, clock gates and clock buffers changed"
puts $frozen_line
set report [open $build/6_final_changes.rpt w]
puts $report "start: $start"
puts $report $share_line
puts $report $frozen_line
close $report
if {$frozen_changed || $share > 100 * $change_limit} {
  error "revb: the change breaks its limits"
}

# fill, supplies and the route check
filler_placement $filler_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
report_design_area
report_cell_usage
report_vt_share "revision B"
count_route_violations $build/6_final_drc.rpt

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build/6_final.v
