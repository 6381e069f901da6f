source [file join [file dirname [info script]] views_common.tcl]

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner $::env(VIEW_CORNER)
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set view $views/$library.lib

# the top drives the block's inputs itself, so the drivers of the block's own budgets stay out
set file [open $views/${design}_${mode}_$corner.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
file mkdir $views/logs
set model_sdc $views/logs/${library}_model.sdc
set file [open $model_sdc w]
puts $file $constraints
close $file

open_layout $corner
read_sdc $model_sdc
write_timing_model -library_name $library $view

# the writer's own comment lines are left out, so the model holds only its data
set file [open $view]
set text [read $file]
close $file
regsub -all -line {^[ \t]*/\*.*\*/[ \t]*\n} $text {} text
set file [open $view w]
puts -nonewline $file $text
close $file
stamp_view $view "/* $design at $corner, $mode mode, written by make views from the finished layout */"
