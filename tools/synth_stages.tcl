# The flow's synthesis, with the inner stages written for the equivalence check. The stages do not change the
# netlist, so the netlist of this run must match the flow's byte for byte.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}

source tools/synth.tcl
