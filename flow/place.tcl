source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

foreach lef $lefs {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build/2_floorplan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# scan chains by location: bands of rows, alternating direction, cut into equal runs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "place: the design has no scan_in ports"
}
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
puts "place: $flop_count scan flops, $chain_count chains of up to $chain_length, SCAN_CHAINS for 256 a chain: [expr {($flop_count + $flops_per_chain - 1) / $flops_per_chain}]"
if {$chain_length > $chain_limit} {
  error "place: chains of $chain_length flops exceed $chain_limit; raise SCAN_CHAINS"
}

set band [expr {round(10.0 * $dbu)}]
set ordered {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $inst $row $key]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]

set removed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $flop_count) / $chain_count}]
  set last [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }

  set previous $in_net
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $ordered $index 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the tie-off of the scan output in the netlist goes
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    lappend removed $old_net
  }
  $out_port connect $previous
}

# tie cells and buffers that drove only the scan outputs
set cleared 0
while {[llength $removed]} {
  set net [lindex $removed 0]
  set removed [lrange $removed 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      $iterm disconnect
      lappend removed $input_net
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr cleared
}
puts "place: $chain_count chains stitched, $cleared tie or buffer cells removed from the scan outputs"

# spare groups over each unit's cells as global placement left them: the cells are cut by x into
# columns of equal count, each column by y into pieces of equal count, and a group goes to the
# middle cell of its piece, so the groups follow the unit's density
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set columns [expr {int(ceil(sqrt($spare_groups)))}]
set spares {}
foreach unit $spare_units {
  set points {}
  foreach inst [$block getInsts] {
    if {[string first "$unit." [string map {\\ {}} [$inst getName]]] == 0} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $points]
  if {$count < 4 * $spare_groups} {
    error "place: $count cells in $unit, too few for $spare_groups spare groups"
  }
  set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]

  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $spare_groups / $columns}]
    set last [expr {($column + 1) * $spare_groups / $columns}]
    set slice [lrange $points [expr {$first * $count / $spare_groups}] [expr {$last * $count / $spare_groups - 1}]]
    set slice [lsort -integer -index 1 [lsort -integer -index 0 $slice]]
    set pieces [expr {$last - $first}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      lappend sites [lindex $slice [expr {(2 * $piece + 1) * [llength $slice] / (2 * $pieces)}]]
    }
  }

  # tie cell, gates and flop side by side from the site; the flop's clock pin goes on the port's net
  # so that the tree reaches it
  set group 0
  foreach site $sites {
    lassign $site x y
    set prefix "spare_[regsub {^u_} $unit {}]_$group"
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {kind master} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend spares {*}$cells
    incr group
  }
}

# timing repair leaves the gates and ties alone; the flop stays free, because the tree builder
# stops at a register that it may not touch
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL"} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# legal sites for the spares, then fixed there
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_cell} {
    incr cell_count
  }
}
puts [format "place: %d spare cells in %d groups, %.2f%% of %d cells" [llength $spares] \
  [expr {[llength $spare_units] * $spare_groups}] [expr {100.0 * [llength $spares] / $cell_count}] $cell_count]

estimate_parasitics -placement
repair_design

# slack before timing repair
report_worst_slack -max
report_tns

# the margin covers the wires still to come; SLVT cells may be swapped in
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_wns -min
write_failing_paths $build/3_place_failing.tsv

write_db $build/3_place.odb
write_def $build/3_place.def
