# ----------------------------------------------------------------------
# synth_stages.tcl     Synthesis with its inner stages kept
# ----------------------------------------------------------------------

# The stages guide the equivalence proof and leave the netlist as it is,
# so the netlist written here must equal the one that entered the flow.
rename synthesize synthesize_plain

proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
