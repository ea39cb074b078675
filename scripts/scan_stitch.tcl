# SCAN CHAIN STITCHING
# Chains 0 to 6 take the clk flops and chain 7 the hclk flops. Each chain
# runs scan_in -> SI, QN -> SI, ..., QN -> scan_out, so every chain inverts,
# because SDFHx1 has only QN. Sourced by flow/scripts/scan.tcl on a placed
# database whose scan flops still have SI on the tie cells of scan_swap.tcl.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7
set hclk_chain 7
set band_height 2.16

proc source_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through one stripe: north along its west half in bands that
# alternate direction, then south along its east half, so that the chain
# starts and ends at the south edge where the scan pins are.
proc stripe_order {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set order {}
  foreach {part direction} [list $west increasing $east decreasing] {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "decreasing"} {
      set keys [lreverse $keys]
    }
    set forward [expr {$direction eq "increasing"}]
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# FLOPS BY CLOCK
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [source_clock [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not clk or hclk"
  }
  dict lappend flops $clock [list $inst {*}[centre $inst]]
}

# CHAIN ORDER
# clk flops are cut into seven stripes of equal count from west to east.
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  dict set chains $chain [stripe_order [lrange $clk_flops $first $last] [expr {round($band_height * $dbu)}]]
}
dict set chains $hclk_chain [stripe_order [dict get $flops hclk] [expr {round($band_height * $dbu)}]]

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port as well as the second stage.
dict for {chain order} $chains {
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [string match *stage1_q* [[lindex $order $position 0] getName]]} {
    set order [lreplace $order [expr {$position - 1}] $position [lindex $order $position] [lindex $order [expr {$position - 1}]]]
    incr position -1
  }
  if {[string match *stage1_q* [[lindex $order end 0] getName]]} {
    error "scan_stitch: chain $chain can only end on a synchronizer"
  }
  dict set chains $chain $order
}

# STITCHING
# Placement kept the scan input ties untouchable, and stitching undoes that.
foreach inst [$block getInsts] {
  if {[string match scan_tie_lo_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] getNet] setDoNotTouch 0
  }
}
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set stitched 0
dict for {chain order} $chains {
  # Input port: a port buffer at the pin, then the first SI
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {[llength [$in_net getITerms]]} {
    error "scan_stitch: scan_in\[$chain\] already has loads"
  }
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 1]] connect $in_net
  set previous [odb::dbNet_create $block scan_in_$chain]
  [$buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 2]] connect $previous

  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[incr stitched]]
      [$inst findITerm QN] connect $previous
    }
  }

  # Output port: the RTL ties scan_out low behind its port buffer. The buffer
  # input moves from the tie cell to the last QN, and the tie cell goes.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  set buffer_in [$port_buffer findITerm [lindex $::env(MIN_BUF_CELL_AND_PORTS) 1]]
  set tie_net [$buffer_in getNet]
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] != 2} {
    error "scan_stitch: scan_out\[$chain\] is not tied low through its own tie cell"
  }
  $buffer_in disconnect
  $buffer_in connect $previous
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  puts "scan_stitch: chain $chain on [expr {$chain == $hclk_chain ? "hclk" : "clk"}], [llength $order] flops, ends at [[lindex $order end 0] getName]"
}

# SCAN INPUT TIES
# Every SI has left the tie cells of scan_swap.tcl, so they go.
set removed 0
foreach inst [$block getInsts] {
  if {![string match scan_tie_lo_* [$inst getName]]} continue
  set net [[$inst findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] getNet]
  if {[llength [$net getITerms]] != 1} {
    error "scan_stitch: [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan_stitch: removed $removed scan input tie cells"
