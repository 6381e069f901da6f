# The 1.0 synthesis script on the sources of a later release, with the operators built as the
# 1.0 run built them: its synthesize call gains -like with the choices that the 1.0 run wrote.
rename synthesize synthesize_as_written
proc synthesize {args} {
    synthesize_as_written -like $::env(SYNTH_LIKE) {*}$args
}
source tools/synth.tcl
report_choices > $out/choices.txt
