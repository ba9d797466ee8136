# Electrical repair, detailed placement and the placed reports

source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/3_1_global_place.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_flow_dont_use

# Slew, capacitance and fanout. Both test inputs are constant in every mode, which hides their nets
# from repair, but they switch between shift and capture, so repair sees them free and the case
# analysis returns afterwards.
estimate_parasitics -placement
set test_inputs [get_ports {scan_mode scan_en}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs
write_db $build/3_2_repaired.odb

# Legal placement. The detailed placer takes the half-density blockages in front of the SRAM pins
# for hard ones, so they go once global placement has used them.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/3_3_place.odb
write_def $build/3_3_place.def

# Reports at the slow corner, with the uncertainty, derates, scan flops and clock gates in
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_worst_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/place_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Cells by flavour
set block [ord::get_db_block]
set total 0
set flavours {}
set core_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
  if {![string match TAPCELL* [$master getName]]} {
    incr core_cells
  }
}
puts "Placed standard cells: $total ($core_cells without taps)"
dict for {flavour count} $flavours {
  puts [format "  flavour %-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
