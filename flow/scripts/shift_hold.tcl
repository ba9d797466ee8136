# Hold repair in scan shift mode

# In shift mode scan_clk runs both trees, so paths from the hclk bank into the core bank become
# same-clock paths, with the two trees' insertion difference as skew. Functional-mode repair never
# sees them. Delay added here sits on hclk to core_clk crossings in functional mode, which are
# bounded by a max delay of one core_clk period.
source [file join [file dirname [info script]] load.tcl]
read_corners
read_db $build/4_4_hold.odb
set ::clock_tree_built 1
# The functional stages hold every endpoint to a constraint. Here the shift constraints serve only
# to find hold paths, and the sign-off run checks them as a whole.
read_sdc constraints/shift.sdc
set_wire_parasitics
set_wire_rc -clock -layer M5
set_flow_dont_use

# The sign-off run times the scan flops' functional inputs in shift mode too, so scan_en is left
# free here, as in the functional repair.
unset_case_analysis [get_ports scan_en]

# The lane outputs share their path with the functional lane window, which any delay here would
# spoil. In route-04 their shift-mode hold was met without buffers at the routed corners (+12 ps at
# SS, +3 ps at FF), so they are left out of this repair, and sign-off checks them.
set_false_path -hold -to [get_ports {lane_data[*] lane_valid[*] lane_sfm[*]}]

estimate_parasitics -placement
report_worst_slack -min
free_hold_buffers
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $build/4_5_shift_hold.odb
