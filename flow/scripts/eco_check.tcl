# Runs in a session of its own, because drt::check_drc after detailed_route
# in the ECO's session reports nothing.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set strips $::env(ECO_CHECK_STRIPS)
set width [expr {([$die dx] + $strips - 1) / $strips}]
set report [open $::env(CHECK_REPORT) w]
for {set strip 0} {$strip < $strips} {incr strip} {
  set x0 [expr {[$die xMin] + $strip * $width}]
  set x1 [expr {min([$die xMax], $x0 + $width)}]
  drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -output_file $::env(CHECK_REPORT).strip -marker_name eco_check_$strip
  set handle [open $::env(CHECK_REPORT).strip]
  puts -nonewline $report [read $handle]
  close $handle
  puts "eco check: strip $strip, [[$block findMarkerCategory eco_check_$strip] getMarkerCount] markers"
}
close $report
file delete $::env(CHECK_REPORT).strip
