include = ["signoff/bowfin_sfa_eco2.limits.toml", "signoff/bowfin_sfa_eco2.except.toml"]
design = "eco/eco2/design.json"

# ECO 2 on release 1.3's final database: a frame kept at an early anchor, and a frame's end known at
# the next in_sof (the plan, ECO 2). The patched sources are build/eco2/src, written by make from ECO
# 1's patches and then ECO 2's.

# About 53,000 placed cells and eight SRAMs, flat: every tool gets four times its usual time
patience = 4

# The final database, or an earlier stage's with -D database=... while the flow is under way
[vars]
database = "build/eco2/final/bowfin_sfa.odb"

[files]
synth = "build/eco2/flow/results/asap7/bowfin_sfa/base/1_2_yosys.v"
odb = "$database"
gds = "build/eco2/final/bowfin_sfa.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched by the flow after placement, and a buffer is put at every switching port then.
# The RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches 16 scan chains after placement, from scan_in to scan_out through the scan flops' SI and QN pins"

# No register is wider than 18 bits (SEED), and bits that a register does not have read 0.
[[allow]]
what = "constant_output"
names = ["hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register has bits above 17, and the interface specification has unlisted bits read 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes NONSEQ and SEQ transfers alike, so only htrans[1] is read, and bits above 17 are ignored on write"

# Crossings between core_clk and hclk, all inside the register slave
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.apply_request", "u_registers.apply_acknowledge", "u_registers.snapshot_request", "u_registers.snapshot_acknowledge"]
reason = "four-phase handshakes of the configuration apply and the counter snapshot; each level stays put until the other side's acknowledge returns through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers_reset.rst"]
reason = "the core reset, as the register slave's own reset register gives it, a level that lasts at least 16 core_clk cycles, taken into hclk to end held transfers and set STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_registers.transfer_global", "u_registers.g_transfer[*].transfer_beam"]
to = ["u_registers.pending_global", "u_registers.g_beam_banks[*].pending_beam"]
gated_by = ["u_registers.apply_request"]
reason = "the transfer bank holds still from the apply until the core's acknowledge returns, and the core loads its pending bank only under the synchronized apply request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.snapshot_restart"]
to = ["u_registers.snapshot_restart_core"]
gated_by = ["u_registers.snapshot_request"]
reason = "the restart bit of SNAPSHOT is loaded as the write is taken and holds until the next SNAPSHOT write, which needs this one's acknowledge; the core takes it only while the synchronized request is low, so its last load before a copy comes at least one hclk cycle after the bit settled"

[[crossing]]
scheme = "other"
from = ["u_registers.g_snapshot[*].words"]
to = ["u_registers.counter_read"]
reason = "the snapshot bank changes only on the core_clk edge of a snapshot, while the SNAPSHOT write holds the bus until the synchronized acknowledge; an AHB read of a counter register, which loads counter_read, can come only after that write has ended"

# The asynchronous core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core_rst_n is asserted and released asynchronously and reaches only the first stage of the core reset synchronizer"

# The last register of each chain drives its scan_out in every mode, but the tester reads scan_out
# only in shift mode, where the chain runs on scan_clk.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is read by the tester only in shift mode, where its register is clocked by scan_clk; in functional mode nothing samples it"

# Lane registers sit on their own early leaf, so that each forwarded clock, which repeats the lane's
# clock-to-output path, reaches its pin within the insertion limit. They are timed against their
# forwarded clocks, not against the mean arrival.
[[timing.offset]]
name = ["g_beam[*].u_lane.*"]
reason = "each lane's registers and its forwarded clock share one leaf, tapped ahead of the register tree so that fwd_clk reaches its pin within 350 ps; the lane outputs are timed against that forwarded clock"

# The SRAM access rules of the interface specification (Where requests meet), checked at each SRAM's
# pins, where the netlists and the mutants' flattened design keep them
[[extra_bench]]
top = "bowfin_sfa_tb"
files = ["build/eco2/src/tb/bowfin_sfa_tb.sv", "build/eco2/src/tb/sram_access_checks.sv"]
plusargs = ["+test=smoke"]

# Release 1.4's committed hand-off views, renewed by make eco2-views-update
[[rebuilt]]
committed = "views/eco2/bowfin_sfa.lef"
built = "build/eco2/views/bowfin_sfa.lef"

[[rebuilt]]
committed = "views/eco2/bowfin_sfa_*.lib"
built = "build/eco2/views/bowfin_sfa_*.lib"

# Release 1.3's layout stays: no cell of it moves, and only the old cones of the changed registers
# go. The new registers join the clock trees as sinks. Both lists of exceptions are in the included
# except file, which make eco2-except writes from the ECO stage's own lists.
[frozen]
start = "build/eco/final/bowfin_sfa.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 replaces, in each beam, the fan-in cones of the head pointer, the played-frame count, the descriptor entries' closed flags and end groups (with their clock-gate enables), the pair register, the word pointer and the symbol queue's write staging, 472 pins in all, and adds the registers g_beam[*].u_queue.starting and g_beam[*].u_input.receive_ended as scan flops on existing leaves"

# The ECO's own targets (the plan, ECO 2, Targets)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3200

[[goal]]
figure = "cells_removed"
max = 1250

[[goal]]
figure = "nets_rerouted"
max = 6500
