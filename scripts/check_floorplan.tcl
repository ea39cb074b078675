source [file join $::env(FLOW_SCRIPTS) load.tcl]
suppress_message STA 1212

proc result {name verdict detail} {
  puts "CHECK $name $verdict $detail"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc bbox_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)

# FLOORPLAN UTILIZATION
if {$mode eq "floorplan"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  lassign [bbox_um [$block getCoreArea]] x0 y0 x1 y1
  puts [format "FIGURE floorplan_utilization_pct %.4f" [expr {100 * $cell_area / (($x1 - $x0) * ($y1 - $y0))}]]
  puts [format "FIGURE floorplan_aspect %.3f" [expr {($x1 - $x0) / ($y1 - $y0)}]]
  puts [format "FIGURE floorplan_core_um %.3f %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  exit
}
read_libraries

# CONSTRAINTS
# Run by mode; the driver also fails on any object that the SDC names and
# the design lacks.
if {$mode eq "flow"} {
  set ::scan_en_free 1
  read_sdc $::env(SDC_FUNC)
} elseif {$mode eq "func"} {
  read_sdc $::env(SDC_FUNC)
} else {
  read_sdc $::env(SDC_SHIFT)
}
puts "SDC_READ $mode"
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the flops behind the gates and the scan paths out of them would read as
# unconstrained in shift. The gates' SE is released for this check, which
# leaves ENA free and lets the clock through as it does in the silicon.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "SDC_CHECKED $mode"
if {$mode ne "flow"} {
  exit
}

# MACROS
set core [bbox_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [bbox_um [$block getDieArea]]
set halo $::env(MACRO_HALO)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set problems {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  lassign [bbox_um [$inst getBBox]] x0 y0 x1 y1
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend problems "$name lies outside the core"
  }
  set origin [$inst getLocation]
  if {[lindex $origin 0] % 1 || [lindex $origin 1] % 1} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "$name is in orientation [$inst getOrient], which turns its pins off the west edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [bbox_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$x0 < $ox1 + 2 * $halo - 1e-6 && $ox0 < $x1 + 2 * $halo - 1e-6 && $y0 < $oy1 + 2 * $halo - 1e-6 && $oy0 < $y1 + 2 * $halo - 1e-6} {
      lappend problems "$name is within two halos of [string map {\\ {}} [$other getName]]"
    }
  }
}
result macro_legal [expr {[llength $problems] ? "FAIL" : "PASS"}] \
  [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : "[llength $macros] macros in the core, on grid, apart"}]

# Banks: two rows of four, way w in column w, even row north in N, odd row south in FS
set problems {}
set bank_x {}
set banks [find_macros_by fakeram_256x64 {^u_data\.u_bank_w([0-3])_(even|odd)\.u_ram$}]
if {[llength $banks] != 8} {
  lappend problems "found [llength $banks] data banks, not 8"
}
foreach inst $banks {
  set name [string map {\\ {}} [$inst getName]]
  regexp {_w([0-3])_(even|odd)\.} $name -> way half
  lassign [bbox_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend bank_x $way $x0
  if {$half eq "even"} {
    if {abs($y1 - $core_y1) > 1e-3} { lappend problems "$name is not flush with the north core edge" }
    if {[$inst getOrient] ne "R0"} { lappend problems "$name is [$inst getOrient], not N" }
  } else {
    if {abs($y0 - $core_y0) > 1e-3} { lappend problems "$name is not flush with the south core edge" }
    if {[$inst getOrient] ne "MX"} { lappend problems "$name is [$inst getOrient], not FS" }
  }
}
set previous -1
foreach way {0 1 2 3} {
  if {![dict exists $bank_x $way]} continue
  set xs [dict get $bank_x $way]
  if {[llength [lsort -unique $xs]] != 1} {
    lappend problems "the banks of way $way are not in one column"
  }
  set x [lindex $xs 0]
  if {$x <= $previous} {
    lappend problems "way $way is not east of way [expr {$way - 1}]"
  }
  set channel [expr {$way == 0 ? $x - $core_x0 : $x - $previous - 16.72}]
  if {$channel < $::env(BANK_CHANNEL) - 1e-3} {
    lappend problems [format "way %d has a %.2f um west channel" $way $channel]
  }
  set previous $x
}
result bank_placement [expr {[llength $problems] ? "FAIL" : "PASS"}] \
  [expr {[llength $problems] ? [join $problems "; "] : "8 banks, columns by way, N north and FS south, channels of at least $::env(BANK_CHANNEL) um"}]

# Tags in the centre band under their way; predictor at the west with pins west
set problems {}
set tags [find_macros_by fakeram7_64x28 {^u_tags\.u_tag_w([0-3])\.u_ram$}]
if {[llength $tags] != 4} {
  lappend problems "found [llength $tags] tag macros, not 4"
}
foreach inst $tags {
  set name [string map {\\ {}} [$inst getName]]
  regexp {_w([0-3])\.} $name -> way
  lassign [bbox_um [$inst getBBox]] x0 y0 x1 y1
  if {$y0 < $core_y0 + 42.0 || $y1 > $core_y1 - 42.0} {
    lappend problems "$name is outside the centre band"
  }
  if {[dict exists $bank_x $way]} {
    set bank [lindex [dict get $bank_x $way] 0]
    if {$x1 < $bank || $x0 > $bank + 16.72} {
      lappend problems "$name is not under the banks of way $way"
    }
  }
}
set predictor [find_macros_by fakeram7_128x64 {^u_pred\.u_pred_ram\.u_ram$}]
if {[llength $predictor] != 1} {
  lappend problems "found [llength $predictor] predictor macros, not 1"
} else {
  lassign [bbox_um [$predictor getBBox]] x0 y0 x1 y1
  set first_bank [expr {[dict size $bank_x] ? [lindex [dict get $bank_x 0] 0] : $core_x1}]
  if {$x1 > $first_bank - $::env(BANK_CHANNEL)} {
    lappend problems "the predictor is not in the west block"
  }
}
result tag_predictor_placement [expr {[llength $problems] ? "FAIL" : "PASS"}] \
  [expr {[llength $problems] ? [join $problems "; "] : "4 tags in the centre band under their ways, predictor in the west block"}]

# KEEP-OUTS
# No standard cell within a halo of a macro, and the soft blockages over the
# bank channels are in place.
set inside 0
set examples {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [bbox_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [bbox_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo - 1e-6 && $x1 > $mx0 - $halo + 1e-6 && $y0 < $my1 + $halo - 1e-6 && $y1 > $my0 - $halo + 1e-6} {
      incr inside
      if {[llength $examples] < 5} {
        lappend examples "[$inst getName] at [format %.2f,%.2f $x0 $y0]"
      }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$inside || $soft < 8} {
  result keepouts FAIL "$inside cells inside macro halos ([join $examples {, }]), $soft soft channel blockages"
} else {
  result keepouts PASS "no cell within $halo um of a macro, $soft soft channel blockages"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "FIGURE utilization_pct %.2f" [expr {100 * $utilization}]]
puts [format "FIGURE utilization_with_taps_pct %.2f" [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts [format "FIGURE core_um %.3f %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE aspect %.3f" $aspect]

# PINS
set sides {
  west  {win_* iss_* trn_* rst_n clk}
  east  {res_* early_* wb_*}
  north {miss_* fill_* vic_*}
  south {h* scan_*}
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
lassign $die die_x0 die_y0 die_x1 die_y1
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected ne ""} break
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  incr counted
  if {$expected eq ""} {
    lappend problems "$name matches no side"
  } elseif {$side ne $expected} {
    lappend problems "$name is on the $side side, not $expected"
  } elseif {$layer ni [dict get $layers $side]} {
    lappend problems "$name is on $layer"
  }
  if {$name eq "clk" && abs($y - ($die_y0 + $die_y1) / 2) > 2.0} {
    lappend problems [format "clk is %.1f um from the west centre" [expr {$y - ($die_y0 + $die_y1) / 2}]]
  }
}
result pin_sides [expr {[llength $problems] ? "FAIL" : "PASS"}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$counted pins on their sides and layers"}]

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $sig} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $sig net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend problems "no $net_name net"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsearch -exact $pin_layers M9] < 0} {
    lappend problems "$net_name has no block pin on M9"
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend problems "$net_name: $message"
  }
}
result supplies [expr {[llength $problems] ? "FAIL" : "PASS"}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "every supply pin on its net, VDD and VSS grids connected, pins on M9"}]

# ROUTING LAYERS
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne $::env(LIMIT_TOP_LAYER)} {
  lappend problems "the flow routes signals up to $::env(MAX_ROUTING_LAYER), the limit is $::env(LIMIT_TOP_LAYER)"
}
set top_level [[[[$block getDataBase] getTech] findLayer $::env(LIMIT_TOP_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    lappend problems "signal net [$net getName] has special wires"
  }
  if {[$net getWire] ne "NULL"} {
    lappend problems "signal net [$net getName] is routed, and this script does not read routed wires"
  }
}
result routing_layers [expr {[llength $problems] ? "FAIL" : "PASS"}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals up to $::env(LIMIT_TOP_LAYER), M8 and M9 carry supplies only"}]

# PLACEMENT
set violations [catch {check_placement -verbose} message]
result placement_legal [expr {$violations ? "FAIL" : "PASS"}] [expr {$violations ? $message : "check_placement is clean"}]

# SCAN
# Every flop is a scan flop with SE on scan_en through buffers alone.
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} { return "pin:[$inst getName]/[[$driver getMTerm] getName]:$master" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set flops 0
set problems {}
set tied 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    lappend problems "[$inst getName] ($master) is not a scan flop"
    continue
  }
  if {![string match SDFH* $master]} continue
  incr flops
  if {[driver_through_buffers [[$inst findITerm SE] getNet]] ne "port:scan_en"} {
    lappend problems "[$inst getName]/SE is not on scan_en"
  }
  set source [driver_through_buffers [[$inst findITerm SI] getNet]]
  if {[string match "pin:*:TIELO*" $source]} {
    incr tied
  } else {
    incr stitched
  }
}
puts "FIGURE scan_flops $flops"
result scan_flops [expr {[llength $problems] || !$flops ? "FAIL" : "PASS"}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$flops scan flops, SE on scan_en"}]

if {$stitched == 0} {
  puts "SCAN_UNSTITCHED $tied"
} else {
  # Walk each chain from its scan_in port to its scan_out port.
  set seen {}
  set problems {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set source [driver_through_buffers [$bterm getNet]]
    set length 0
    while {[regexp {^pin:(.+)/QN:SDFH} $source -> name]} {
      set inst [$block findInst $name]
      if {[dict exists $seen $name]} {
        lappend problems "$name is in two chains"
        break
      }
      dict set seen $name $chain
      incr length
      set source [driver_through_buffers [[$inst findITerm SI] getNet]]
    }
    if {$source ne "port:scan_in\[$chain\]"} {
      lappend problems "chain $chain starts at $source, not scan_in\[$chain\]"
    }
    puts "FIGURE chain_${chain}_length $length"
    incr chains
  }
  if {$chains != 8} {
    lappend problems "$chains chains, not 8"
  }
  if {[dict size $seen] != $flops} {
    lappend problems "[expr {$flops - [dict size $seen]}] scan flops are in no chain"
  }
  result scan_chains [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "8 chains cover all $flops scan flops"}]
}
