source [file join [file dirname [info script]] load.tcl]

# Slow and fast corners from the clock tree on, and the typical one where the
# clock slew is repaired. The SRAMs keep their typical view in every corner,
# under the derate of the SDC.
proc read_corner_libraries {{corners {slow fast}}} {
  global kit
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach vt $::env(SYNTH_VT) {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [liberty_file $group $vt $tag]
      }
    }
    foreach sram $::env(SRAMS) {
      read_liberty -corner $corner $kit/lib/$sram.lib
    }
  }
}

# SCAN LINK HOLD
# Hold repair buffers a whole driver net, so a scan input whose flop output
# also feeds a setup-critical path is left failing (RSZ-0064). Such a scan
# input gets a delay cell of its own, beside its flop. Names already taken
# by an earlier stage are skipped.
set ::scan_hold_cells 0

proc mend_scan_hold {margin {estimate 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mended 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin * 1e-12}] -group_path_count 10000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      if {[string match */SI $name]} {
        lappend pins $name
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach name $pins {
      while {[[ord::get_db_block] findInst scan_hold_$::scan_hold_cells] ne "NULL"} {
        incr ::scan_hold_cells
      }
      set pin [get_pins $name]
      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name scan_hold_$::scan_hold_cells -net_name scan_hold_net_$::scan_hold_cells -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
      incr mended
      incr ::scan_hold_cells
    }
    # On extracted parasitics the new nets are estimated by the caller.
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  puts "scan hold: $mended delay cells in front of scan inputs"
}
