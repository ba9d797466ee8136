# Legalizes the cells whose names are not in the dict kept, with every kept cell locked in its place
proc legalize {kept} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
