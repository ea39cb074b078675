source [file join [file dirname [info script]] load.tcl]

# TIMING MODEL
# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF_DIR)
read_db $source_dir/6_final.odb
suppress_message STA 1212
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [liberty_file $group $vt [dict get {slow SS fast FF} $corner]]
  }
}
foreach sram $::env(SRAMS) {
  read_liberty $kit/lib/$sram.lib
}

# FUNCTIONAL MODE WITHOUT PORT DRIVERS
# write_timing_model counts the driving cell of clk into every arc, and a later
# set_drive 0 leaves the driving cell in place. The model therefore reads a
# copy of the SDC without set_driving_cell. Unlike the flow, it keeps scan_en
# at 0, as sign-off's func mode does.
set handle [open $::env(SDC_FUNC)]
set constraints [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $constraints]} {
  error "views: no set_driving_cell in $::env(SDC_FUNC) to leave out"
}
file mkdir $handoff_dir/work
set model_sdc $handoff_dir/work/${design}_func_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $source_dir/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
