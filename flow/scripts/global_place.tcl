# Global placement

source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/2_5_pdn.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_flow_dont_use

# Target density a tenth above the standard-cell utilization of the free core area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_utilization [expr {$cell_area / ($core_area - $macro_area)}]
set density [expr {min(0.85, $free_utilization + 0.10)}]
puts [format "Standard cells %.0f um2, free core %.0f um2, utilization %.3f, target density %.3f" \
  $cell_area [expr {$core_area - $macro_area}] $free_utilization $density]

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
