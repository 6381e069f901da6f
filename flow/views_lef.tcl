source [file join [file dirname [info script]] views_common.tcl]

set view $views/$design.lef
read_db $build/6_final.odb
write_abstract_lef -bloat_occupied_layers $view

# M8 and M9 carry only the supply straps, which stand in the abstract as pins, so their
# blanket obstructions are taken out and the top may route over the block between the straps
set file [open $view]
set text [read $file]
close $file
foreach layer $supply_pin_layers {
  set text [regsub -all "\n *LAYER $layer ;\n *RECT \[^\n\]*;" $text ""]
}
if {![regexp {\n *OBS\n(.*?)\n *END\n} $text -> obstructions]
    || [regexp "LAYER ([join $supply_pin_layers |]) ;" $obstructions]} {
  error "the obstructions of $view cannot be read or still cover [join $supply_pin_layers { and }]"
}
set file [open $view w]
puts -nonewline $file $text
close $file
stamp_view $view "# $design abstract, written by make views from the finished layout"
