source flow/settings.tcl
set netlist $::env(SCAN_NETLIST)
set out $::env(SCAN_DIR)

foreach lef $lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $::env(TOP)

set block [ord::get_db_block]
set errors 0
proc report_error {text} {
  global errors
  puts "scan chains: ERROR $text"
  incr errors
}

# driver of a net, a cell output or an input port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return [list none {}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}

set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  report_error "the netlist has no scan_out ports"
}

# walk each chain back from its output; buffers and inverters from repair may sit between flops
array set chain_of {}
set lengths {}
set inverts {}
set table [open $out/chains.tsv w]
puts $table "chain\tposition\tinstance\tmaster"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  set reached ""
  while {$reached eq ""} {
    if {$net eq "NULL"} {
      set reached "an unconnected pin"
      break
    }
    lassign [driver $net] kind object
    switch $kind {
      bterm {
        set reached [$object getName]
      }
      none {
        set reached "the undriven net [$net getName]"
      }
      iterm {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set pin [[$object getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "QN"} {
          if {[info exists chain_of([$inst getName])]} {
            set reached "[$inst getName], already on chain $chain_of([$inst getName])"
            break
          }
          set chain_of([$inst getName]) $chain
          lappend flops [list [$inst getName] $master]
          incr inversions
          set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          if {[regexp {INV} $master]} {
            incr inversions
          }
          set net [[$inst findITerm A] getNet]
        } else {
          set reached "$pin of [$inst getName] ($master)"
        }
      }
    }
  }
  if {$reached ne "scan_in\[$chain\]"} {
    report_error "chain $chain runs back from scan_out\[$chain\] through [llength $flops] flops to $reached, not to scan_in\[$chain\]"
  }
  if {[llength $flops] > $chain_limit} {
    report_error "chain $chain holds [llength $flops] flops, more than $chain_limit"
  }
  set position 0
  foreach flop [lreverse $flops] {
    lassign $flop name master
    puts $table "$chain\t$position\t[string map {\\ {}} $name]\t$master"
    incr position
  }
  lappend lengths [llength $flops]
  lappend inverts [expr {$inversions % 2}]
}
close $table

# every scan flop on a chain, in shift mode through scan_en
set missing 0
set unshifted 0
set enable_net [[$block findBTerm scan_en] getNet]
foreach name $scan_flops {
  if {![info exists chain_of($name)]} {
    incr missing
    if {$missing <= 10} {
      report_error "$name is on no chain"
    }
  }
  set net [[[$block findInst $name] findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $enable_net} {
    lassign [driver $net] kind object
    if {$kind ne "iterm" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$object getInst] getMaster] getName] -> type]} {
      set net NULL
      break
    }
    if {$type ne "BUF" && $type ne "HB"} {
      incr inversions
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} {
    incr unshifted
    if {$unshifted <= 10} {
      report_error "SE of $name does not follow scan_en"
    }
  }
}
if {$missing > 10} {
  report_error "[expr {$missing - 10}] more scan flops are on no chain"
}
if {$unshifted > 10} {
  report_error "[expr {$unshifted - 10}] more scan flops have SE apart from scan_en"
}

# chain shape for the testbench
set header [open $out/chains.svh w]
puts $header "localparam int CHAINS = $chain_count;"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
close $header

set total 0
foreach length $lengths {
  incr total $length
}
if {$chain_count} {
  puts "scan chains: $chain_count chains, $total of [llength $scan_flops] scan flops, lengths [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths]"
}
if {$errors} {
  puts "scan chains: FAIL, $errors errors"
  exit 1
}
puts "scan chains: PASS"
