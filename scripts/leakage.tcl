# leakage of a routed block at one corner, split by threshold voltage: standard cells with
# the suffixes _R (RVT), _L (LVT) and _SL (SLVT), the SRAM macros, and the taps, fillers and
# decaps apart, as the own clock report counts the cells. Leakage does not
# depend on switching activity, so no activity is read. One corner is loaded per session.
# A cell whose master has none of the suffixes, an empty block or a corner that is not
# named fails the run.
source flow/settings.tcl
set database $::env(LEAK_DB)
set corner $::env(LEAK_CORNER)

if {$corner ni {slow fast}} {
  puts "leakage: FAIL, corner '$corner' is neither slow nor fast"
  exit 1
}
if {![file exists $database]} {
  puts "leakage: FAIL, no database $database"
  exit 1
}
set libs [expr {$corner eq "slow" ? $slow_libs : [string map {_SS_ _FF_} $slow_libs]}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $database
read_sdc constraints/func.sdc

set block [ord::get_db_block]
array set leakage {RVT 0.0 LVT 0.0 SLVT 0.0 macro 0.0 filler 0.0}
array set count {RVT 0 LVT 0 SLVT 0 macro 0 filler 0}
set unknown {}
set sta_corner [sta::cmd_corner]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set class macro
  } elseif {[[$inst getMaster] isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set class filler
  } elseif {[string match *_SL $master]} {
    set class SLVT
  } elseif {[string match *_L $master]} {
    set class LVT
  } elseif {[string match *_R $master]} {
    set class RVT
  } else {
    lappend unknown $master
    continue
  }
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    lappend unknown "[$inst getName] (not found in timing)"
    continue
  }
  set power [sta::instance_power $cell $sta_corner]
  set leakage($class) [expr {$leakage($class) + [lindex $power 2]}]
  incr count($class)
}

if {[llength $unknown] > 0} {
  puts "leakage: FAIL, [llength $unknown] cells of no known class, first [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
set cells [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
if {$cells == 0} {
  puts "leakage: FAIL, no standard cells in $database"
  exit 1
}
set standard [expr {$leakage(RVT) + $leakage(LVT) + $leakage(SLVT)}]
puts "leakage: $database, corner $corner"
foreach class {RVT LVT SLVT} {
  puts [format "leakage %s %-5s %6d cells %9.1f uW" $corner $class $count($class) [expr {1e6 * $leakage($class)}]]
}
puts [format "leakage %s cells  %6d cells %9.1f uW" $corner $cells [expr {1e6 * $standard}]]
puts [format "leakage %s macro  %6d       %9.1f uW" $corner $count(macro) [expr {1e6 * $leakage(macro)}]]
puts [format "leakage %s taps, fillers and decaps %6d cells %9.1f uW" $corner $count(filler) [expr {1e6 * $leakage(filler)}]]
puts [format "leakage %s total               %9.1f uW" $corner [expr {1e6 * ($standard + $leakage(macro))}]]
