source [file join [file dirname [info script]] views_common.tcl]

set view $views/$design.lef
read_db $build/6_final.odb
write_abstract_lef -bloat_occupied_layers $view
stamp_view $view "# $design abstract, written by make views from the finished layout"
