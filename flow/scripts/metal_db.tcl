# The patched DEF with the route of the changed nets, as the database that
# the final stage of release 1.4 reads (FINAL_SOURCE 7_metal).
source [file join [file dirname [info script]] load.tcl]
set patch_dir $::env(PATCH_DIR)

read_lefs
read_def $patch_dir/7_metal.def
write_db $patch_dir/7_metal.odb

# RULE CHECK OF THE CHANGE
# The router saw the held wires as special wiring, against which it does not
# check corner spacing. Here every net is a plain net again, and the router's
# rule check runs over the box of the changed nets' pins, 3 um wider.
set block [ord::get_db_block]
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set box {}
set handle [open $patch_dir/7_patch_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_db: no net $name"
  }
  foreach iterm [$net getITerms] {
    set b [[$iterm getInst] getBBox]
    if {$box eq {}} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
        [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
}
close $handle
lassign $box x0 y0 x1 y1
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set handle [open $patch_dir/7_check_box.txt w]
puts $handle $box
close $handle
drt::check_drc -box $box -output_file $patch_dir/reports/7_metal_drc.rpt
set markers [drc_markers $patch_dir/reports/7_metal_drc.rpt]
set handle [open $patch_dir/reports/7_metal_drc.txt w]
puts $handle "router rule check over \[$box\] (DBU): $markers markers"
close $handle
puts "metal_db: $markers markers in the rule check of the changed nets' box (new_markers.py compares them with the base's)"
