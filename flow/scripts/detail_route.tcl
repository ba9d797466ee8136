# Detailed routing

source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/5_1_global_route.odb
set_routing_layers -signal M2-M7 -clock M5-M7

set reports $build/reports
detailed_route -output_drc $reports/route_drc.rpt \
  -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
write_db $build/5_2_route.odb
