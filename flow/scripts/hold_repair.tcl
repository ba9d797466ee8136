# Functional hold repair on the built trees, at the slow and fast corners

source [file join [file dirname [info script]] load.tcl]
read_corners
read_db $build/4_3_clock_repair.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
set_wire_rc -clock -layer M5

# Hold repair has a session of its own. Freed after repair_design and the setup repair in one
# session, the hold buffers went unused in a trial of this flow (13,400 BUFx2 inserted).
set_flow_dont_use
free_hold_buffers

# The lane outputs are matched by hand at one corner and read wrong with both loaded
set_false_path -to [get_ports {lane_data[*] lane_valid[*] lane_sfm[*]}]

# Shift paths need hold repair too. scan_en is constant in both modes, which would hide them, so it
# is left free here.
set test_enable [get_ports scan_en]
unset_case_analysis $test_enable

# Each hold buffer must leave 15 ps of setup at this estimate. Without that, the west inputs into
# the readies and descriptor port registers took two hold cells each, and their setup fell from
# +15.5 ps after the setup repair to -1.2 ps routed (trial-27). The routed hold ECO fixes what
# this repair leaves.
estimate_parasitics -placement
report_worst_slack -min
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 15 -max_buffer_percent 35 -verbose
set_case_analysis 0 $test_enable

# Hold buffers can land far from some of their loads
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_4_hold.odb
