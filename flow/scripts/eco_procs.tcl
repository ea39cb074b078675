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
