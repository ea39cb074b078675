read_db $::env(SOURCE_DB)
set inst [[ord::get_db_block] findInst $::env(MACRO)]
if {$inst eq "NULL"} {
  error "rotate_macro: no instance $::env(MACRO)"
}
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
write_db $::env(TARGET_DB)
