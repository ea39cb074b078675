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

# liberty_model.py later declares the supply pins of this file. It takes its
# name only at the end, so that make sees no model without its earliest
# arrivals.
set model $handoff_dir/work/${design}_${corner}_raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model.part

# EARLIEST CLOCK-TO-OUTPUT
# write_timing_model gives each output its latest arrival only. Min analysis
# takes the low end of every pin's capacitance range, which makes the
# earliest arrival up to about 30 ps sooner at SS, so the model alone is
# optimistic for hold at the receivers. The difference at each output, on
# the model's own terms (no derate, no load outside), goes into the min
# library that liberty_model.py writes.
unset_timing_derate
set_load 0 [all_outputs]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set handle [open $handoff_dir/work/${design}_${corner}_early.txt w]
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge]} continue
        if {![llength [get_clocks -quiet $clock]]} continue
        set key [list $clock $edge $transition $side]
        set arrival [sta::time_sta_ui [$path arrival]]
        if {[dict exists $arrivals $key]} {
          set arrival [tcl::mathfunc::$side $arrival [dict get $arrivals $key]]
        }
        dict set arrivals $key $arrival
      }
      $paths finish
    }
  }
  dict for {key latest} $arrivals {
    lassign $key clock edge transition side
    if {$side ne "max"} continue
    set earliest_key [list $clock $edge $transition min]
    if {![dict exists $arrivals $earliest_key]} {
      error "views: [get_full_name $port] has a latest $transition arrival from $clock and no earliest"
    }
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    puts $handle [list [get_full_name $port] $source [dict get {^ rising_edge v falling_edge} $edge] $transition \
      [format %.5f [expr {$latest - [dict get $arrivals $earliest_key]}]]]
  }
}
close $handle
file rename -force $model.part $model
