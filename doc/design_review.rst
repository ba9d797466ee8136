Bowfin-SFA design review
========================

The plan was reviewed before any design work by readers who had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show. R1 to R16 come from the
first review of the plan, and S1 to S6 from a second reading of the fixed plan. F1 to F6 come from a
reading of release 1.2's floorplan and clock plan against the requirements, on trial-24's and
trial-26's databases, before its first routed run. G1 to G8 come from a reading of the clock
regions (the plan, Clock regions and Port registers) against the requirements, on trial-39's
databases while clean-24 was being routed; G1 to G4 are still open in whole or in part. E1 to E6 come
from a reading of ECO 1 (the change request, the interface revision and the plan's ECO 1 section)
against the requirements, before the ECO script and the bench patch were written. H1 to H6 come from
a reading of ECO 2 (the plan's ECO 2 section and the interface specification) against the
requirements, before the ECO's first run. Each other fault was fixed in
the plan or the interface specification before the RTL was written, and each has a test or a run that
shows the fix. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No enable fires during core reset, so gated counters, shadows and descriptor entries keep random
       values, and the fit decision and ``in_ready`` go unknown
     - serious
     - every clock gate's enable includes its domain's reset
     - bench ``smoke``, ``core_reset``, ``hreset`` (counters read 0 after each reset); gate-level runs
       from random starts (sign-off gatesim, in clean-06 and clean-08); own four-state run (passes)
   * - R2
     - A NONSEQ write sampled on the first hclk edge after ``hresetn`` rises is dropped but answered OKAY
     - serious
     - ``hresetn`` is a synchronous hclk input, used directly
     - bench ``hreset``: write and read back in the first cycle after ``hresetn``
   * - R3
     - ``in_ready`` still high at the first edge of core reset; the mapper sees a handshake that is lost
     - serious
     - synchronized reset forces the readies low through a gate; with S3 the whole reset is
       synchronous, and a core reset discards every transfer in flight by definition (S1)
     - bench ``core_reset``, ``reset_sweep``: readies low and no effect of valid inputs while in reset
   * - R4
     - A frame of 179 symbols for a 180-symbol descriptor moves every later frame by one symbol
     - serious
     - frame start words, exact 90 L slots, padding and skipping, input drops to the next ``in_sof``
     - bench ``integrity``
   * - R5
     - L = 1 against a 180-symbol threshold with no more data behind it never starts
     - serious
     - start threshold min(180, 90 L)
     - bench ``integrity``
   * - R6
     - Discards owed after an underrun eat the next frame's first symbols
     - serious
     - per-frame start words; the reader skips a closed frame's leftovers
     - bench ``integrity``
   * - R7
     - Per-beam scrambling of pilot CUs breaks their orthogonality (13 - 3j over 90 symbols)
     - serious
     - pilot CUs are sent unrotated; the scrambler still advances through them
     - model ``--check``; bench compares pilot symbols exactly
   * - R8
     - 270, 450 and 90 are 2 mod 4, so no set of rows is orthogonal over the whole field
     - serious
     - beam-specific spans of whole periods and common tails
     - model ``--check``; bench compares header symbols exactly
   * - R9
     - A configuration apply has no completion, and a write during the copy is taken half old, half new
     - serious
     - ``APPLY`` held in wait states until the core has copied; active at the next superframe start;
       re-applied after core reset
     - bench ``registers`` and ``core_reset``
   * - R10
     - Anchor latency counted from the sampling edge is one cycle longer than from the pin
     - minor
     - latency is pin to pin: first header at edge c+7
     - bench ``anchors``
   * - R11
     - A balanced tree plus the forwarded clock path exceeds the 350 ps insertion limit
     - serious
     - root at the east pin, lane leaves earliest, forwarded clock through a clock buffer
     - own clock report on the routed layout: 316.8 ps at SS in clean-06, against 392 ps in
       route-03, with one leaf a lane on its own branch
   * - R12
     - 28 ps uncertainty and mux OCV leave no room in the ±35 ps lane window
     - serious
     - 5 ps uncertainty on the forwarded clocks; a buffer, not a mux, forwards the clock
     - sign-off timing of the lane outputs and the own per-lane table: every lane within ±17.7 ps
       at SS and ±11.4 ps at FF in clean-06 (route-03 missed at SS on lanes 2 to 5)
   * - R13
     - No budget for the clock spread of port registers
     - serious
     - port registers within ±25 ps of the mean on leaves of equal depth; lane offsets listed
     - sign-off clocks check (passes in clean-06); own clock report (-11.7 to +18.0 ps at SS in
       clean-06), with the lane registers listed as offsets
   * - R14
     - A 49,000-cell netlist grows to 56,000 to 61,000 placed cells
     - serious
     - ``DESC_DEPTH`` set from the placed count of the trial; write mask tied high
     - placed cell count in the trial run records (49,155 at depth 8); 67,182 cells after the
       tree, hold repair in both modes and routing in clean-06; 56,443 in clean-16, whose 2,473
       hold cells replace clean-08's 13,556 BUFx2 (trial-14's record counts them by class)
   * - R15
     - The throughput figure is 8.0 even when every CU is dummy
     - serious
     - second figure ``payload_fill_pct`` over a workload whose frames fill the data CUs
     - bench ``workload``; goal in the limits
   * - R16
     - Minor faults: pin count, routing direction over macros, weak clock gates, zero seed, multi-cycle
       anchor, snapshot cleared under a read, configuration lost at core reset, core height, SRAM clock
       skew
     - minor
     - each fixed in the plan
     - floorplan check script; bench ``registers`` (seed 0, snapshot during reset), ``anchors`` (long
       pulse), ``core_reset`` (configuration after reset)
   * - S1
     - A core reset while descriptors run frames ahead pairs every later frame with the wrong descriptor
     - serious
     - the mapper restarts both channels with the core reset; the first ``in_sof`` after it belongs to
       the first descriptor after it (interface, Resets)
     - bench ``core_reset``
   * - S2
     - A frame that ends before its start threshold blocks its beam for ever
     - serious
     - a frame also starts when all its symbols are in, known from the next frame's ``in_sof``
     - bench ``integrity``
   * - S3
     - Asynchronous reset assertion switches ``lane_valid`` and the readies in mid-cycle
     - serious
     - both edges of ``core_rst_n`` synchronized; ``lane_valid`` cleared only through its register's D
       input; ready forcing timed as an ordinary path
     - bench ``core_reset``, ``reset_sweep`` (outputs change only at edges); sign-off timing
   * - S4
     - The automatic re-apply copies registers that software can be changing
     - serious
     - every apply first loads an hclk transfer bank with no reset, held still until the core has copied it
     - bench ``core_reset`` (writes during the automatic apply)
   * - S5
     - After an underrun the late skip damages the complete frames that follow
     - serious
     - the prefetcher counts the frame's remaining slots and jumps to the next start word once it has
       fetched enough
     - bench ``integrity``, ``saturation``
   * - S6
     - It is not stated whether dummy and zero-length descriptors have symbols
     - serious
     - stated: they have no symbols and no ``in_sof``, and pairing passes over them
     - bench ``integrity``

Review of the core reset distribution
-------------------------------------

The register per unit between the reset synchronizer and the core's synchronous resets (see the plan,
RTL freeze) is a change after freeze. It was read against the requirements and the specification by a
reader who had no part in it, working reset cases cycle by cycle in simulation. Edges are counted from
the first core_clk edge that sees ``core_rst_n`` change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The bench's scan-mode step switched ``scan_mode`` on the fourth edge after the fall, the edge on
       which ``lane_valid`` now falls, and flagged the change as off the scan_clk edges
     - serious
     - the step switches ``scan_mode`` once the lanes have cleared
     - bench ``core_reset``
   * - T2
     - The bench's reset windows (readies low through the second edge after the rise) also passed the
       RTL before the change, so the new edge counts were not held
     - minor
     - readies low through the third edge after the rise and high on the fourth; lanes running through
       the third edge after the fall and idle from the fourth; a transfer taken in the first cycle
     - bench ``core_reset``, ``reset_sweep``, ``registers``, ``hreset``; each check failed on copies of
       the RTL with the reset one edge early and one edge late
   * - T3
     - An anchor launched on the third edge after the release is lost, which the specification did
       not say
     - minor
     - the interface specification (Anchor) states that the earliest anchor that counts is launched on
       the fourth edge
     - bench ``core_reset``: a pulse at the third edge is lost, one at the fourth and one at the fifth
       start the lanes
   * - T4
     - A ``SNAPSHOT`` held when ``core_rst_n`` falls can end with ERROR after the bank has copied the
       counters, and an ``APPLY`` can end with OKAY although the core entered reset, against "ERROR,
       nothing copied". This predates the change, which moves the window by one core cycle
     - minor
     - the interface specification (AHB-Lite transfers) now gives ERROR or OKAY and says what may have
       been copied; the RTL is unchanged
     - bench ``reset_sweep``: a ``SNAPSHOT`` and an ``APPLY`` each cut by a core reset 0 to 16 core_clk
       edges after the address phase, with the snapshot bank and the first superframe's configuration
       held after each; it failed on copies of the RTL in which a cut ``SNAPSHOT`` ends with OKAY at
       once, the snapshot bank loads in reset, or the automatic apply reuses a stale transfer bank
   * - T5
     - The plan said the synchronizer's net had only the 26 reset registers as loads and that no reset
       net crosses the die, but it also drives the 16 ready gates on the west edge (301 ps budget), and
       the scheduler's reset reaches the anchor register and the per-beam decision copies
     - minor
     - the plan (Clocks, resets and modes) names these loads and their budgets
     - sign-off setup at SS on these paths in the next full run
   * - F1
     - With the new floorplan the latest register came 10 ps later (326.7 ps at the tree's estimate,
       316.4 in clean-19), so the lane target sat at the insertion limit of 266.1 ps, and the lane
       buffer's size step put lanes 4 and 7 at 269.1 ps, 352 ps at their ``fwd_clk`` pins
     - serious
     - the flow takes no lane buffer size that puts a lane past the limit (``clock_tree.tcl``), and
       the lane trim after routing takes no flavour choice that puts a forwarded clock past 346 ps
       (``lane_trim.tcl``); lanes 4 and 7 still reach 267.7 ps at the tree, with no smaller buffer
     - trial-27 routed: 352.0 ps before the trim's cap, 346.7 ps with it; own clock report, insertion
       at SS, in clean-23
   * - F2
     - SRAM 6's buffer hung one level deeper than the other seven, so its clock pins arrived 12.7 ps
       after the latest register and set the skew at 85.1 ps (trial-24, global route)
     - serious
     - each SRAM's buffer keeps the first tap whose measured pin arrival is no later than the latest
       register and within 35 ps of the SRAM's input registers
     - trial-27's tree (SRAM pins 305 to 309 ps against 326.7 ps); own clock report, skew and SRAM
       offsets, in clean-23
   * - F3
     - The own clock report's column-crossing list passed only nets named ``clock_trunk_*``, which the
       flow never made, so the flow's own port-buffer wire and lane feed failed it with any tree
     - serious
     - those nets are listed as designed; the tree builder's own crossing nets still fail the report
       and stand in the pending list
     - own clock report in clean-23
   * - F4
     - The plan said each SRAM row lies across its beams' stripes, but the rows stand 3.8 to 16.8 um
       above their stripe pairs and row 0 reaches 16.3 um into the register band
     - minor
     - the plan (Floorplan) states the offsets, and the pins stay in their stripes
     - sign-off setup at SS on the west inputs and lane timing in clean-23
   * - F5
     - The plan called the column's ends crossings like those between SRAMs, but rows still run over
       the column at both ends and leave only 2.7 and 2.9 um free of cells
     - minor
     - the plan (Floorplan) states what the ends keep, and the floorplan check holds the three gaps
     - floorplan check (fails on clean-19's 0.96 um gaps)
   * - F6
     - ``column_demand.tcl`` read a wire's layer only at the start of a path, so a segment after a via
       was counted on the layer below
     - minor
     - the script follows each via
     - ``make column-demand`` on clean-23

Review of the clock regions
---------------------------

The tree is split across the SRAM columns after the builder has built it (the plan, Clock regions).
A reader who had no part in that work read the plan, ``clock_tree.tcl``, the own clock report and
the trial record against the requirements, and queried trial-39's and clean-23's databases at the
tree's stage and at global route. Every register and SRAM pin keeps its clock gate, or none, the gate
copies share clock, enable and test enable, and no moved register missed hold before repair (worst
+8.9 ps at FF). The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A ``clock_trunk_*`` net passed the own clock report on its name alone. The copies include a
       leaf with one register (49 um through a crossing where 17 um would do), and a copy at column
       A's channel mouth that feeds a copy at its west mouth, which sends the clock back to channel
       leaves through the same crossing
     - serious
     - the own clock report fails a ``clock_trunk_*`` net with a routed segment over an SRAM. Placing
       each copy on its feed's side and sending one-load crossings back to the moves is open
     - the report failed on clean-23's routed database with ``delaynet_44_core_clk`` renamed to a
       trunk (``MISS 1 trunks cross a column over an SRAM``); clean-24's report
   * - G2
     - The moves take "same tree" as any net under the clock mux, so register-tree branches moved onto
       the clock-gate tree's leaves and delay nets. 700 of 4,125 ungated registers then sit 7 or 8
       buffers deep and the rest 9, and the 55 registers under the moved level-6 net are the latest.
       The 5 ps test compares driver arrivals read once per pass and ignores the new wire
     - serious
     - open. Trial-40 keys the moves on the tree and level and judges each load's own arrival after a
       trial connection, but then leaves 17 nets for copies, most with one load, and is not in the flow
     - skew in clean-24's own clock report at SS and FF
   * - G3
     - 528 of the 666 port registers stand behind the input stages' clock gates, and the port step
       passes over them without a word. They set the worst offset at the estimate (-22.1 ps on beam
       2's ``main_data[8]``). No step or check holds the architecture's leaves of equal depth
     - moderate
     - open, listed in the README; the own clock report holds every port register to 25 ps
     - own clock report in clean-24
   * - G4
     - SRAM clock taps may hang on the clock-gate tree's delay nets (SRAMs 2, 4 and 6 in trial-39, up
       to 39 um from the tap's driver), and a fallback tap is taken without a warning
     - moderate
     - the stage now prints a warning on the SRAM's line when it takes the fallback tap (none in
       clean-24's tree). Taps on the clock-gate tree's delay nets are open: trial-40 takes
       register-tree taps only, and SRAM 0 then had no tap within 35 ps
     - SRAM offsets in clean-24's own clock report; the stage's SRAM lines
   * - G5
     - The change rested on estimates alone and its record was incomplete
     - moderate
     - clean-24 routed it from a clean checkout; ``clean-24.rst``
     - clean-24
   * - G6
     - The stage's closing count walks only the nets that it split, and only buffers named
       ``clkbuf_*`` or ``delaybuf_*`` are judged, so the hierarchical delay buffers ahead of some clock
       gates are never looked at. The count never stops the stage
     - minor
     - fixed: the stage's closing check traces every clock net from the core_clk and hclk pins with
       the own clock report's procedures (``signoff/scripts/sram_columns.tcl``, which the floorplan
       check also uses for its net counts), and stops the stage on any crossing outside the designed
       trunks
     - the check, cut from the stage, stops on clean-23's tree database with 55 clock nets across a
       column; on clean-25's placement the stage passes it (0 of 2,757 clock nets, 13 designed
       trunks) and writes a tree database byte for byte clean-25's
   * - G7
     - A trunk copy's name drops the escapes of its driver's name, so a copy of a hierarchical buffer
       would get raw brackets and a slash
     - minor
     - fixed: each run of brackets, dots, slashes and escapes in the driver's name becomes one
       underscore
     - clean-24's ten copies are all of top-level buffers, so their names, and the tree database,
       are unchanged; no hierarchical buffer has been copied yet
   * - G8
     - The search for a nearby register at each SRAM pin is left from the old tap choice and stops the
       stage when it finds none, and comments still describe the old choice
     - minor
     - fixed: the search and its stop are gone, and the comment describes the tap by arrival
     - the tree database from clean-25's placement is byte for byte clean-25's


Review of ECO 1
---------------

ECO 1 restarts the counters on a ``SNAPSHOT`` with bits 0 and 1 set (the plan, ECO 1). A reader who
had no part in the change read the change request, the interface revision and the plan against the
requirements, with release 1.2's RTL and constraints and the patched netlist for figures. Both resets
at their minimum lengths in every cycle of the handshake, the unreset bit in four-state and
random-start runs, one restart edge or none, events at the copy edge, saturated counters, bit 1 alone,
back-to-back writes and counter reads around the held write gave no fault. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first plan fed the hclk restart register straight into the 560 counter bits and 35 gate
       enables. In shift mode scan_clk drives both trees, so each of these 595 paths of two gates is
       timed for hold with the skew between the hclk and core trees (about 110 ps in route-03). The
       transfer bank's 233 such paths missed by 51 ps before repair, and at that rate the ECO would
       add about 2,500 hold buffers
     - serious
     - the bit is taken into one core register, ``snapshot_restart_core``, while the synchronized
       request is low, and the restart is formed from core registers only, so one endpoint crosses.
       The ECO repairs hold in both modes
     - ECO sign-off timing in both modes at SS and FF; the crossings check with the new entry
   * - E2
     - Every ``SNAPSHOT`` write of release 1.2's bench writes 0x1, so the restart is never taken,
       coverage misses it and a mutant that drops it survives. A write of 0x3 would also break the
       bench's counter bounds, which count from the core reset
     - serious
     - a bench patch in ``eco/`` with restart runs: sustained workload, copy-edge events, saturated
       counters, bit 1 alone, and both resets in each cycle of the handshake
     - the ECO's bench run ``restart`` (100% line and branch coverage of the patched RTL); five of
       seven bad RTL copies fail it, and the two that pass clear the restart bit on ``hresetn``, which
       cannot show at the stated clocks (plan, ECO 1, Crossing)
   * - E3
     - ``UNDERRUN`` counts slots, up to one a cycle. A stalled frame of 2,047 CUs gives 184,050
       underruns, so the counter saturates 62 us into a 576 us superframe and once-a-superframe
       snapshots still lose counts
     - serious
     - the counter width is the customer's and stays. The interface states that a snapshot of 0xFFFF
       means at least that many events, that only ``UNDERRUN`` can saturate in one superframe with
       anchors on time, and that exact underrun counts need a snapshot every 65,535 cycles
     - interface specification, Restart with the snapshot; the limit is in the integration notes
   * - E4
     - Events were placed against the copy edge, which no port shows, so an event 11 ns after the
       write's address phase could belong to either snapshot and the text gave neither outcome
     - minor
     - the interface gives the window: in this snapshot up to the address phase, in the next after the
       write's last cycle, exactly one of them in between
     - bench restart runs, which bound each counter by that window
   * - E5
     - The interface still said counters are cleared only by the core reset, and that after a cut
       ``SNAPSHOT`` with restart the counters "read 0", while a read returns the snapshot bank. The
       plan's Crossings section left out the new bit, and its ``hresetn`` argument (4 ns against up to
       3.8 ns) was too thin
     - minor
     - text corrected; the bit is listed under Crossings; the argument now rests on the 8 ns before the
       hclk register can change after an ``hresetn``
     - interface and plan text
   * - E6
     - The ``nets_rerouted`` target of 4,000 was below its own derivation (4,061 before any repair or
       control net)
     - minor
     - the target is set from the counts of the first ECO trial (the plan, ECO 1, Targets)
     - the ECO sign-off's frozen figures against the goals


Review of ECO 2
---------------

ECO 2 keeps a frame at the head of the queue when an early anchor's header lands on its first slot,
and ends a frame at the next ``in_sof`` whether or not that frame's descriptor has arrived (the plan,
ECO 2). A reader who had no part in the change read the plan's ECO 2 section and the interface
specification against the requirements. Anchors from two cycles before to one after a decided
frame's first slot, dummy frames, drops, multi-CU frames across a pilot CU, back-to-back anchors, the
core reset, short frames of odd and even length, long and dropped frames, a frame closed by an anchor
while its end was pending, ``word_space`` low at the ``in_sof``, and the next descriptor before, with
or after the ``in_sof`` gave no fault. The findings, two of which the RTL answers as it stands:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A frame of two CUs whose first slot the header replaces: if the cut also flushed the prefetcher
       and the read buffer as release 1.3's close does, the frame would restart with none of its
       words in the buffer and send 180 underruns
     - serious
     - none needed: the cut in the ``starting`` cycle closes no entry, so the prefetcher is never told,
       the buffer keeps the frame's words tagged with its sequence number, and ``played_count`` did
       not move. The plan now says so
     - bench run ``anchors``: the frame is sent in the new superframe's first data CU with no underrun
   * - H2
     - A short frame with ``DESC_DEPTH`` - 1 dummy descriptors behind it: if the prefetcher left a frame
       only by jumping to the next start word, the frame's entry would never be freed
     - serious
     - none needed: the prefetcher leaves a complete frame at its end word with an end marker and
       passes dummy entries without a start word. The plan now says so
     - bench run ``integrity``: the short frame, seven dummy CUs and the next frame, in that order
   * - H3
     - An anchor one cycle before the first slot puts ``cut`` in the ``start_frame`` cycle. The plan did
       not say how ``starting`` is loaded, nor that the previous frame's close is never in the
       ``starting`` cycle
     - moderate
     - the plan gives ``starting`` as ``start_frame & ~cut & head_valid`` and the close term, and shows
       that no decision is taken at an anchor's edge
     - bench run ``anchors`` with the header one edge before, on and one edge after the first slot
   * - H4
     - The clock tree stage copies a clock gate into each other region of its registers on the same
       enable net (beam 3's eight end gates have copies in the channel). Moving only the gate's enable
       leaves the copies on the old cone, which is then kept, and their registers load under the old
       condition
     - moderate
     - the ECO script moves every copy's enable with its gate's and reports the count (8)
     - the ECO sign-off's equivalence check on the final database
   * - H5
     - The plan counted two new registers where each beam has two (16), and claimed a growth of eight
       chains that it did not derive
     - minor
     - text corrected. Chain lengths are taken from the stitched database by the scan check
     - the own scan shift simulation on the ECO's database
   * - H6
     - The plan named no test of either fault, and release 1.3 passed its bench with both
     - minor
     - a bench patch in ``eco/eco2/`` adds both cases, and the plan says why the reference model is
       unchanged
     - bench runs ``anchors`` and ``integrity`` fail on release 1.3 and pass on release 1.4
