# GUIDES
# Guides are kept by value, since getBox refers to the guide itself.
proc guides_of {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc set_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
    $new_guide setIsJumper $jumper
    $new_guide setIsConnectedToTerm $connected
  }
}

# PIN ACCESS
# The repair leaves new cells without access points next to the routed
# database's, and the router then crashes while it writes them back
# (dbITerm::setAccessPoint). Every stored access point is dropped before
# routing, since the router computes pin access again for all cells.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set last_index -1
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
    $inst setPinAccessIdx -1
  }
  foreach master [dict values $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $last_index} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
}

# HELD NETS
# The detailed router's first iteration visits every gcell of the die, and
# in a routed database it treats every existing wire as a net to check, which
# was on course for over 40 minutes at four threads. Every net that keeps its
# wires is therefore shown to the router as special wiring, which it only
# avoids, and loses its guides for that time. Its own wire is detached from
# it meanwhile, because the router drops the wires of some special nets when
# it writes its result. Wire, guides and flag are restored after routing.
proc hold_nets {rerouted} {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set ::held {}
  set ::held_wires [dict create]
  set ::held_guides [dict create]
  set ::held_size 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lappend ::held $net
    incr ::held_size [$wire length]
    incr ::held_size [$wire count]
    dict set ::held_guides [$net getName] [guides_of $net]
    set_guides $net {}
    set special_wire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via [$point x] [$point y] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    dict set ::held_wires [$net getName] $wire
    $net setSpecial
  }
}

proc release_nets {} {
  set restored_size 0
  foreach net $::held {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco: the router wired held net [$net getName]"
    }
    set wire [dict get $::held_wires [$net getName]]
    $wire attach $net
    incr restored_size [$wire length]
    incr restored_size [$wire count]
    set_guides $net [dict get $::held_guides [$net getName]]
  }
  if {$restored_size != $::held_size} {
    error "eco: held wires changed in size from $::held_size to $restored_size"
  }
}

# DETAILED ROUTING
# The router runs pass by pass. drt::step_dr takes a row of the router's
# strategy: worker size in gcells, offset, maze iterations, DRC, marker and
# fixed-shape costs, marker decay, ripup mode (0 DRC, 1 all) and whether to
# follow the guides. Route shape cost 8 and marker cost 32 are the router's
# own. The first pass visits the whole die, and each worker reads every cell
# and held wire in its box, so workers of 28 gcells (the router's are 7)
# take less time in all. With marker and fixed-shape costs from the start,
# that pass left 50 to 65 markers where the stock one left about 300. With 100
# markers or fewer, a repair pass only opens workers on the guides of nets
# with markers and takes about a minute; above that, it visits the whole
# die again. A pass on the guides that removes no marker is followed by one
# on stubborn tiles, which tries several costs around each marker. Repair
# stops at the second pass without gain, because on this block every pass
# after that has left the count as it was.
proc route_nets {log report} {
  tee -file $log [list detailed_route -output_drc $report \
    -drc_report_iter_step 1 -verbose 1 -single_step_dr]
  tee -append -file $log {drt::step_dr 28 0 8 8 32 32 0.95 1 true}
  set previous [drt::detailed_route_num_drvs]
  set stalled 0
  for {set iteration 1} {$iteration <= $::env(ECO_DR_END_ITER) && $previous > 0 && $stalled < 2} {incr iteration} {
    set offset [expr {-(($iteration - 1) % 7)}]
    set round [expr {($iteration - 1) / 7}]
    tee -append -file $log [list drt::step_dr 7 $offset 8 [expr {8 * ($round + 1)}] 32 \
      [expr {16 + 8 * $round}] 0.95 0 false]
    set current [drt::detailed_route_num_drvs]
    if {$current < $previous} {
      set previous $current
    } else {
      incr stalled
    }
  }
  tee -append -file $log drt::step_end
  return $previous
}
