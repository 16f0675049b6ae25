source flow/settings.tcl
source flow/backend_settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

foreach lef $lefs {
  read_lef $lef
}
read_db $build/5_route.odb
source flow/backend_reports.tcl
source $::env(LAYOUT_HOOKS)

# fill every gap in the rows; the fillers carry only the rails, so the routing stays clean
filler_placement $filler_cells
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# every row filled from end to end
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  if {[dict exists $spans [$box yMin]]} {
    foreach span [lsort -integer -index 0 [dict get $spans [$box yMin]]] {
      lassign $span lx ux
      if {$ux <= [$box xMin] || $lx >= [$box xMax]} continue
      if {$lx > $x} {
        incr gaps
      }
      set x [expr {max($x, $ux)}]
    }
  }
  if {$x < [$box xMax]} {
    incr gaps
  }
}
if {$gaps} {
  error "finish: $gaps gaps left in the rows after filling"
}
puts "finish: [llength [$block getRows]] rows filled"

report_design_area
report_cell_usage
report_vt_share final
count_route_violations $build/6_final_drc.rpt

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build/6_final.v
