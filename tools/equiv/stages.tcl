# Top synthesis again, with its inner stages written as hints for eqcheck
#
# Arguments: the stages folder, then those of top_synth.tcl. The layout's
# own script runs unchanged; only its synthesize call also writes the
# stages, which leave the netlist as it is (equiv.mk compares the two).
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages_dir
}
source [file join [file dirname [info script]] .. top_synth.tcl]
