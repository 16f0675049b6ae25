# the flow's synthesis, keeping its inner stages as hints for the equivalence checker
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(SYNTH_STAGES)
}
source tools/synth.tcl
