# Bowfin-SFA scan shift mode (times in ps, loads in fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# In shift mode both clock muxes pass scan_clk to every register, so core_clk and hclk reach nothing.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input and every clock gate is held open, see above.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs get 10% instead of 5%, and its setup and hold
# requirements both grow by 10%.
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Clocks are ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Tester budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester_reference [at_mean_arrival scan_clk]

# Every port but the clock and mode inputs, the scan ports and the forwarded clocks among them
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {core_clk hclk scan_mode scan_en}} {
    lappend tester_inputs $port
  }
}
set tester_outputs [all_outputs]
set_input_delay {*}$tester_reference -max 4000 $tester_inputs
set_input_delay {*}$tester_reference -min 0 $tester_inputs
set_output_delay {*}$tester_reference -max 4000 $tester_outputs
set_output_delay {*}$tester_reference -min 0 $tester_outputs
