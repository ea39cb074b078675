read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(FILL_MASTER)]
if {$master eq "NULL"} {
  error "grow_cells: no master $::env(FILL_MASTER)"
}

# AREA NOW
set area 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# UNPLACED CELLS UP TO THE TARGET
set target [expr {$::env(TARGET_PCT) / 100.0 * $core_area}]
set cell [expr {double([$master getWidth]) * [$master getHeight]}]
set count 0
while {$area < $target} {
  odb::dbInst_create $block $master grow_cell_$count
  set area [expr {$area + $cell}]
  incr count
}
puts [format "grow_cells: %d %s added, %.2f%% of the core" $count $::env(FILL_MASTER) [expr {100 * $area / $core_area}]]
write_db $::env(TARGET_DB)
