# Spare cells for metal-only changes, placed in clusters after global
# placement and before the chains are stitched. Sourced by scan.tcl. The
# derivation of the count, mix and pitch is in doc/flow.rst.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MIX
# Control clusters carry what a change of a register bit, a select or a
# read-back needs. The library has no multiplexer and no flop with enable or
# reset, so selects and held bits are built from the complex gates.
set control_mix {
  INVx2 INVx2 NAND2x1 NOR2x1 NOR2x1 AO22x1 AOI22x1 AOI21x1 AOI21x1 AOI221x1
  OAI21x1 XOR2x1 BUFx4 HB2xp67
}
set fabric_mix {INVx2 NAND2x1 NOR2x1 BUFx4 HB1xp67}
set flavour [dict get $vt_tags [lindex $::env(SYNTH_VT) 0]]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# BLOCKED AREA
# Macros with their halo and the bank pin channels are no place for a cluster.
set blocked {}
set keepout [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

proc free_site {x y} {
  global blocked core
  set margin 2000
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin ||
      $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# CONTROL REGIONS
# Each region is the middle 80% of the placed cells that a query returns, so
# that a few outlying cells do not stretch it.
proc spread {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $xs]
  if {$count < 10} {
    error "spares: a control region has only $count cells"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {$count / 10}]
  set high [expr {$count * 9 / 10}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc insts_named {pattern {blocks 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock] == $blocks} {
      lappend found $inst
    }
  }
  return $found
}

# Cells that drive an output port group, through one port buffer
proc port_drivers {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set buffer [$iterm getInst]
      lappend found $buffer
      foreach input [$buffer getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend found [$driver getInst]
          }
        }
      }
    }
  }
  return $found
}

# The check band lies between the two bank rows, from the first bank column
# to the last.
set odd_banks [insts_named u_data.*_odd.* 1]
set even_banks [insts_named u_data.*_even.* 1]
set banks [concat $odd_banks $even_banks]
set band_x0 [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
set band_x1 [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]
set band_y0 [tcl::mathfunc::max {*}[lmap bank $odd_banks {[$bank getBBox] yMax}]]
set band_y1 [tcl::mathfunc::min {*}[lmap bank $even_banks {[$bank getBBox] yMin}]]

# Result drive takes the east strip beyond the last bank column, over the
# rows where the res_ port logic sits.
lassign [spread [port_drivers res_*]] - result_y0 - result_y1
set result [list $band_x1 $result_y0 [$core xMax] $result_y1]

# Name, box, pitch in um and clocks of the spare flops in each cluster
set regions [list \
  ahb [spread [insts_named u_ctrl.*]] 12 {clk hclk} \
  predictor [spread [insts_named u_pred.*]] 12 {clk} \
  check [list $band_x0 $band_y0 $band_x1 $band_y1] 15 {clk} \
  result $result 28 {clk}]

# CLUSTER SITES
# A region of the pitch's size gets one site, at the centre of its share, and
# a site is kept if it is free. The rest of the core gets a sparser grid of
# buffers and simple gates, away from the control clusters.
set clusters {}
foreach {name box pitch clocks} $regions {
  lassign $box x0 y0 x1 y1
  set step [expr {round($pitch * $dbu)}]
  set columns [expr {max(1, round(double($x1 - $x0) / $step))}]
  set rows [expr {max(1, round(double($y1 - $y0) / $step))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      if {[free_site $x $y]} {
        lappend clusters [list $name $x $y $control_mix $clocks]
      }
    }
  }
}

# The fabric clusters are taken greedily from a fine grid, each at least
# FABRIC_PITCH in x or y from every cluster already chosen, which reaches the
# bank channels as well as the open areas.
set fabric_pitch [expr {round(24.0 * $dbu)}]
set fine [expr {round(4.0 * $dbu)}]
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $fine} {
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $fine} {
    if {![free_site $x $y]} continue
    set near 0
    foreach cluster $clusters {
      lassign $cluster - cx cy
      if {max(abs($cx - $x), abs($cy - $y)) < $fabric_pitch} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend clusters [list fabric $x $y $fabric_mix {}]
    }
  }
}

# CELLS
# Each cluster has its own tie cell on every gate input and flop D. Gates and
# ties are untouchable, so no repair resizes, swaps or removes them. Flops
# stay free, since the tree builder stops on an untouchable sink. Their clock
# pin joins the clock port's net, so the tree of that domain reaches them, and
# scan_stitch.tcl links them into a chain of the same clock.
set row_height [$flop_master getHeight]
set spares {}
set untouchable {}
set index 0
foreach cluster $clusters {
  lassign $cluster region x y mix clocks
  set prefix spare_${index}_$region
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm $tie_pin] connect $tie_net
  set cells [list $tie]
  set number 0
  foreach cell $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spares: no cell ${cell}_ASAP7_75t_$flavour"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
    lappend untouchable $inst
    lappend spares [list [$inst getName] [$master getName] $region]
    incr number
  }
  foreach clock $clocks {
    set inst [odb::dbInst_create $block $flop_master ${prefix}_flop_$clock]
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect [$block findNet scan_en]
    lappend cells $inst
    lappend spares [list [$inst getName] [$flop_master getName] $region]
  }

  lappend untouchable $tie $tie_net

  # Two rows of cells around the site; the legaliser takes them to free sites.
  set half [expr {([llength $cells] + 1) / 2}]
  set position 0
  foreach inst $cells {
    set row [expr {$position / $half}]
    set offset [expr {$position % $half}]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x + ($offset - $half / 2) * 2 * $width}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr position
  }
  incr index
}

# Supplies first, since an untouchable cell takes no new connection
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

# LIST
# check_spares.py holds the final netlist to this list.
set handle [open $flow_dir/spares.txt w]
foreach spare $spares {
  puts $handle [join $spare " "]
}
close $handle
set summary {}
foreach {name box pitch clocks} [concat $regions fabric {{} 24 {}}] {
  set count [llength [lsearch -all -index 0 $clusters $name]]
  lappend summary "$name $count"
}
puts "spares: [llength $spares] cells in [llength $clusters] clusters ([join $summary {, }])"
