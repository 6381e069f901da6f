source [file join [file dirname [info script]] common.tcl]

set views $::env(VIEWS)
file mkdir $views

# One corner a session, because a fast model written with the slow corner also loaded carries
# the slow minimum period of both clocks.
proc open_layout {corner} {
  global build threads
  set_thread_count $threads
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_db $build/6_final.odb
  read_spef $build/6_final.spef
}

# The writer's own first comment line, if any, gives way to one that names the make target, so
# a committed copy equals the built file whatever version of the tool wrote it.
proc stamp_view {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub {^(#|/\*)[^\n]*\n} $text {} text
  set file [open $path w]
  puts -nonewline $file "$comment\n$text"
  close $file
}
