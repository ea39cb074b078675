source [file join [file dirname [info script]] load.tcl]

# HAND-OFF VIEWS
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
read_db $flow_dir/6_final.odb
suppress_message STA 1212
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [liberty_file $group $vt $tag]
  }
}
foreach sram $::env(SRAMS) {
  read_liberty $kit/lib/$sram.lib
}
set ::clock_tree_built 1
read_constraints
# The SDC's port driver would count into every arc of the model.
set_drive 0 [all_inputs]
read_spef $flow_dir/6_final.spef

file mkdir $flow_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $flow_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/views/$design.lef
}
