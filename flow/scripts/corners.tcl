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

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps at the typical corner, which
# the tree builder does not look at. Flops of one leaf whose clock pin is over
# the target are taken over by a buffer of their own, one for each group of
# them within 20 um, placed at the flop nearest the group's centre. Clock
# gates are left alone, because a buffer ahead of a gate delays its whole
# branch. The typical corner must be loaded and the parasitics up to date.
proc typical_slew {pin} {
  set scene [sta::find_scene typical]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $transition [list $scene] max 0 3])}]
    }
  }
  return $worst
}

proc split_slow_leaves {target buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {20.0 * $dbu}]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    set slew [typical_slew [get_pins "[$inst getName]/CLK"]]
    if {$slew > $target} {
      dict lappend leaves [[$iterm getNet] getName] [list $inst $slew {*}[$inst getLocation]]
    }
  }

  set buffers 0
  set sinks_moved 0
  set worst 0.0
  dict for {name sinks} $leaves {
    set groups {}
    foreach sink [lsort -integer -index 2 $sinks] {
      lassign $sink inst slew x y
      set worst [expr {max($worst, $slew)}]
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] - - seed_x seed_y
        if {abs($x - $seed_x) <= $span && abs($y - $seed_y) <= $span} {
          lset groups $index [concat [lindex $groups $index] [list $sink]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $sink]
      }
    }

    foreach group $groups {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      set group_worst 0.0
      foreach sink $group {
        lassign $sink inst slew x y
        lappend pins [get_pins "[$inst getName]/CLK"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set group_worst [expr {max($group_worst, $slew)}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set nearest {}
      foreach sink $group {
        lassign $sink - - x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $x $y]
        }
      }
      set location [list [expr {double([lindex $nearest 1]) / $dbu}] [expr {double([lindex $nearest 2]) / $dbu}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name ${prefix}_$buffers -net_name ${prefix}_net_$buffers
      [[[lindex $group 0 0] findITerm CLK] getNet] setSigType CLOCK
      puts [format "clock leaves: %s: %d sinks up to %.1f ps at typical moved to a leaf buffer at %.1f %.1f um" \
        $name [llength $group] $group_worst {*}$location]
      incr buffers
      incr sinks_moved [llength $group]
    }
  }
  return [format "clock pins over %s ps at typical: %d on %d leaves, worst %.1f ps, %d leaf buffers added" \
    $target $sinks_moved [dict size $leaves] $worst $buffers]
}
