# Bowfin-SFA

Bowfin-SFA is the multi-beam superframe aligner of a precoding satellite gateway modulator. It takes
eight beams of mapped DVB-S2X physical-layer frames and sends them on eight source-synchronous lanes
as superframes that start on the same symbol, with the same pilot positions and the same scrambling
phase. One capacity-unit counter drives all beams, and each beam fits its frames into the common grid
or fills with dummy capacity units. It is one flat block in ASAP7 with eight 128x64 two-port SRAMs,
running at 1.0625 GHz (941 ps) and carrying one symbol per beam per cycle, 8.5 Gsym/s in all.

<img src="runs/clean-24-final.png" width="280" alt="final placement, clean-24: registers by unit (input blue, queue green, insertion and lanes orange, scheduler red, AHB registers purple), SRAMs black with the crossings between them">

**Release 1.4 (ECO 2) is signed off: commit 6554ea6, run clean-29.** It mends two faults of
releases 1.2 and 1.3: an early anchor whose header lands on a decided frame's first slot lost that
frame, and a frame's end was known only once the next frame's descriptor had been taken, so a short
frame could stop its beam for good (the integration notes, Release 1.4). It is a second engineering
change order, on release 1.3's final database (the plan, ECO 2): the RTL and bench changes are the
patches in `eco/eco2/`, which make applies after ECO 1's, and `make eco2` builds it. `make signoff`
from a clean checkout of 6554ea6, with an empty HOME, built release 1.2 byte for byte as clean-24,
ECO 1 byte for byte as clean-28 and ECO 2 byte for byte as its first run, trial-43, and gave SIGNOFF
PASS for all three configurations (`bowfin_sfa`, `bowfin_sfa_eco1`, `bowfin_sfa_eco2`); every own
script passed on the three final databases, and `signoff run --release` passed on all three
(`runs/clean-29.rst`; the ECO's own account is `runs/trial-43.rst`). No cell of release 1.3 moved:
the ECO added 2,557 cells, removed 1,147 and rerouted 5,381 nets. Its views and lane table are in
`views/eco2/`.

**Release 1.3 (ECO 1) is signed off: commit dce828e, run clean-28.** A `SNAPSHOT` write with bits 0
and 1 set also restarts every counter on the copy edge (the interface specification, Restart with the
snapshot). It is an ECO on release 1.2's final database (the plan, ECO 1), whose patches are
`eco/*.patch`. `make signoff` from a clean checkout of dce828e, with an empty HOME, built release 1.2
byte for byte as clean-24, then the ECO, and gave SIGNOFF PASS for both configurations
(`bowfin_sfa` and `bowfin_sfa_eco1`); every own script passed on both final databases, and `signoff
run --release` passed on both (`runs/clean-28.rst`). Its views and lane table are in `views/eco1/`.

**Release 1.2 is signed off: commit b78ab3f, run clean-27.** `make signoff` from a clean checkout
of b78ab3f, with an empty HOME, went from synthesis to GDS, the hand-off views, every check of the
sign-off command in both modes and the project's own scripts. The sign-off command gave SIGNOFF PASS
(29 checks passed), every own script passed, and `signoff run --release` on that build gave SIGNOFF
PASS (`runs/clean-24.rst`). Its databases are byte for byte those of clean-24 (the flow of commit
3d6b755), whose figures, views and lane table the repository holds in `views/`. The RTL in `rtl/` is
release 1.2's and is frozen (see the plan, RTL freeze). Release 1.1 (the flow of commit aa016e6, its
files in 97b3a7e, runs clean-19 and clean-21) and release 1.0 (commit 78d3b7a, run clean-16) build
from their commits.

| target (SS, 0.63 V, 100 C, with OCV) | specification | release 1.4 (release 1.3 where it differs) | run |
|---|---|---|---|
| core_clk period, setup | 941 ps, 28 ps uncertainty | +12.0 ps at SS on a lane output and +17.3 ps on register paths (+17.6), +19.0 ps at FF, both modes | clean-29 |
| hold, SS and FF | 8 ps uncertainty | +11.6 ps at SS, +4.3 ps at FF; shift mode +3.6 ps at SS, +3.4 ps at FF (+4.3, +3.8), on a chain's first scan input | clean-29 |
| core_clk skew | 80 ps | 69.9 ps at SS (68.7), 44.8 ps at FF (44.4) (own script) | clean-29 |
| insertion delay, sinks and fwd_clk pins | 350 ps | 340.2 ps at SS, 210.6 ps at FF, from the core_clk port buffer's input (own script) | clean-29 |
| lane data to its forwarded clock | within 35 ps at SS and FF | every lane within 18.4 ps at SS and 11.0 ps at FF (`views/eco2/lane_timing.csv`, the same windows as releases 1.2 and 1.3) | clean-29 |
| lane-to-lane forwarded clocks | 150 ps | 8.7 ps at SS | clean-29 |
| port registers against their mean | 25 ps | 20.0 ps at SS (20.3), 15.1 ps at FF (15.2) (own script); 19.1 ps at SS (sign-off command) | clean-29 |
| SRAM clock pins against their input registers | 40 ps | 31.4 ps at SS (32.4) | clean-29 |
| clock nets across an SRAM column | only the flow's own trunks | 0 others; release 1.2's trunks | clean-29 |
| clock-pin slew at TT | 60 ps | 30.4 ps (sign-off command), 43.7 ps at most on every clock-tree pin (own script) | clean-29 |
| signal slew | 320 ps | 313 ps (310) | clean-29 |
| SLVT share of cells | 28% or less | 14.54% (14.00%) | clean-29 |
| outline, utilization | 1.4 to 1, 52% at start; die area goal 19,510 um2 or less | core 114.48 x 159.84 um (1.40), die 118.80 x 164.16 um = 19,502 um2; 64.9% final (64.3%) | clean-29 |
| placed cells | about 49,000 | 50,129 after synthesis, 58,535 final (release 1.3: 50,031 and 57,125) | clean-29 |
| ECO 2 | no cell of release 1.3 moved; the plan's targets | 0 moved, 2,557 added (at most 3,200), 1,147 removed (at most 1,250), 5,381 nets rerouted (at most 6,500) | clean-29 |
| signal routing | M1 to M7 | M2 to M7, no violation after routing; the ECO kept M6 and M7 but for 126 nets | trial-43 |
| static IR drop | 2.5% per rail | 2.03% (3.5 mW a SRAM, an estimate) | clean-29 |
| throughput | 8 lane symbols a cycle, 100% payload fill | 8.0 and 100 | bench `workload` |
| mutants | (sign-off bar 85%) | 93.3% (28 of 30) by the design's own bench at `--release`, survivors 13 and 24 (release 1.2's, Open items); 100% line and branch coverage of the patched RTL | clean-29 |

Figures that involve the SRAMs rest on their typical-only Liberty view and are estimates. The run
records are in `runs/` (`index.rst` is the table of runs); the integration notes are in
`doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`, the specification with floorplan and clocking), the interface specification (`interface.rst`), the integration notes (`integration.rst`), the design review table |
| `rtl/` | SystemVerilog RTL, one module per file; the top is `bowfin_sfa` |
| `sim/` | the behavioural model of the SRAM macro `fakeregfile_128x64` |
| `model/` | the reference model and its self-checks; it generates the bench's vectors in `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings (ORFS) and the project's own Tcl stages |
| `signoff/` | the sign-off configuration, the specification's locked limits, the list of open items (`pending`) and the project's own scripts (`scripts/`) |
| `views/` | hand-off views kept in the repository, all generated: the LEF abstract and the timing models at SS, TT and FF (`make views`), and the per-lane data-to-clock spread at SS and FF (`lane_timing.csv`, `make own-lane-table`); release 1.3's in `views/eco1/`, release 1.4's in `views/eco2/` |
| `eco/` | the ECOs: ECO 1's patches to the RTL, the reference model and the bench, its design file and changed-pin list; ECO 2's in `eco/eco2/`; the synthesis settings and the stage scripts (`scripts/`) that both use, and their make targets (`eco.mk`) |
| `runs/` | the table of runs, a record of each run that decided something, and the figures recorded by the sign-off command (`signoff.csv`) |

## Use

The tools are those installed on the machine: Yosys with its built-in slang reader, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the sign-off command
`signoff`, which is the project's sign-off and is needed for every check. The view port check needs
`tclsh`, and the ECOs' sources need `patch`. `build/` holds all results
and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks of the reference model and the ECOs' patched model, `signoff run --only lock,design,bench,coverage,mutants` on release 1.2's and ECO 2's configurations and `--only lock,design,bench` on ECO 1's, the view port check, the flow through placement and scan stitching, the floorplan check and `signoff run --early` on that database |
| `make model` | the reference model's self-checks |
| `make bench` | the bench on the RTL through the sign-off command |
| `make function` | the bench, coverage and mutants through the sign-off command |
| `make place` | synthesis to detailed placement, one database a stage under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | the sign-off command's early run on the placed database |
| `make gds` | the rest of the flow: scan chains, clock trees, repairs, routing, the hold repair on the routed database, fill, GDS under `build/flow/final/` |
| `make global-route-clock` | clock-pin slew and register arrivals at TT and SS from the global routes, for judging a change before detailed routing |
| `make column-demand` | counts the routed nets across each SRAM column, over each SRAM, through the crossings and round the ends |
| `make hold-census` | counts the hold buffers by the endpoint class that they protect |
| `make views` | the hand-off views from the final database under `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode |
| `make views-update` | copies the built LEF and Liberty into `views/` |
| `make views-check` | holds the committed LEF and Liberty to the ports and directions of the RTL |
| `make own-checks` | the project's own scripts on the final database: clock tree, lane table, cell mix, scan shift, four-state run, view ports |
| `make eco1`, `make eco2` | ECO 1 on release 1.2's final database, and ECO 2 on ECO 1's: the patched sources under `build/ecoN/src` (`build/eco/` for ECO 1), their synthesis, the changed cones, placement, routing, hold repair, fill, GDS, the picture of the ECO's cells and the route changes |
| `make eco1-function`, `eco2-function` | the ECO's bench, coverage and mutants on the patched sources through the sign-off command (`-bench` for the bench alone) |
| `make eco1-views`, `eco1-views-update` | the release's hand-off views under the ECO's build folder, and its LEF and Liberty copied into `views/eco1/` (`eco2-*`: `views/eco2/`) |
| `make eco1-own-checks`, `eco2-own-checks` | the own scripts on the ECO's final database and the patched RTL |
| `make eco1-except`, `eco2-except` | renews the frozen check's list of removed cells and added registers (`signoff/bowfin_sfa_ecoN.except.toml`) from the ECO stage's lists |
| `make signoff` | everything from a clean checkout to GDS: release 1.2, ECO 1 on it and ECO 2 on ECO 1, each with the sign-off command and the own scripts; each database is built first, then its checks run beside the next ECO (3 h 31 min in clean-29, 8 threads a step) |

## Own checks

The project's own scripts cover what the sign-off command does not measure. Each fails with the
figure that missed, and each was seen to fail once on a bad input:

| script | holds | seen to fail on |
|---|---|---|
| `flow/check_floorplan.tcl` | on the placed design: utilization 50 to 70%, die area at most 19,510 um2, core aspect about 1.4, SRAM places, orientations and keep-outs, crossings of at least 5 um with no rows between stacked SRAMs, pin sides and order, scan flops and chains, routing layers; it also reports each unit's registers outside its band and the nets across each column | clean-08's placed database: `MISS die area` at 20,015 um2; clean-19's: six crossings of 0.96 um |
| `signoff/scripts/clock_report.tcl` | insertion 350 ps, skew 80 ps, lane-to-lane 150 ps, port registers 25 ps, SRAM clock pins 40 ps, clock-pin slew 60 ps at TT, no clock net across an SRAM column but the flow's own trunks (listed with wire length against span), and no trunk routed over an SRAM | trial-13's final database: skew 88.1 ps, slew 66.5 ps; clean-19's: 167 clock nets across a column; clean-23's with `delaynet_44_core_clk` renamed to a trunk: 1 trunk over an SRAM |
| `signoff/scripts/lane_table.tcl` | every lane within +-35 ps of its forwarded clock at SS and FF; writes `views/lane_timing.csv` | trial-13's parasitics with `lane_data[0]`'s port net capacitance multiplied by 40: lane 0 at +40.1 ps at SS |
| `signoff/scripts/cell_mix.tcl` | SLVT share at most 28% | trial-13's database with every LVT cell swapped to SLVT: 100% |
| `signoff/scripts/scan_shift.sh` | a pattern shifted through every chain of the routed netlist | trial-13's database with one flop's SE tied low: 176 of 4,441 bits wrong |
| `signoff/scripts/four_state.sh` | control outputs known in every cycle after both resets at their minimum lengths | the RTL with `lane_valid` reset to X: 4 cycles with an unknown control output |
| `signoff/scripts/view_ports.tcl` | the committed LEF and Liberty against the RTL's ports and directions | the LEF with pin `anchor` renamed, and the SS Liberty with `hreadyout` made an input |
| `flow/scripts/setup_guard.tcl` | the hold repair on the routed design may not cost setup at SS | the figures -6.72 ps on 1 endpoint before and -7.30 ps on 1 after |

The bad inputs were made by hand from the named databases and files and are not kept.

## Open items

- ECO 2's bench cases (in `eco/eco2/tb.patch`) have known limits. The anchor case runs in one
  configuration (`SF_CUS` = 10, `PILOT_SPACING` = 9), with no pilot CU between the cut frame and the
  one behind it. The short-frame cases stand at fixed positions in the superframe. Only the case
  with the full descriptor queue lists what each data CU carried; the other two rely on the bench's
  lane checker for the dummy CUs that follow.
- The clock tree stage's steps that keep the tree within the regions between the SRAM columns have
  known faults, which the design review lists as G1 to G4 with what each needs (G5 to G8 are fixed).
  The moves treat the register tree and the clock-gate tree as one, so some moved branches stand a
  buffer or two shallower or deeper than their neighbours. Some trunks carry one load, and one trunk
  copy feeds another through the same crossing and back. SRAM taps may hang on the clock-gate tree's
  delay nets. A version that keeps each move within its tree and level (trial-40) left 17 trunks and
  a later SRAM tap, and is not in the flow (`runs/trial-30-40.rst`). The figures above are
  measured on the routed layout with these faults in it.
- Port registers. 528 of the 666 port registers stand behind the input stages' clock gates, and the
  flow does not place them by their clock arrival. The own clock report holds all of them to 25 ps
  (20.2 ps at SS in clean-24). The architecture's leaves of equal depth for port registers are
  neither built nor checked: a gated port register stands at another depth than an ungated one.
- Two mutants survive the design's own bench in the sign-off command's mutant check, which is the
  count that holds at a release (93.3%, bar 85%). Beam 6's SRAM read enable stuck at 1 (mutant 13)
  reads the SRAM in every cycle. A prefetch buffer takes the read data in the cycle after a read
  that the queue asked for, and otherwise only as an end marker, whose data no output uses (the
  RTL, `frame_queue.sv`), so the extra reads show at no port. The SRAM access checks
  catch it at the SRAM's pins, but they bind inside the design, which the own bench may not do (the
  command's design check fails such a bind, `bench/inside`), so they run as an extra bench, which the
  command counts except at a release. The command did not set this mutant aside as a read that no
  output uses. The second survivor, which the extra bench does not catch either, follows.
- One mutant survives every bench: beam 4's take-upper condition (`slot_data & playing_symbols &
  ~ended`) stuck at 1 (mutant 23). It differs in one slot only, the first header slot after an early
  anchor that cuts a frame after an odd number of its slots. The frame queue then hands the
  insertion unit a frame symbol, which the insertion unit replaces with its header symbol, so no
  port shows it. The `ended` term cannot differ, because a frame's end is known only from its last
  word or its end marker, after which none of its words is left to read. A check bound into every
  frame queue (`tb/sram_access_checks.sv`, bound into the bench as an extra run) holds the plan's
  rule that the reader hands over a symbol only in a data slot of a playing frame with symbols. It
  fails on beam 4 when the mutant is applied to a copy of the RTL (runs smoke, anchors, registers
  and random), but the command runs its mutants on a flattened design with no frame queue left to
  bind to, so the survivor stays in its count. The same file holds the SRAM access checks of the
  item above: at each SRAM's pins, a word is read at most once after each write.
- The lane multicycle paths (0 for setup, -1 for hold against the forwarded clocks) rest on the
  bench's check, in every run, that every lane output changes only at a rising edge of its own
  fwd_clk.
- ECO 1's bench run `restart` (in `eco/tb.patch`) has known gaps. The counter read whose address
  phase falls in the last cycle of a held `SNAPSHOT` (the interface specification, Where requests
  meet) is not driven, because the bench's AHB master does not pipeline. The copy edge cannot be seen
  at the ports, so the event at that edge is shown by the exact sum of two snapshots, not by reading 1.
  UNDERRUN, SUPERFRAMES and the anchor counters are checked against the bench's own counts from the
  lanes, not the model's. An RTL copy that clears the restart bit on `hresetn` passes every run,
  because at the stated clocks the core always copies within one hclk cycle of the request rising,
  which is the plan's own argument for leaving the bit without a reset.
- The mutant draw of the sign-off command leaves mutant 23 (above) as the only survivor of ECO 1's
  bench. ECO 2's configuration draws the same two survivors, numbered 13 and 24, and the extra
  bench catches 13 there too. A second draw (seed 2) left beam 6's `near_end` stuck at 0 in `frame_queue.sv` alive,
  release 1.2 logic whose effect needs a frame's last words to arrive inside a window where the order
  is free, and no run stalls the mapper that precisely. No test was added for it yet.
- The bench's descriptor-room check (`check_descriptor_room` in `tb/bowfin_sfa_tb.sv`) fails when
  `desc_ready` is low with fewer than `DESC_DEPTH` - 1 descriptors held and no frame of the bench's
  own count arriving. That count drops a dropped frame's entry at its drop, so the check does not
  allow for the case of the interface specification (Beam input) in which a dropped frame's
  `in_sof` is accepted after the CU that it was dropped for and the entries behind it are held until
  then, with only dummy descriptors behind it (the check is skipped while a frame with symbols is
  held). Every bench run passes at release 1.4 (clean-29); whether any run reaches that case was not
  looked into, and no run checks the freeing bound given there. A probe build of release 1.4's
  sources with one added run of that case (`SF_CUS` 8, `PILOT_SPACING` 7; a 9-CU frame dropped,
  whose `in_sof` comes in CU 3 of the next superframe, then seven dummy descriptors), kept outside
  the repository, met the bound and failed the room check.
- The sign-off command's deck run checks a fifth of the layout's 10 um windows (its rule for dies
  of this size), so the drc pass covers those windows only.
