set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
set design $::env(DESIGN)

# Vt flavour suffixes in cell and file names
set vt_tags {RVT R LVT L SLVT SL}

proc read_lefs {} {
  global platform kit vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach sram $::env(SRAMS) {
    read_lef $kit/lef/$sram.lef
  }
}

# Issue of each Liberty group, the same at every corner and the same as
# sign-off reads. The kit also holds a later fast SIMPLE file with other arcs.
set liberty_issues {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}

proc liberty_file {group vt corner} {
  global platform liberty_issues
  set issue [dict get $liberty_issues $group]
  set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib*]
  if {[llength $files] != 1} {
    error "no single Liberty file for $group $vt $corner issue $issue: $files"
  }
  return [lindex $files 0]
}

# Slow corner only; the SRAMs have a typical view alone.
proc read_libraries {} {
  global kit
  # The kit's Liberty has timing groups on output pins, harmless and reported by the thousand.
  suppress_message STA 1212
  foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [liberty_file $group $vt SS]
    }
  }
  foreach sram $::env(SRAMS) {
    read_liberty $kit/lib/$sram.lib
  }
}

proc read_stage {name} {
  global flow_dir
  read_db $flow_dir/$name.odb
  read_libraries
}

proc write_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The kit leaves M8 and M9 without resistance, which stops power grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc read_constraints {} {
  # The flow times shift paths too, so scan_en stays free.
  set ::scan_en_free 1
  read_sdc $::env(SDC_FUNC)
}

proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc find_macros_by {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Pins by edge from the port prefixes. West and east use M4 and M6, north and
# south M5 and M7, so that north pins reach logic over the banks, which block
# M1 to M4 only. The north and south spans split at 55/224 of the core width,
# where the bank array starts.
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc place_io {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
  set west_end [expr {double([$core xMin]) / $dbu + 55.0 / 224.0 * double([$core dx]) / $dbu}]

  set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$centre_y - 1.0}] [expr {$centre_y + 1.0}]] \
    -pin_names [ports_like clk]
  set_io_pin_constraint -region left:* -pin_names [ports_like {win_* iss_* trn_* rst_n}]
  set_io_pin_constraint -region right:* -pin_names [ports_like {res_* early_* wb_*}]
  set_io_pin_constraint -region [format "top:%.3f-*" $west_end] -pin_names [ports_like {miss_* fill_* vic_*}]

  set_io_pin_constraint -region [format "bottom:0-%.3f" $west_end] \
    -pin_names [ports_like {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_*}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

# Markers in a detailed-routing DRC report; a missing report counts none.
proc drc_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[string match violation* $line]} {
        incr markers
      }
    }
    close $handle
  }
  return $markers
}
