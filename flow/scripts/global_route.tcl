# Global routing

source [file join [file dirname [info script]] load.tcl]
read_corners
read_db $build/4_5_shift_hold.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
set_flow_dont_use

# Signals on M2 to M7 with the pins on M1, and the clock trees on M5 to M7 where their pins allow
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

set reports $build/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt \
  -allow_congestion -verbose

# ASAP7's technology LEF has no antenna rules, so the check finds nothing and repair is only
# called when it does.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  check_antennas
}

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/grt_worst_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/grt_worst_hold.rpt

# Hold repair from the global routes, with the kit's hold cells, in the functional mode with
# scan_en free as in the repair after the tree. In clean-12 the repair after the tree, at the
# placement estimate, left the prefetch-buffer position registers of beam 0 15.5 ps short at
# global route, and the extracted routed design read the same endpoints another 5 to 6 ps worse
# than this estimate. The margin here is 8 ps. The lane outputs are trimmed later and stay out.
free_hold_buffers
set test_enable [get_ports scan_en]
unset_case_analysis $test_enable
set_false_path -hold -to [get_ports {lane_data[*] lane_valid[*] lane_sfm[*]}]

# The input ports stay out as well and are left to the hold ECO on the extracted design. Their
# budgets count from the register that the constraints pick by its clock arrival when they are
# read, and here that is before the routes exist, since the router finds the clock nets through
# the constraints. In clean-19 that register sat 4.9 ps ahead of the mean at FF by this estimate,
# and the repair put 133 hold buffers on west inputs that the extracted design did not need.
set_false_path -hold -from [all_inputs -no_clocks]
set hold_margin 8
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose

# Slew from the global routes. In trial-13 the routed design broke the 320 ps limit on 52 pins:
# one 53-load net of a placement buffer read 294 ps at this estimate and 367 ps routed (1.25
# times), and long scan links from flops and hold cells up to 378 ps here. A 30% margin aims at
# 224 ps here, under the limit after that factor.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
set_case_analysis 0 $test_enable

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end > $reports/grt_worst_hold_repaired.rpt

write_db $build/5_1_global_route.odb
