# The 1.0 synthesis, run unchanged, and then the record of how it built each operator and which
# polarity each register took, for the reference synthesis of a later release.
source tools/synth.tcl
report_choices > $out/choices.txt
