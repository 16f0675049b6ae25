source flow/settings.tcl
set database $::env(CHECK_DB)
set reason_file $::env(GATING_REASONS)
set report_file $::env(GATING_REPORT)
set min_bits 8

set failures {}
proc miss {text} {
  global failures
  lappend failures $text
}

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
puts "clock gating: $database"

# cell kinds by master
array set kind_of {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set lib_cell [get_lib_cells -quiet */$name]
    if {[string match ICG* $name]} {
      set kind_of($name) gate
    } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set kind_of($name) repeater
    } else {
      set kind_of($name) other
    }
  }
}

# the cell inside the RTL's clock gate wrapper keeps the instance name gate
proc is_gate {inst} {
  global kind_of
  return [expr {$kind_of([[$inst getMaster] getName]) eq "gate" || [string match *.gate [$inst getName]]}]
}

set gate_count 0
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    incr gate_count
  }
}

# source of a clock net through buffers and inverters: a gate's name, or "" for the port
array set source_of {}
proc clock_source {net} {
  global source_of kind_of
  set name [$net getName]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] == 0} {
      error "clock net $name has no driver"
    }
    set source ""
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_gate $inst]} {
      set source [$inst getName]
    } elseif {$kind_of($master) eq "repeater"} {
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      if {$input eq "NULL"} {
        error "clock buffer [$inst getName] has no input net"
      }
      set source [clock_source $input]
    } else {
      error "clock net $name is driven by [$inst getName] ($master), neither a buffer, an inverter nor a clock gate"
    }
  }
  set source_of($name) $source
  return $source
}

# flops grouped into registers by name, without the bit index and the synthesis suffix
array set bits {}
array set gated {}
set flops 0
set flops_gated 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set register [regsub -all {\\(.)} [$inst getName] {\1}]
  set register [regsub {\$_[A-Z0-9_]+_$} $register {}]
  set register [regsub {\[[0-9]+\]$} $register {}]
  if {![info exists bits($register)]} {
    set bits($register) 0
    set gated($register) 0
  }
  incr flops
  incr bits($register)
  if {[$iterm getNet] eq "NULL"} {
    error "flop [$inst getName] has no clock net"
  }
  if {[clock_source [$iterm getNet]] ne ""} {
    incr flops_gated
    incr gated($register)
  }
}
if {$flops == 0} {
  miss "no flops in $database"
}

# reasons, one a line: register pattern (* matches any text, brackets are literal), then the reason
set patterns {}
array set reason_of {}
if {[catch {open $reason_file} file]} {
  miss "no reason list $reason_file"
} else {
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(.+)$} $line -> pattern reason]} {
      miss "line without a reason in $reason_file: $line"
      continue
    }
    lappend patterns $pattern
    set reason_of($pattern) $reason
  }
  close $file
}

array set matched {}
array set matched_ungated {}
proc reason_pattern {register ungated} {
  global patterns matched matched_ungated
  set found ""
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $register]} {
      set matched($pattern) 1
      if {$ungated} {
        set matched_ungated($pattern) 1
      }
      if {$found eq ""} {
        set found $pattern
      }
    }
  }
  return $found
}

set ungated {}
foreach register [lsort -dictionary [array names bits]] {
  set open_bits [expr {$bits($register) - $gated($register)}]
  set pattern [reason_pattern $register [expr {$open_bits > 0}]]
  if {$open_bits == 0 || $bits($register) < $min_bits} continue
  if {$pattern eq ""} {
    set reason "NO REASON"
    miss "no reason for $register"
  } else {
    set reason $reason_of($pattern)
  }
  set shown $open_bits
  if {$open_bits != $bits($register)} {
    set shown "$open_bits of $bits($register)"
  }
  lappend ungated [list $register $shown $reason]
}

# a listed register must still exist, and still be ungated
foreach pattern $patterns {
  if {![info exists matched($pattern)]} {
    miss "listed register $pattern is not in the netlist"
  } elseif {![info exists matched_ungated($pattern)]} {
    miss "listed register $pattern is behind a clock gate"
  }
}

# report
set share [expr {$flops ? 100.0 * $flops_gated / $flops : 0.0}]
set out [open $report_file w]
puts $out "database: $database"
puts $out "flops: $flops"
puts $out "flops behind clock gates: $flops_gated"
puts $out [format "share behind clock gates: %.1f%%" $share]
puts $out "clock gates: $gate_count"
puts $out ""
puts $out "ungated registers of $min_bits bits or more: [llength $ungated]"
puts $out ""
puts $out [format "%-52s %-6s %s" register bits reason]
foreach row $ungated {
  lassign $row register shown reason
  puts $out [format "%-52s %-6s %s" $register $shown $reason]
}
if {[llength $failures]} {
  puts $out ""
  foreach failure $failures {
    puts $out "FAIL: $failure"
  }
}
close $out

puts [format "clock gating: %d of %d flops behind %d clock gates, %.1f%%, %d ungated registers of %d bits or more" \
  $flops_gated $flops $gate_count $share [llength $ungated] $min_bits]
puts "clock gating: report $report_file"
if {[llength $failures]} {
  foreach failure $failures {
    puts "clock gating: $failure"
  }
  puts "clock gating: FAIL"
  exit 1
}
puts "clock gating: PASS"
