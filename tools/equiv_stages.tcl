# the flow's synthesis script, with the inner stages written for the proof
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::env(EQUIV_STAGES) {*}$args
}

source $::env(EQUIV_SYNTH_SCRIPT)
