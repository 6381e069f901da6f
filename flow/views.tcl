source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEW_CORNER)
set view $views/${design}_$corner.lib

# the top drives the block's inputs itself, so the drivers of the block's own budgets stay out
set file [open $views/${design}_func_$corner.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
file mkdir $views/logs
set file [open $views/logs/${design}_model_$corner.sdc w]
puts $file $constraints
close $file

open_layout $corner
read_sdc $views/logs/${design}_model_$corner.sdc
write_timing_model -library_name ${design}_$corner $view

# the writer's own comment lines are left out, so the model holds only its data
set file [open $view]
set text [read $file]
close $file
regsub -all -line {^[ \t]*/\*.*\*/[ \t]*\n} $text {} text
set file [open $view w]
puts -nonewline $file $text
close $file
stamp_view $view "/* $design at $corner, func mode, written by make views from the finished layout */"
