source flow/settings.tcl
source flow/backend_settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

# slow and fast corners; the macros have one view, read into both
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
read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/backend_reports.tcl
source $::env(LAYOUT_HOOKS)

# the register whose SI an input reaches, straight or through the buffers and inverter pairs
# that timing repair put on the functional net
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# one tree for registers, clock gates and macros; each macro gets a leaf of its own beside register leaves
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  {*}[clock_tree_options $clock_max_skew]

# the trunk: nets from the port that drive tree buffers alone, ahead of the clock gates.
# M6 and M7 take no width between 0.032 and 0.16 um, so the router draws a double-width rule
# at the least width while the estimates price it at double width. The trunk gets double
# spacing alone.
set block [ord::get_db_block]
create_ndr -name clock_trunk -spacing *2
set trunks 0
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $clock_buffers} {
      lappend buffers $inst
    } else {
      incr others
    }
  }
  if {[llength $buffers] && !$others} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    keep_net_layers [$net getName] $trunk_layers
    incr trunks
    foreach inst $buffers {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "cts: $trunks trunk nets at double spacing on $trunk_layers"

# the leaves too keep to the clock layers, whose resistance the tree was built for
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
    keep_net_layers [$net getName] $clock_layers
    incr leaves
  }
}
puts "cts: $leaves further clock nets on $clock_layers"

# scan chains regrouped leaf by leaf (placement repair can put up to four inverters on a link):
# a link between two registers on one leaf of the tree
# sees no skew, so hold repair leaves it alone
set runs 0
set freed {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set flops {}
  set flop [scan_successor [$port getNet] 8]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [scan_successor [[$flop findITerm QN] getNet] 8]
  }
  if {![llength $flops]} {
    error "cts: no scan flop found behind [$port getName]"
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]

  # the last register keeps its place, since the output port hangs on its functional net
  set first {}
  set keyed {}
  set index 0
  foreach flop [lrange $flops 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $first $leaf]} {
      dict set first $leaf $index
    }
    lappend keyed [list $flop [dict get $first $leaf] $index]
    incr index
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  lappend ordered [lindex $flops end]
  incr runs [dict size $first]

  set previous $head
  foreach flop $ordered {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    if {$old ne "" && $old ne "NULL" && $old ne $previous} {
      lappend freed $old
    }
    set previous [[$flop findITerm QN] getNet]
  }
}

# buffers and inverters that only fed a scan input before, back to the net that still has loads
set removed 0
set freed [lsort -unique $freed]
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL" && [lsearch -exact $freed $input] < 0} {
    lappend freed $input
  }
}
puts "cts: $chain scan chains regrouped by leaf into $runs runs, $removed buffers removed"

# port budgets follow the tree from here on, measured on its wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# the functional constraints hold the scan enable at 0; left free here, its paths to the scan
# flops and clock gates get the hold repair that shift mode needs
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
report_clock_tree cts
report_timing_summary "cts before repair"

# setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# every port behind a buffer of its own; hold repair has put one at most of them already
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {!$logic} continue
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
  } else {
    # a buffer that also feeds logic or another port is not the port's own: the timing model
    # would then tie one port's arc to the other's load
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} continue
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net
  }
  puts "cts: buffer added at [$bterm getName]"
}

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree cts
report_timing_summary "cts after repair"
report_vt_share cts
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -scenes fast -group_path_count 3
write_failing_paths $build/4_cts_failing.tsv

write_db $build/4_cts.odb
