source [file join [file dirname [info script]] load.tcl]

read_lefs
read_libraries
read_verilog $flow_dir/1_synth.v
link_design $design
read_constraints

source [file join [file dirname [info script]] scan_swap.tcl]

# CORE SIZE
# The outline is fixed at that of the frozen RTL at 53% and 2:1. Its height
# is a whole number of row pairs and leaves the top of the even bank row on
# the M4 track grid, where place_macro puts the bank.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set row_pair 0.54
set column_step 0.432
set bank_height 42.0
set track_m4 0.048

set pairs [expr {$core_height / $row_pair}]
set offset [expr {($margin + $core_height - $bank_height) / $track_m4}]
if {abs($pairs - round($pairs)) > 1e-6 || abs($offset - round($offset)) > 1e-6} {
  error "floorplan: a core height of $core_height um is not a whole number of row pairs with the north banks on the M4 grid"
}
if {abs($core_width / $column_step - round($core_width / $column_step)) > 1e-6} {
  error "floorplan: a core width of $core_width um is not a multiple of $column_step um"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Positions follow the 224 x 112 um plan and scale with the core.
proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set plan_width 224.0
set plan_height 112.0
set scale_x [expr {$core_width / $plan_width}]
set scale_y [expr {$core_height / $plan_height}]

# Data banks: way w in column w, even row at the north edge, odd row at the south edge
set bank_width 16.72
set site 0.054
set array_x0 [snap [expr {$core_x0 + 55.0 * $scale_x}] $site]
set column_pitch [expr {$site * ceil(max(120.0 * $scale_x / 4, $bank_width + $::env(BANK_CHANNEL)) / $site)}]
set bank_channel [expr {$column_pitch - $bank_width}]
if {$array_x0 + 4 * $column_pitch > $core_x1 - 20.0} {
  error "floorplan: the bank array ends less than 20 um from the east edge"
}
set bank_x {}
foreach inst [find_macros_by fakeram_256x64 {^u_data\.u_bank_w([0-3])_(even|odd)\.u_ram$}] {
  regexp {_w([0-3])_(even|odd)\.} [string map {\\ {}} [$inst getName]] -> way half
  set x [expr {$array_x0 + $way * $column_pitch + $bank_channel}]
  dict set bank_x $way $x
  if {$half eq "even"} {
    place_sram $inst $x [expr {$core_y1 - $bank_height}] R0
  } else {
    place_sram $inst $x $core_y0 MX
  }
}
foreach inst [find_macros_by fakeram_256x64 {^u_data\.u_bank_w[0-3]_(even|odd)\.u_ram$}] {
  set box [$inst getBBox]
  if {abs(double([$box yMax]) / $dbu - $core_y1) > 1e-6 && abs(double([$box yMin]) / $dbu - $core_y0) > 1e-6} {
    error "floorplan: [$inst getName] moved off the core edge"
  }
}
if {[dict size $bank_x] != 4} {
  error "floorplan: found banks of [dict size $bank_x] ways, not 4"
}

# Tags: centre band, under the banks of their way
set tag_height 6.0
set tags 0
foreach inst [find_macros_by fakeram7_64x28 {^u_tags\.u_tag_w([0-3])\.u_ram$}] {
  regexp {_w([0-3])\.} [string map {\\ {}} [$inst getName]] -> way
  set y [snap [expr {($core_y0 + $core_y1 - $tag_height) / 2}] 0.27]
  place_sram $inst [dict get $bank_x $way] $y R0
  incr tags
}

# Predictor: west, behind the window registers, pins to the west
set predictor [find_macros_by fakeram7_128x64 {^u_pred\.u_pred_ram\.u_ram$}]
set predictor_height 21.6
place_sram $predictor [snap [expr {$core_x0 + 20.0 * $scale_x}] 0.054] \
  [snap [expr {$core_y0 + 70.0 * $scale_y - $predictor_height / 2}] 0.27] R0

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "floorplan: macro [$inst getName] has no place in the plan"
    }
    incr placed
  }
}
if {$tags != 4 || [llength $predictor] != 1 || $placed != 13} {
  error "floorplan: placed $placed macros ($tags tags, [llength $predictor] predictor), expected 13"
}

# PINS
place_io

# ROWS AND TAPS
# Rows stop a halo short of every macro; taps and end caps every 25 um.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# BANK CHANNELS
# A strip beside each bank's west edge is kept free for the pin fan-out of
# its 139 pins. The rest of the channel takes cells, so that the bank's own
# registers can sit next to it and the centre band and the east block are
# not packed while the channels stand empty.
foreach way [dict keys $bank_x] {
  set x1 [expr {[dict get $bank_x $way] - $::env(MACRO_HALO)}]
  set x0 [expr {$x1 - $::env(BANK_PIN_KEEPOUT)}]
  create_blockage -soft -region [list $x0 $core_y0 $x1 [expr {$core_y0 + $bank_height}]]
  create_blockage -soft -region [list $x0 [expr {$core_y1 - $bank_height}] $x1 $core_y1]
}

report_design_area
write_stage 2_floorplan
