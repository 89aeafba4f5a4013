# STAGES FOR THE EQUIVALENCE SEARCH
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::env(EQ_STAGES) {*}$args
}

source [file join [file dirname [info script]] .. synth.tcl]
