set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set corner $::env(CHECK_CORNER)
set corner_tags {slow SS fast FF}

if {[catch {
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]

  # CELLS AND AREA
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  dict set flavour_count R 0
  dict set flavour_count L 0
  dict set flavour_count SL 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set type [$master getType]
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    # Fillers and decaps are not logic.
    if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavour_count $flavour
    }
  }
  puts "CELLS $cells [dict get $flavour_count R] [dict get $flavour_count L] [dict get $flavour_count SL]"
  puts [format "AREA %.3f %.3f %.3f %.3f" $core_area $cell_area $tap_area $macro_area]

  # CLOCK TREE
  # A built tree leaves each clock port driving its root buffers alone.
  set built 1
  foreach clock_port {clk hclk} {
    set net [[$block findBTerm $clock_port] getNet]
    set loads [$net getITerms]
    set direct 0
    foreach iterm $loads {
      if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    puts "TREE $clock_port [llength $loads] $direct"
    if {$direct || [llength $loads] > 4} {
      set built 0
    }
  }
  if {!$built} {
    puts "END"
    exit 0
  }

  # TIMING AT ONE CORNER
  suppress_message STA 1212
  set tag [dict get $corner_tags $corner]
  foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # The kit has two FF releases of SIMPLE RVT, and the older one matches the other groups.
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  foreach sram $::env(SRAMS) {
    read_liberty $kit/lib/$sram.lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set spef [file rootname $::env(CHECK_DB)].spef
  if {[file exists $spef]} {
    read_spef $spef
    puts "PARASITICS $spef"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS placement estimate"
  }

  # PORT REGISTERS
  # Data inputs reach D pins, and registers reach outputs from their clock pins.
  set data_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|hclk|scan_en|scan_in.*)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set at_ports {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} continue
    dict set at_ports [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set at_ports [get_full_name [$pin instance]] 1
  }

  # LATENCY AT EVERY REGISTER
  # Midway between the early and the late arrival of the rising edge, so that
  # the derates do not count as skew.
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {[get_property [$pin instance] ref_name] in $::env(SRAMS)} continue
    foreach clock [get_property $pin clocks] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set port [dict exists $at_ports $instance]
      puts [format "LATENCY %s %s %d %.3f %.3f" [get_name $clock] [string map {" " _} $instance] $port $early $late]
    }
  }
  puts "END"
} message]} {
  puts "ERROR $message"
  exit 1
}
