source flow/settings.tcl
set source $::env(NETLIST_SOURCE)

foreach lef $lefs {
  read_lef $lef
}
if {[string match *.def $source]} {
  read_def $source
} else {
  read_verilog $source
  link_design $::env(TOP)
}

# taps, fillers and decaps have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $source"
