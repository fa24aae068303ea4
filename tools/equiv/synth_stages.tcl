# The project's synthesis script, with the design at its inner stages written
# to SYNTH_STAGES as hints for the equivalence check. The stages do not change
# the netlist.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(SYNTH_STAGES) {*}$args
}
source tools/synth.tcl
