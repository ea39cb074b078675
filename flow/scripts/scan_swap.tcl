# SCAN FLOP SWAP
# Each DFFHQNx1 becomes the SDFHx1 of its flavour, with SE on scan_en and SI
# tied low until the chains are stitched. odb's swapMaster needs equal pin
# lists, so the flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# One tie cell for every 8 flops in netlist order, which keeps the bits of a
# register together and the tie nets short.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set ties_per_cell 8

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} continue
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$swapped % $ties_per_cell == 0} {
    set tie_name scan_tie_lo_[expr {$swapped / $ties_per_cell}]
    set tie_net [odb::dbNet_create $block $tie_name]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^ASYNC} [[$inst getMaster] getName]]} {
    puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
if {$left} {
  error "scan_swap: $left flops left without scan"
}
puts "scan_swap: $swapped flops swapped to scan flops"
