# The router's rule check of the base DEF over the box that metal_db.tcl
# checked on the patched database, so that new_markers.py can tell the
# markers of the change from those the check finds on the base too.
source [file join [file dirname [info script]] load.tcl]
set patch_dir $::env(PATCH_DIR)

read_lefs
read_def $::env(PATCH_BASE_DEF)
set handle [open $patch_dir/7_check_box.txt]
set box [string trim [read $handle]]
close $handle
drt::check_drc -box $box -output_file $patch_dir/reports/7_base_drc.rpt
puts "metal_base_drc: [drc_markers $patch_dir/reports/7_base_drc.rpt] markers on the base over \[$box\]"
