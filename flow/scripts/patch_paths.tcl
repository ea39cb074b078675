# Worst slack through each net that the release 1.4 patch changed, at one
# corner and one mode, read as corner_timing.tcl reads the database (it is
# sourced first, with TIMING_STAGE, TIMING_MODE and TIMING_CORNER set).
# PATCH_NETS lists the nets; a net that the database lacks (one the patch
# created, on the base) is reported as absent. Writes one line per net:
#   NET name setup SLACK hold SLACK   (ps, or "none" without a path)
source [file join [file dirname [info script]] corner_timing.tcl]

proc worst {net min_max} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay $min_max -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set handle [open $::env(PATCH_NETS)]
set nets [split [string trim [read $handle]] \n]
close $handle
set out [open $report_dir/${stage}_patch_paths_${mode}_$corner.txt w]
foreach net $nets {
  if {[get_nets -quiet $net] eq ""} {
    puts $out "NET $net absent"
    continue
  }
  puts $out "NET $net setup [worst $net max] hold [worst $net min]"
}
close $out
