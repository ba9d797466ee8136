# Bowfin-SFA functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forwarded lane clocks
# Each lane's clock is core_clk itself, driven out beside its data from the lane's own leaf. A lane's
# clock and data leave on the same source edge and share its jitter, so 5 ps of margin stands in for
# the core clock's uncertainty.
for {set lane 0} {$lane < 8} {incr lane} {
  create_generated_clock -name fwd_clk$lane -source [get_ports core_clk] -divide_by 1 \
    [get_ports [format {fwd_clk[%d]} $lane]]
  set_clock_uncertainty 5 [get_clocks fwd_clk$lane]
}

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_clk
# The tester's clock, as a virtual clock. The clock muxes pass core_clk and hclk in this mode, so it
# reaches no register and serves only as the reference of the scan ports.
create_clock -name scan_clk -period 10000
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# In functional mode the clock muxes pass core_clk and hclk, and the scan flops and the clock gates
# take their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable held low in this mode, see above.
set_case_analysis 0 [get_ports scan_en]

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
  set_propagated_clock [get_clocks {core_clk fwd_clk* hclk}]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ahb_reference [at_mean_arrival hclk]

# West edge, beam symbols and descriptors from the mapper
set west_inputs [get_ports {in_data[*] in_valid[*] in_sof[*] desc_length[*] desc_dummy[*] desc_valid[*]}]
set west_outputs [get_ports {in_ready[*] desc_ready[*]}]
set_input_delay {*}$core_reference -max 612 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 612 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# South edge, superframe anchor
set_input_delay {*}$core_reference -max 380 [get_ports anchor]
set_input_delay {*}$core_reference -min 0 [get_ports anchor]

# North edge, AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb_reference -max 1800 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 1800 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# East edge, each lane within 35 ps of its own forwarded clock at the pins
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list [format {lane_valid[%d]} $lane] [format {lane_sfm[%d]} $lane]]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names [format {lane_data[%d]} [expr {32 * $lane + $bit}]]
  }
  set lane_ports [get_ports $names]
  set_output_delay -clock fwd_clk$lane -max -35 $lane_ports
  set_output_delay -clock fwd_clk$lane -min 35 $lane_ports
}

set all_lane_ports [get_ports {lane_data[*] lane_valid[*] lane_sfm[*]}]
# A lane's data and its clock leave on the same core_clk edge and the receiver centers the clock
# itself, so setup is checked against that edge and not the next one. The bench checks in every run
# that each lane output changes only at a rising edge of its own fwd_clk.
set_multicycle_path 0 -setup -to $all_lane_ports
# Hold moves back with setup, so both sides of the window are checked on the launching edge.
set_multicycle_path -1 -hold -to $all_lane_ports

# Scan ports, held to the tester's budget as in shift mode
set_input_delay -clock scan_clk -max 4000 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 4000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0 [get_ports {scan_out[*]}]
# scan_in meets a register clocked by core_clk or hclk only at its scan input, which scan_en holds
# off in this mode, and scan_out is read by no one. The paths are bounded by the tester's period
# with the latencies left out, like the crossings below.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk hclk}]
# Hold between the tester's clock and an unrelated functional clock has no meaning, see above.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk hclk}]
# scan_out, as above.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk hclk}] -to [get_clocks scan_clk]
# Hold, as above.
set_false_path -hold -from [get_clocks {core_clk hclk}] -to [get_clocks scan_clk]

# Crossings between hclk and core_clk
# The two clocks are asynchronous. Every path between them ends in a two-stage synchronizer or in
# a bank whose load enable comes from a synchronized handshake, which waits at least two cycles of
# the capturing clock. The setup bound is one period of the capturing clock with the latencies
# left out, so a crossing settles as fast as a path inside that domain and the banks are stable a
# full cycle before they are read.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Hold between unrelated clock phases has no meaning, see above.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Counter snapshot, acknowledge and core reset state into hclk, bounded by the hclk period as above.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between unrelated clock phases has no meaning, see above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Core reset
# core_rst_n is asynchronous and feeds only the first stage of the reset synchronizer, so it has no
# input delay. Its route from the south pin is bounded by one core_clk period, the same bound as
# the other crossings into core_clk.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold against an asynchronous edge has no meaning, see above.
set_false_path -hold -from [get_ports core_rst_n]
