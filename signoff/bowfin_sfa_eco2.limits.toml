# Bowfin-SFA ECO 2 (frame kept at an early anchor, frame end known at the next in_sof) on release
# 1.3: the specification's sign-off limits, the same as the block's. Times in ns, loads in fF.
# Targets at SS (0.63 V, 100 C) with OCV; hold also at FF.

kind = "block"
kit = "asap7"

# planned size is about 49,000 placed cells; this is the ceiling, twice that estimate
cells = 98000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.5

# clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# a lane's forwarded clock shares its data's source edge and jitter, so it carries margin only
[[timing.clock]]
name = "fwd_clk*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.005, 0.005]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west: beam symbols and frame descriptors from the mapper
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# north: AHB-Lite on hclk
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "hready*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "hrdata*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "hresp"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]


# south: superframe anchor on core_clk
[[timing.port]]
name = "anchor"
modes = ["func"]
input_ns = [0.0, 0.380]

# east: lanes against their own forwarded clock, +-35 ps at the pins
[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.035, -0.035]
against = "pin"

# every other port in either mode (scan ports, and all ports in shift), 40% of scan_clk
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput: 8.5 Gsym/s is 8 lane symbols a cycle, with every data CU filled
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_payload_fill_pct"
min = 100.0

# outline, fixed at RTL freeze: 1.4 tall to 1 wide at 52% starting utilization of the frozen RTL's
# synthesized area (about 9,300 um2 with the SRAMs), which is a 114.48 x 159.84 um core on the
# 2.16 um row and track grid, or 118.80 x 164.16 um = 19,502 um2 with the 2.16 um pin margin
[[goal]]
figure = "die_area_um2"
max = 19510
