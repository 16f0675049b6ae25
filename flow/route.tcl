source flow/settings.tcl
source flow/backend_settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $route_threads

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
read_db $build/4_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/backend_reports.tcl
source $::env(LAYOUT_HOOKS)

# the mask macro's pins lie 0.024 um from its own supply straps, and a via dropped onto a pin
# from M5 gets a minimum-area patch that reaches a strap; with M5 kept off the pin column,
# every pin is reached on M4 from outside the macro
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_column_masters} continue
  set column [odb::Rect]
  $column mergeInit
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      $column merge [$iterm getBBox]
    }
  }
  set margin [expr {round($pin_column_margin * [$block getDbUnitsPerMicron])}]
  odb::dbObstruction_create $block [$tech findLayer $pin_column_layer] \
    [expr {[$column xMin] - $margin}] [$column yMin] [expr {[$column xMax] + $margin}] [$column yMax]
  puts "route: $pin_column_layer kept off the pins of [$inst getName]"
}

# global route; an overflow stops the stage with its congestion report
global_route -verbose -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
report_clock_tree "global route"
report_timing_summary "global route"

# the tree was balanced on placement estimates: even it out on the routes, repair, then route the changes
global_route -start_incremental
balance_clock_tree $clock_max_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_clock_tree "global route after repair"
report_timing_summary "global route after repair"
report_vt_share "global route after repair"

# detailed route and repair on extracted wires; the database is written before the extraction
# for the reports below, which drops the router's patches
detailed_route -output_drc $build/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
repair_routed_design $platform/rcx_patterns.rules $setup_margin $hold_margin

# the repair routes again without writing the router's report, so the markers are counted anew
count_route_violations $build/5_route_drc.rpt

# a knot that the router's rounds leave is cleared by taking the wires of its nets and routing
# them again from their guides; a marker left after these rounds stays in the report
set block [ord::get_db_block]
for {set round 1} {$round <= $marker_rounds} {incr round} {
  set report [open $build/5_route_drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
  close $report
  if {$nets eq {}} break
  foreach name $nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route: wires of [$net getName] taken for a marker, round $round"
  }
  detailed_route -output_drc $build/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  count_route_violations $build/5_route_drc.rpt
}
write_db $build/5_route.odb

# timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules
report_timing_summary "detailed route"
report_clock_tree "detailed route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew}
report_checks -path_delay min -scenes fast -group_path_count 3
write_failing_paths $build/5_route_failing.tsv
