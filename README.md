# Bowfin-SFA

Bowfin-SFA is the multi-beam superframe aligner of a precoding satellite gateway modulator. It takes
eight beams of mapped DVB-S2X physical-layer frames and sends them on eight source-synchronous lanes
as superframes that start on the same symbol, with the same pilot positions and the same scrambling
phase. One capacity-unit counter drives all beams, and each beam fits its frames into the common grid
or fills with dummy capacity units. It is one flat block in ASAP7 with eight 128x64 two-port SRAMs,
running at 1.0625 GHz (941 ps) and carrying one symbol per beam per cycle, 8.5 Gsym/s in all.

<img src="runs/trial-02-place.png" width="280" alt="placed layout, trial 02: registers by unit (input blue, queue green, insertion and lanes orange, scheduler red, AHB registers purple), SRAMs black">

The design is **not signed off**. It has been placed (trial 02) but has no clock tree, routing or
GDS yet, so only the figures below that name a run are measured.

| target (SS, 0.63 V, 100 C, with OCV) | specification | measured | run |
|---|---|---|---|
| core_clk period, setup | 941 ps, 28 ps uncertainty | WNS +12.9 ps at placement, ideal clocks | trial-02 |
| hold, SS and FF | 8 ps uncertainty | not measured (no clock tree) | |
| core_clk skew, insertion | 80 ps, 350 ps | not measured (no clock tree) | |
| lane data to its forwarded clock | within 35 ps at SS and FF | not measured; -72 ps against ideal forwarded clocks | trial-02 |
| lane-to-lane forwarded clocks | 150 ps | not measured | |
| SLVT share of cells | 28% or less | 7.2% | trial-02 |
| outline, utilization | 1.4 to 1, 52% at start | 114.5 x 164.2 um core (1.43), 56% after placement | trial-02 |
| placed cells | about 49,000 | 49,155 (53,207 with tap cells), `DESC_DEPTH` 8 | trial-02 |
| signal routing | M1 to M7 | set in the flow, not routed yet | |
| static IR drop | 2.5% per rail | not measured | |
| throughput | 8 lane symbols a cycle, 100% payload fill | 8.0 and 100 | bench `workload` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`, the specification with floorplan and clocking), the interface specification (`interface.rst`), the design review table |
| `rtl/` | SystemVerilog RTL, one module per file; the top is `bowfin_sfa` |
| `sim/` | the behavioural model of the SRAM macro `fakeregfile_128x64` |
| `model/` | the reference model and its self-checks; it generates the bench's vectors in `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings (ORFS) and the project's own Tcl stages |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The tools are those installed on the machine: Yosys with its built-in slang reader, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the sign-off command
`signoff`, which is the project's sign-off and is needed for every check. `build/` holds all results
and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make model` | the reference model's self-checks |
| `make bench` | the bench on the RTL through the sign-off command |
| `make function` | the bench, coverage and mutants through the sign-off command |
| `make place` | synthesis to detailed placement, one database a stage under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | the sign-off command's early run on the placed database |

## Open items

- Clock tree, routing, GDS, hand-off views and the full sign-off run are not built yet.
- The forwarded clock path has to be matched to the lane data path in the clock tree stage.
- Scan chains are not stitched yet (scan flops are in place).
- The lane multicycle paths (0 for setup, -1 for hold against the forwarded clocks) rest on the
  bench's check that every lane output changes only at the rising clock edge.
