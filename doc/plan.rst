Bowfin-SFA plan
===============

Bowfin-SFA sits in a precoding satellite gateway modulator, one block for each cluster of eight spot
beams. The mapper hands it each beam's physical-layer frames, whose lengths follow their modcods. The
precoder behind it needs every beam's DVB-S2X superframe to start on the same symbol, with the same
pilot positions and the same scrambling phase. The block does that by running one common
capacity-unit (CU) counter for all beams and fitting each beam's frames into the data CUs of that
common grid. Where a frame does not fit, or has not arrived, the beam sends a dummy CU instead.

The block is one flat level, ``bowfin_sfa``, in ASAP7, with the core clock at 1.0625 GHz (941 ps).
From the first anchor on every lane sends one symbol per cycle, so the eight lanes carry 8.5 Gsym/s.
What is seen at the ports and registers, with every rule needed to verify it, is in the interface
specification. This plan explains how the block does it and why it is built
that way.

Data flow
---------

Each beam has its own path from west to east::

   mapper -> beam_input -> frame_queue (SRAM) -> beam_insert -> lane_out -> precoder
                               ^                      ^
                               |                      |
                          sf_scheduler (common CU grid, fit decision per beam)

``ahb_regs`` on the north edge holds the configuration and the counters and is the only unit on hclk.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - unit
     - copies
     - contents
   * - ``beam_input``
     - 8
     - registered valid/ready symbol port with a two-entry skid buffer, symbol pairing into 64-bit
       words, start-of-frame tracking against the descriptor length, descriptor queue in flops
       (``DESC_DEPTH`` entries of length and dummy flag)
   * - ``frame_queue``
     - 8
     - one ``fakeregfile_128x64`` behind ``sram_2p_128x64``, write staging, pointers and occupancy,
       frame start words, a prefetch buffer after the read register, the slot reader
   * - ``sf_scheduler``
     - 1
     - header, CU and pilot counters, data CUs left, anchor handling, the fit-and-advance decision
       for all beams with one registered copy of the decision per beam
   * - ``beam_insert``
     - 8
     - start, format, pilot and dummy symbols, Gold scrambler, rotation with saturation, source select
   * - ``lane_out``
     - 8
     - lane output registers and the forwarded clock cell, on one leaf of the clock tree
   * - ``ahb_regs``
     - 1
     - AHB-Lite slave, configuration registers, transfer, pending and active banks, counters and their
       snapshot bank, every crossing between hclk and core_clk

Superframe grid
---------------

The scheduler counts the 720 header symbols and then ``SF_CUS`` CUs of 90 symbols, and marks every
(P + 1)-th CU as a pilot CU for ``PILOT_SPACING`` = P. It sends every beam the same slot in every cycle:
a header symbol with its index, a pilot symbol with its index, or a data CU slot. The beams can
therefore never drift apart. The only per-beam choice is what a data CU carries.

At the reset configuration a superframe is 720 + 6798 x 90 = 612,540 symbols, or 576.5 us at
941 ps. There are floor(6798 / 17) = 399 pilot CUs and 6399 data CUs.

Fit-and-advance decision
~~~~~~~~~~~~~~~~~~~~~~~~

Before each data CU every beam at a frame boundary looks at the head of its descriptor queue. It
starts the frame if it fits in the data CUs left before the next anchor and either is a dummy frame
or has enough symbols queued: min(180, 90 L), or all of them, which the queue knows once the next
frame's ``in_sof`` has arrived. Otherwise it sends a dummy CU. The threshold of 180 symbols (two CUs)
lets the mapper stall for up to 180 cycles inside a frame without an underrun, because the queue
then drains no faster than the mapper fills it. With 256 symbols in the queue, 76 are left for the
next frame to start filling before the current one drains.

The decision is taken in the last cycle of the CU before, from registered inputs, and is registered
again next to each beam's queue controller and insertion unit. Nothing else fans out to all eight
beams in one cycle. The queue controller pops its prefetch buffer, never the SRAM, so the SRAM's read
latency is off the decision path.

A descriptor that can never be placed (L = 0, or L greater than all data CUs of a superframe) is
dropped when it reaches the head of the queue, and its symbols are discarded.

Frame integrity
~~~~~~~~~~~~~~~

The lanes must follow the descriptors even when the mapper's frames do not. Every frame therefore
keeps its own start word in the queue, and a started frame always takes exactly 90 L slots:

* a slot whose symbol is late (underrun) gets a dummy symbol, and the late symbol is dropped when it
  arrives, so later symbols keep their own slots;
* a frame that ends early (short) is padded with dummy symbols;
* at the end of its slots the reader jumps to the next frame's start word, so a long frame's extra
  symbols, and any leftovers after an underrun, are skipped;
* the prefetcher counts the frame's remaining slots and jumps to the next frame's start word as soon
  as it has fetched enough, so the next frame's first words are ready at the boundary even after an
  underrun.

The input stage drops symbols beyond the descriptor's 90 L up to the next ``in_sof``, symbols of a
frame that the reader has already closed, and symbols with no open frame. A core reset clears every
queue. The mapper restarts both of its channels with the reset, so the first ``in_sof`` after it
belongs to the first descriptor after it.

Pipeline
~~~~~~~~

Each beam's path, from the west pins:

* ``beam_input`` registers the descriptor port and writes the queue entry on the next edge. Symbols
  enter a two-entry skid buffer straight from the pins, so ``in_ready`` comes from a register. One
  cycle of pairing logic then forms a 64-bit word (symbol 2k in bits 31:0, 2k+1 in bits 63:32). Every
  frame starts on a new word, and an odd last symbol leaves bits 63:32 at zero, never sent.
* Each descriptor entry also keeps its frame's start and end words and symbol count, so the queue
  needs no separate start FIFO. An entry is freed once the reader has closed the frame and the input
  and the prefetcher have passed it, which is why ``desc_ready`` can fall before ``DESC_DEPTH``
  frames wait to start.
* ``frame_queue`` stages the word and writes the SRAM on the next edge. A word can be read two edges
  after its write. The prefetcher issues reads into the macro's read register and then a four-entry
  circular prefetch buffer, each entry tagged with its frame and position. It counts the frame's
  remaining slots and moves to the next frame's start word once it has fetched enough.
* The reader compares the head of the prefetch buffer with the slot that is due and registers the
  symbol, or the dummy flag, in step with the slot stream that ``beam_insert`` gets. A symbol is
  handed over only in a data slot of a playing frame with symbols, up to the frame's end. Every
  other slot (header, pilot, dummy CU, dummy frame, short-frame padding), and every underrun, gets
  the dummy flag with a zero symbol.
* ``sf_scheduler`` keeps one set of counters. It takes the decision when the counters stand at symbol
  88 of a CU (or header symbol 718), registers it once per beam, and ``frame_queue`` applies it on the
  edge before the data CU's first slot. A registered copy of the slot stream goes to each beam's
  queue, and a second copy, one cycle later, to each beam's ``beam_insert``.
* ``beam_insert`` decodes the slot into its first register, forms the field bit and the rotation in
  its second and selects the output into its third. ``lane_out`` adds the lane register.

The anchor travels: pin register at c+1, counters and the queues' slot copies at c+2, the insertion
units' slot copy at c+3, ``beam_insert`` at c+4 to c+6, and the lane register at c+7. ``sf_start`` is
registered at c+3 and taken by ``ahb_regs`` at c+4, which is h-3 for a header at h = c+7, so the last
symbols of the old superframe keep the old configuration.

Anchor
~~~~~~

The anchor register sits at the south pin. Its rising edge reaches the lanes in seven cycles: the
input register, the scheduler's counters, the slot copies, the insertion unit's three stages and the
lane register. An anchor that does not fall on the natural end of the superframe restarts it (early anchor). A
superframe that ends with no anchor restarts by itself (missed anchor). Both are counted.

Memories
--------

Each beam has one ``fakeregfile_128x64``, a two-port 128 x 64 register file of 8.36 by 33.6 um with
separate read and write clocks, both on core_clk. Its 210 signal pins are on M4 along one 33.6 um
edge, and it blocks M1 to M4. A word holds two symbols, so each port runs at half rate at most. The
write mask is tied high. Its Liberty is typical only (218 ps clock to read data, 50 ps setup and
hold), so sign-off adds a 10% derate, and figures that rest on it are estimates. The platform's
Verilog model has other ports than its LEF and Liberty, so the project has its own model. A read and a
write of the same word in one cycle never happen, because the reader only reads words written at
least two cycles before, and an assertion in ``frame_queue`` checks it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 10 36

   * - clock
     - source
     - period
     - mode
     - notes
   * - ``core_clk``
     - port, chip PLL
     - 941 ps
     - func
     - every beam unit and the SRAMs
   * - ``fwd_clk0`` to ``fwd_clk7``
     - generated on ports ``fwd_clk[7:0]``, divide by 1 from core_clk
     - 941 ps
     - func
     - one per lane, edge aligned with its data
   * - ``hclk``
     - port
     - 4 ns
     - func
     - ``ahb_regs`` only, asynchronous to core_clk
   * - ``scan_clk``
     - port
     - 10 ns
     - shift
     - replaces core_clk and hclk through ``clock_mux`` when ``scan_mode`` is 1

The modes are ``func`` (``scan_mode`` 0, ``scan_en`` 0) and ``shift`` (``scan_mode`` 1, ``scan_en`` 1).
The forwarded clocks carry 5 ps of uncertainty instead of 28, because a lane's clock and data leave
on the same source edge and share its jitter.

``core_rst_n`` passes through a two-stage synchronizer on core_clk, for assertion and release alike.
Asserting it asynchronously would let ``lane_valid`` and the readies fall at any phase of the cycle,
inside the precoder's or the mapper's sampling window. The synchronized reset forces ``in_ready`` and
``desc_ready`` low through a gate, an ordinary core_clk path. It reaches the rest of the core through
one ``reset_stage`` register for each unit: the input stage, the frame queue and the output (insertion
and lane) of each beam, the scheduler and the register slave's core side. Each of these 26 registers
is placed among its loads, and every core register is cleared one edge after the synchronized reset,
on the fourth edge after ``core_rst_n`` falls. The synchronizer's own net then reaches the 26 reset
registers, with a whole cycle, and the 16 ready gates along the west edge, with the 301 ps that the
mapper's output budget leaves. The scheduler's reset register also reaches the anchor register at the
south pin and the scheduler's per-beam decision copies, which stand by their beams. That net crosses
half the die, but it has a few hundred loads and a whole cycle. ``lane_valid`` is cleared only through the D input of its lane register, so
the lane pins have no gate after their registers. ``hresetn`` is released synchronously to hclk, as AHB
requires, so it is used directly as the hclk domain's synchronous reset and a transfer in the first
cycle after it is taken. Every clock gate's enable includes its domain's reset, so gated registers do
reset. A reset of one domain alone leaves the other running.

The minimum core reset is 16 core_clk cycles. It covers the two synchronizer stages and three hclk
edges, so the hclk side always sees the core in reset and can end a held transfer and re-apply the
configuration afterwards.

Crossings
~~~~~~~~~

All crossings pass through the ``sync_2ff`` wrapper.

* Configuration, hclk to core. An apply first copies the hclk registers into a transfer bank, which
  has no reset and holds still until the core has copied it, then raises a four-phase request. The
  core copies the transfer bank into its pending bank and acknowledges, and the pending bank becomes
  active at the next superframe start. A write of a configuration register during the copy cannot
  happen, because the ``APPLY`` write is held in wait states. The automatic apply after a core reset
  uses the same bank, so software writes during it cannot reach the copy either.
* Counters, core to hclk. A snapshot request copies every counter into the snapshot bank on one
  core edge, and the hclk side reads it once the acknowledge has returned.
* Core reset state into hclk, for ``STATUS`` and to end held transfers.
* From release 1.3 (ECO 1), the restart bit of ``SNAPSHOT``, hclk to core. It is held like the transfer
  bank and taken by one core register while the synchronized snapshot request is low (see ECO 1).

The anchor is synchronous to core_clk and is not a crossing.

Test
~~~~

Full scan: every flop except those of the core reset synchronizer is replaced by a scan flop, in 16
chains (``scan_in[15:0]``, ``scan_out[15:0]``), 15 on the core_clk tree and one on the hclk tree, so no
lock-up latch is needed. No chain ends on a synchronizer's first stage. Clock gates are ASAP7 ``ICGx*``
cells behind ``clock_gate``, sized to their group, with the test enable on ``scan_en``. ASAP7 scan
flops have no asynchronous reset, so every flop uses a synchronous reset.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesized area: 7,150 um2 of standard cells and
8 x 8.36 x 33.6 = 2,247 um2 of SRAM, 9,397 um2 in all. At the specification's 52% starting utilization
the core needs 18,070 um2, which at 1.4 tall to 1 wide is 113.7 by 159.1 um. Rows are 0.27 um and M4
tracks 0.144 um apart, so core edges go on a 2.16 um grid that holds whole rows, sites and tracks.
That gives a core of 114.48 by 159.84 um and, with a 2.16 um margin for the pins and the tap cells,
a die of 118.80 by 164.16 um (19,502 um2), at 51.4% starting utilization. The reset registers added
after freeze (26 flops) change none of these figures.

Each SRAM is 33.6 um tall, and its M4 pins stay on the track grid only if it sits on the 2.16 um
grid. Over an SRAM only M6 runs east to west (M5 and M7 are vertical, and the macro blocks M1 to
M4), so in release 1.1, where stacked SRAMs stood 0.96 um apart, a column of four was a wall of
139 um with M6 as its only way across. The routed release 1.1 database (clean-19) shows how much
crosses it:

.. list-table::
   :header-rows: 1

   * - nets across
     - column A, signal / clock
     - column B, signal / clock
   * - over the SRAM of row 0 (beams 0 and 1), on M6
     - 137 / 5
     - 121 / 19
   * - over row 1 (beams 2 and 3)
     - 186 / 4
     - 140 / 21
   * - over row 2 (beams 4 and 5)
     - 164 / 16
     - 120 / 20
   * - over row 3 (beams 6 and 7)
     - 126 / 19
     - 137 / 11
   * - through the three 0.96 um gaps
     - 63 / 8
     - 69 / 9
   * - round the north and south ends
     - 144 / 11
     - 47 / 1

Clock nets that had pins on both sides of a column ran round its end rather than over the crowded
M6, up to three times their span, and they set release 1.1's worst clock slew and latest registers.
Stacked SRAMs therefore stand 5.28 um apart (a pitch of 38.88 um, the first on the grid that leaves
5 um), and no row runs between them. Such a crossing has about 110 M4 and 140 M2 tracks besides
its M6, enough for the busiest row's 190 nets without the M6 over the SRAMs. The column is 3 x 38.88
+ 33.6 = 150.24 um and stands centred in the core, 4.32 um above its bottom edge and 5.28 um below
its top edge. Rows are cut for half a crossing beyond every SRAM, so the ends keep 2.6 to 2.9 um
free of cells, about half a gap, with rows beyond that. The script ``flow/scripts/column_demand.tcl`` counts these nets
on a routed database.

The register slave's north band no longer spans the core over the columns, because the column tops
now reach into it. It fills the 93.76 um beside the columns at the density of the rest of the core,
967 / 7,150 of the free area, which makes it 21.60 um deep, and the beam stripes below it run from
2.16 to 140.40 um.

The data flows west to east in eight horizontal stripes, beam 0 at the top, and from west to east
the bands are:

#. the eight ``beam_input`` units, each beside its pins, because only 301 ps of the cycle remain
   after the mapper's 612 ps;
#. SRAM column A (beams 0, 2, 4, 6), orientation MY, pins facing east;
#. the central channel, with the eight queue controllers each beside its SRAM's pin edge and
   ``sf_scheduler`` at its centre;
#. SRAM column B (beams 1, 3, 5, 7), orientation R0, pins facing west into the same channel;
#. the eight ``beam_insert`` and ``lane_out`` units, each beside its lane's pins.

SRAM row k holds beams 2k and 2k+1. Because the column is centred in the core and the stripes end
at the north band, the rows stand 3.8 um (row 3) to 16.8 um (row 0) higher than their stripe
pairs, and row 0 reaches 16.3 um into the register band. Write data crosses column A and read data crosses column B.
The channel is sized for the controllers and up to eight hold buffers on each SRAM input.

The bands set the columns' places, and the placer keeps to them only loosely. In clean-19 about half
of each even beam's frame queue stood west of column A, since the channel also held the odd beams'
input stages. We tried holding every unit in its band with placement regions on the new columns
(trial-21). Every register then stood in its band, but column A carried 2,114 nets instead of 849,
because the interface from an input stage to its queue is about 200 signals a beam, and the clock
tree came out far worse at global route (a clock slew of 167 ps at TT against 78 ps in clean-19).
With the crossings alone and the placer left free (trial-24) the slew was 54 ps. The flow
therefore holds the columns, crossings and keep-outs, and the floorplan check reports for each unit
how many of its registers stand outside its band.

Pins: the west edge carries each beam's symbol and descriptor ports in its stripe, beam 0 at the top.
The east edge carries each lane's 34 data pins and its ``fwd_clk`` together, lane 0 at the top, with
``core_clk`` and ``scan_clk`` at mid-height between lanes 3 and 4. AHB is on the north edge.
``core_rst_n``, ``anchor`` and the scan ports are on the south edge, and the anchor register sits at its
pin.

The scripts find macros, pins and instances by query and place them from these rules.

Power grid
----------

The grid is M1 rails, M5 and M6 straps (the M5 straps also cross each SRAM's M4 supply pins) and a
mesh on M7 to M9. The block's supply pins are its top straps. Signal routing stays on M1 to M7. Static
IR drop must stay within 2.5% of each rail at SS, counting 3.5 mW for each SRAM (an estimate).

The SRAMs set the grid. The supply analysis draws each macro's current at its centre and spreads it
along the M4 bars to the nearest M5 straps, and from there through single vias to M6. With M5 pairs
every 5.4 um and M6 every 10.8 um the drop at the SRAMs was 4.95% (route-03). The grid therefore has
0.216 um M5 pairs every 2.7 um, placed so that a pair straddles the centre of each SRAM column, and
M6 pairs every 3.6 um. On the placed trial this brought the drop to 2.0% with the same currents,
against 2.56% with 0.12 um M5 straps and M6 every 5.4 um. The M5 straps take about 19% of the M5
tracks and the M6 straps about 19% of M6.

Clock tree
----------

core_clk enters through a BUFx16f beside the east pin, at mid-height, so the lanes are the nearest
sinks. The tree builder moves the scan clock mux to the middle of its sinks, and that buffer drives
the 60 um to it. Insertion delay counts from the buffer's input, and the 350 ps limit applies at every
core_clk sink and at the ``fwd_clk`` pins. A lane's
forwarded clock leaves its lane's leaf through a clock buffer and then the same kind of output buffer
as the data, so that its path repeats the data's clock to output. Lane leaves are therefore the
earliest sinks (about 255 ps at SS from the port buffer's input in trial-28), so that the forwarded
clocks reach their pins within 350 ps, and every other sink stays within 80 ps of them. Every other port register (west inputs and readies,
anchor) stays within 25 ps of the mean arrival, on leaves of equal depth. SRAM clock pins stay within
40 ps of their staging and pointer registers, so that hold repair at the SRAM inputs stays small. The
tree uses LVT or SLVT buffers on M5 to M7. hclk has its own small tree in the north band.

The tree builder does not know these rules, so three groups of sinks come off the tree before it is
built and go back on afterwards:

* Each lane's 34 registers and its forwarded clock buffer share one leaf buffer. The eight lane
  buffers hang on two trunk buffers, one for the northern and one for the southern four lanes, which
  branch off the chain of single buffers between the clock mux and the register tree's root, with two
  repeaters on the 90 um between that chain and each trunk. The lane registers are aimed 58 ps before
  the latest register at the placement estimate, but no later than 254 ps after the port buffer's
  input, and each lane buffer is sized (BUFx16f down to BUFx6f) to meet that without passing the
  second figure. With the crossings the register tree's latest sink moved 10 ps later, so the second
  figure now sets the lanes, and routed, the forwarded clocks followed their leaves by up to 98 ps.
  The lane trim after routing therefore keeps every forwarded clock at 346 ps or less where a
  flavour choice allows it, and otherwise takes the earliest (lane 0 at 346.8 ps in trial-28). One leaf a lane removes the
  spread between the lane's registers (12 ps in route-03, where they sat on five leaves).
* Each SRAM gets a buffer beside its clock pins, on the side that the pins face. It is fed from an
  ungated tree net within 40 um (the clock-gate tree's delay nets included) whose driver's arrival,
  plus about 35 ps for the buffer and the pins, comes nearest to the middle of the arrivals of the
  registers that drive the SRAM's inputs, and whose net would not then cross a column. Of the eight
  best such nets the first that keeps the pins within 35 ps of every input register and no later
  than the latest register is taken, and failing that the one that comes nearest to 35 ps. In
  route-03 the buffer stood 34 um from the pins and the slew at the pins was 97 ps at TT.
* The lane registers, the inverters after their QN outputs and the data port buffers are SLVT. On
  the clock side an LVT clock buffer and an LVT port buffer frame SLVT delay cells, which balance the
  lane at SS from the placement estimate. After routing a trim picks LVT or SLVT for each cell of the
  forwarded clock path from extracted parasitics, so as to centre each lane in its window. The flavors
  share one layout, so the routing stays as it is.

Clock regions
~~~~~~~~~~~~~

A clock net with pins west and east of an SRAM column, within its height, runs across the column on
M6 or round its end. The columns divide the core into three clock regions: the west band, the
channel between the columns, and the east band. The tree builder clusters sinks by distance and does
not see the columns, so the flow keeps each clock net of its own within a region in three steps:

* Before the tree, a clock gate whose registers stand in more than one region gets a copy in each
  other region, beside its registers there, with the same clock, enable and test enable inputs. A
  copy is the same gate, so equivalence holds, and only the enable net crosses the column. Every
  register counts, whatever its height: in trial-28 the registers below a column's foot stayed on
  the first gate and took its tree across the column. A gate with none of its registers in its own
  region moves to the region that holds most of them. On trial-26's placement 55 gates are copied,
  most of them the prefetch buffers of the beams whose queues the placer spread across a column.
* After the tree, every load of a tree net on the far side of a column from the net's driver moves
  to a net on its own side under the same clock gate, or under the clock mux where the first net has
  no gate, whose driver arrives within 5 ps of the first net's at the placement estimate and stands
  within 40 um of the load, and which takes at most two loads more than it had (14 at most). The
  register tree and the clock-gate tree both hang from the clock mux, so loads move between them,
  and moved branches end up one or two buffers shallower or deeper than their neighbours (design
  review, G2). A net whose loads all stand across the column has its driver moved to them instead.
* A net still across a column gives its far loads to a copy of its driver, fed from the driver's own
  input and standing on the driver's side at the mouth of the crossing nearest to them. The copy's
  net (``clock_trunk_<driver>_<n>``) runs between two SRAMs of the column and is one of the flow's
  own trunks, and the far loads keep their depth in the tree. The nets are taken top down. On the
  release placement this leaves ten trunks: the two level-1 branches of each tree, four level-3
  branches of the clock-gate tree, one level-5 branch and one leaf. A trunk may carry a single load,
  and one copy can feed another through the same crossing and back (design review, G1).

The stage prints the nets that it split which are still across a column. The own clock report lists
every clock net with pins on both sides of a column, with its wire length against its span, and
fails on any that is not one of the flow's trunks (``clock_trunk_*``, the port buffer's wire and the
lane feeds), and on a ``clock_trunk_*`` net with a routed segment over an SRAM.

We first tried to build the top of the tree by hand, with a trunk buffer for each region's sinks at
the mouth of a crossing, below which the tree builder built each region's tree (trial-23 on
trial-21's placement, trial-30 on the release placement). The builder then built a tree of its own
to the trunk buffers, as it does to any sink, and balanced every branch to the latest: the latest
register came 48 ps (trial-23) and 96 ps (trial-30) later than with one tree. Splitting the
builder's own tree after the fact keeps its balance far better (trial-39 at global route: 72.1 ps of
spread at SS against release 1.2's 71.9 ps before the split).

Port registers
~~~~~~~~~~~~~~

After the lanes are hung, an ungated port register more than 15 ps from the mean register arrival
moves to the ungated leaf within 20 um, on its own side of every column, whose sinks come nearest
the mean, if that leaf is within 10 ps of it and 6 ps nearer than its own. The arrivals for this step
come from the platform's wire parasitics for the clock too, which read a long clock wire as slower
than the tree's M5 estimate does. In trial-28 that estimate read the leaf of beam 7's two port
registers 14.0 ps after the mean, and routed it was 25.6 ps; in trial-35 the platform's estimate read
them at +23.3 ps, on a leaf 32 um from its feed.

Most port registers (the input stages' ``main_data`` and ``skid_data``, 528 of 666) stand behind
their input stage's clock gates, and this step passes over them. The own clock report holds all of
them to 25 ps. The architecture also asks for leaves of equal depth, which neither the flow nor the
report holds: a gated port register sits below its clock gate at another depth than an ungated one
(in clean-23 as well), and the report judges arrival only.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - setup at SS
     - 941 ps less 28 ps uncertainty, 5% OCV on launch and capture paths
   * - hold
     - 8 ps uncertainty, at SS and FF
   * - SRAM read
     - 218 ps typical plus 10% derate, about 240 ps, into a register in the channel
   * - SRAM inputs
     - 55 ps setup and hold after derate, about 30 ps of hold buffering at FF with no skew
   * - west input to first register
     - 941 - 612 - 28 = 301 ps
   * - anchor to first register
     - 941 - 380 - 28 = 533 ps
   * - AHB inside the block
     - 4000 - 1800 - 28 = 2172 ps
   * - lane pins
     - data within 35 ps of the lane's forwarded clock edge at SS and FF, 5 ps uncertainty and 5% OCV
       below the shared leaf
   * - cell flavours
     - SLVT at most 28% of cells, LVT unrestricted

The specification gives the west inputs no minimum input delay, so the constraints set it to 0,
counted like the maximum from the mean register arrival. Hold then compares the mean's early arrival with the capturing register's late
one, and OCV over the whole tree puts about 47 ps between them at SS and 28 ps at FF, plus the 8 ps
of uncertainty. A port-to-register path is about 25 ps at FF, so most west inputs need one hold cell,
which FF asks for (455 of them in clean-19). At SS such a cell takes about 80 ps of the 301 ps. The
hold repair after the tree therefore leaves each path 15 ps of setup, and the global-route repair
leaves the inputs alone, because it counted their budgets from a register picked before the routes
existed and put 133 more hold cells on west inputs in clean-19 that the extracted design did not need.
The routed hold ECO, which reads the constraints after extraction as sign-off does, fixes what is
left.

Size
----

``DESC_DEPTH`` is the size parameter (planned 16, 8 to 24 allowed). Hold buffers at the SRAM inputs,
scan hold repair and the clock tree add several thousand cells after synthesis, so the depth is set
once, from the placed count of the first trial, to bring the placed count nearest 49,000. Throughput
does not depend on it.

RTL freeze
----------

The RTL (``rtl/`` and the SRAM model in ``sim/``) is frozen as it stands after the change that moved
``discarding`` ahead of its first use in ``beam_input``. At freeze the bench passes all 11 runs on the
RTL, and in clean-06 (``make signoff`` from a clean checkout) also on the synthesized and the routed
netlist from three random starts and from all ones, with 100% line and branch coverage and 28 of 30
mutants caught. From here every RTL change is listed below with its reason, and coverage and
mutants run in CI on every landing.

Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - Core reset distribution: one ``reset_stage`` register for each unit between the reset
       synchronizer and the unit's synchronous resets. Core registers clear, and the readies can rise,
       one edge later than before.
     - In clean-08 the synchronized reset drove about 15,000 synchronous resets through an eight-stage
       buffer tree, arrived at 1,093 ps, and missed setup at SS by 21.5 ps on 33 clock-gate enables of
       the event counters. With a register per unit the synchronizer's net has 26 reset registers and
       16 ready gates as loads, and each unit's net serves that unit alone.

ECO 1 (release 1.3) changes ``ahb_regs.sv``, and ECO 2 (release 1.4) ``beam_input.sv`` and
``frame_queue.sv``, through patches outside ``rtl/`` (see the ECO sections below), so the frozen RTL
builds release 1.2 as before.

ECO 1: counters restarted by SNAPSHOT
-------------------------------------

Release 1.3 adds one function to release 1.2 as an engineering change order (ECO) on its routed
database. Software reads the counters once a superframe, and a busy beam's counter saturates at
0xFFFF between core resets, so successive snapshots lose counts. A ``SNAPSHOT`` write with bits 0 and
1 set now copies every counter into the snapshot bank and restarts every counter on the same core_clk
edge. The interface specification gives the behaviour (Counters and snapshot, Restart with the
snapshot, and Where requests meet). The RTL, the reference model and the bench of release 1.2 stay as
they are, so that make still builds release 1.2's database. The change is a patch in ``eco/`` that
make applies to a copy, and the ECO is a script on release 1.2's final database.

Logic
~~~~~

The hclk side gets one register, ``snapshot_restart``. It takes ``hwdata[1]`` in the data phase of a
``SNAPSHOT`` write with bit 0 set, the same cycle in which the write is taken and held, and keeps it
until the next such write. The core side gets one register, ``snapshot_restart_core``, which takes
``snapshot_restart`` on every core_clk edge while the synchronized snapshot request is low and holds
while it is high. The restart is then

``counter_restart = snapshot_copy & snapshot_restart_core``

where ``snapshot_copy`` is release 1.2's one-cycle copy strobe, which already loads the snapshot bank.
Each counter's clock gate is also enabled by ``counter_restart``, and the counter's next value becomes
``{15'd0, event}`` in that cycle. The core reset keeps priority over both. A saturated counter holds
its clock gate closed for events, but the restart opens it, so it restarts too.

Crossing
~~~~~~~~

The restart bit crosses like the transfer bank, into a single core register. The hclk register is
loaded in the cycle in which the write is taken, and the request rises one hclk cycle later. The core
register's last load before a copy comes on the edge at which the synchronized request rises, at
least 4 ns after the hclk register changed, so it takes a settled value. A load that catches the bit
as it changes is overwritten before the request can arrive. The bit then holds for the whole handshake,
because the next ``SNAPSHOT`` write can only be taken once this one has ended, and that needs the
acknowledge. Neither register has a reset, since every request is preceded by a load of both. After an
``hresetn`` the hclk register can change at the earliest on the second hclk edge after the reset edge
(8 ns), at the end of a write taken in the first cycle after the reset, and by then the core has long
seen the request fall. The copy strobe and the core register are single core_clk signals, so every
counter restarts on the copy edge or none does. A core reset clears every counter anyway, whether or
not the copy came first.

A direct path from the hclk register to the 595 counter endpoints would have been timed in shift mode,
where scan_clk drives both trees and their difference (about 110 ps in route-03) becomes hold skew.
In release 1.2's first runs the transfer bank's 233 such endpoints missed hold by 51 ps in shift mode
before repair. With the core register, one endpoint crosses.

In the constraints the crossing falls under the existing bound of one core_clk period (941 ps) from
hclk to core_clk with the clock latencies left out. Sign-off lists it as a qualified crossing into
``snapshot_restart_core``, gated by the snapshot request.

Timing
~~~~~~

``counter_restart`` starts at four core_clk registers (the synchronized request, ``snapshot_armed``,
``snapshot_acknowledge`` and ``snapshot_restart_core``) and ends at 35 clock-gate enables and the D
inputs of the 560 counter bits. The 35 counters and their gates stand in the register band north of
the channel, about 30 um wide and 64 um tall (x 50 to 80 um, y 97 to 161 um in release 1.2). A buffer
tree of three levels covers that from the snapshot registers at the band's north end in about 150 ps
at SS, and the clock-gate enable then needs about 60 ps of setup, so the path fits in the 941 ps cycle
with several hundred picoseconds to spare. The enable path in release 1.2 also had room, because the
counter events are registered and the saturation compare is four levels. Hold on the new paths is
short register-to-register logic in one clock region and is repaired where it misses, in both modes.

Cells and placement
~~~~~~~~~~~~~~~~~~~

The ECO script synthesizes the patched RTL with the block's own synthesis settings. The changed
registers are the 560 counter bits, whose next value changed, the enables of the 35 counter clock
gates, and the two new registers. The script copies their fan-in cones from the new netlist into the
database, back to registers, ports and the kept wrappers (clock gates, synchronizers, reset stages),
whose names are the same in both. It then disconnects the old cones and removes each old gate that no
longer drives anything. Every other cell stays in its place and keeps its connections.

The new cells are placed at the mean of the release cells that they connect to and legalized with
every cell of release 1.2 locked. The filler cells are removed before and put back after. The
counters' region had 698 um2 of filler out of 1,940 um2 in release 1.2, and the old cones free about
the same area as the new ones take.

Each new register becomes a scan flop (``SDFHx1``) on the clock leaf of the nearest ungated register
of its clock, and it is put into that register's chain right after it, ahead of any buffers of the
link to the next bit, which were sized for that bit's clock. The chain grows by one bit.

Targets
~~~~~~~

The patched RTL synthesizes to 50,031 cells against 49,940 for release 1.2 (91 more). Its cones of
the changed registers hold 1,915 cells, 82 of them buffers, and the cones that they replace in
release 1.2's final database hold 1,554 cells that serve nothing else (the counters' output inverters
and the reset buffers serve the snapshot bank and other units too, and stay). The timing repair on the
new nets and the hold repair on the new paths add buffers. The nets that the router must route again
are the new cones' nets (about 1,915, one for each new cell, and more for repair), the 616 nets of
registers and ports that feed the new cones, the 597 nets that lose a changed pin, the new registers'
clock, scan and enable links, and the nets of the 1,554 removed cells, about 4,700 in all. The router
also rips up some neighbours. The ECO's own targets, which its sign-off configuration holds as goals,
are therefore:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - target
     - derivation
   * - ``cells_moved``
     - 0
     - no cell of release 1.2 moves
   * - ``cells_added``
     - at most 2,400
     - 1,915 cone cells and two registers, with a quarter on top for buffers and hold repair
   * - ``cells_removed``
     - at most 1,650
     - the 1,554 cells of the old cones and the buffers that only they used
   * - ``nets_rerouted``
     - at most 6,000
     - about 4,700 nets with a changed pin or a removed driver, with a quarter on top for
       neighbours that the router rips up

ECO 2: frame kept at an early anchor, frame end at the next in_sof
------------------------------------------------------------------

Release 1.4 mends two faults of releases 1.2 and 1.3 as a second ECO, on release 1.3's final
database. Neither changes a rule of the interface specification: both are places where the RTL broke
one. The RTL and the bench of release 1.3 stay as they are, and the change is a patch in
``eco/eco2/`` that make applies after ECO 1's.

Logic
~~~~~

**Early anchor on a frame's first slot.** The scheduler's decision reaches ``frame_queue`` as
``start_frame`` in the last slot before the CU, and the reader starts the frame on that edge. An
early anchor whose header begins exactly at the CU's first slot arrives as ``cut`` one cycle later, in
the slot that would have been the frame's first. Release 1.3 popped the head and counted the frame at
the start, so the cut then closed a frame that had sent nothing, and the frame was lost. The reader
now keeps a register, ``starting``, loaded with ``start_frame & ~cut & head_valid``, which is high in
the cycle of the frame's first slot. The head of the descriptor queue is popped, and a frame with
symbols counted in ``played_count``, only in that cycle and only without a cut. A cut in that cycle
ends the reader's frame but closes no entry (``close_frame`` is ``playing & ((cut & ~starting) |
frame_end)``), so the descriptor stays at the head and starts again at the new superframe's first
decision. The prefetcher is not told either: the entry is not closed, so it keeps the frame's words,
tagged with the frame's sequence number, and since ``played_count`` did not move, the reader takes
them at the restart. A cut one cycle later closes the frame as before, after its first slot. An
anchor one cycle earlier cannot meet a decision, because no decision is taken at an anchor's edge.
The frame before the starting one ends in the decision's cycle, so its close is never in the
``starting`` cycle. Dummy frames take the same path. A drop is applied as before, on the decision's
edge.

**Frame end known at the next in_sof.** The input stage marked a frame complete, and wrote its odd
last half word, only when the next frame's ``in_sof`` left the input stage, which needs that frame's
descriptor. A short frame then waited for the next descriptor before it could start, its missing
slots were counted as underruns, and with the descriptor queue full the beam stopped for good. The
input stage now keeps a register, ``receive_ended``, and ends the frame in the first cycle in which
the next ``in_sof`` waits in its main register (``frame_ending``). It marks the entry complete, writes
the half word if there is one, clears the pair register and sets ``receive_ended``. The next frame's
descriptor then takes the ``in_sof`` as before, and clears ``receive_ended``. When the descriptor is
already there, both happen in the same cycle, as in release 1.3.

Once a short frame is complete, it starts at the next decision. The prefetcher leaves it at its end
word with an end marker, and passes dummy entries without a start word, so it never waits for the
next frame's descriptor. After the frame's last slot the closed entry sets ``discarding``, so the
input stage no longer holds it either, and the entry is freed and the waiting descriptor can enter.
The deadlock is gone for every ``DESC_DEPTH``, because neither a frame's start nor its entry's release
depends on a later descriptor.

The reference model schedules descriptors without the timing of the input channels, so neither
fault is within its scope, and it is unchanged. The bench patch adds both cases, with the anchor at
each edge around the first slot and the short frame with a full queue, to the runs ``anchors`` and
``integrity``.

Timing
~~~~~~

All the new paths are core_clk paths inside one beam's input and queue units. ``frame_ending`` starts
at five registers of the input stage and the symbol queue's ``word_space``, and replaces the longer
``sof_go`` term (which also decoded the input descriptor) in front of the entries' end groups, the
word pointer and the write staging. ``starting`` feeds the head pointer, the entries' closed flags and
the played-frame count through one or two gates. No path crosses a clock, and no constraint changes.

Cells and placement
~~~~~~~~~~~~~~~~~~~

The stage scripts are ECO 1's (``eco/scripts``), run on release 1.3's final database with ECO 2's list
of changed pins. In each beam the changed registers are the head pointer (4 bits), the played-frame
count (4), each entry's closed flag, complete flag and odd flag (3 x 8), the enables of the entries'
end clock gates (8), the pair register (1), the word pointer (8), the write staging's valid bit (1),
its pointer (8) and its clock-gate enable (1), 59 pins in a beam and 472 in all, and the two new
registers of each beam, 16 in all. The flow's clock tree stage copied some clock gates into the other
clock regions of their registers, on the gate's enable net, and the script moves each copy's enable
to the new cone with its gate's. The new cells are named with the prefix ``eco2_`` and are placed and
legalized with every cell of release 1.3 locked. Each new register is a scan flop on the clock leaf
of the nearest ungated register and follows it in its chain.

Targets
~~~~~~~

The patched RTL synthesizes to 50,129 cells against 50,031 for release 1.3 (98 more). Its cones of
the changed pins hold 2,541 cells, back to 976 nets of registers, ports and kept wrappers, and the
ECO adds the 16 registers. The cones that they replace in release 1.3's final database are larger in
the netlist (2,334 cells), but most of their gates also serve unchanged registers of the same units
and stay. Only 1,147 cells serve nothing else and are removed. The timing repair on the new nets and the hold repair on the new paths
add buffers. The nets that the router must route again are the new cones' nets (about 2,541, one for
each new cell), the 976 nets that feed them, the 472 nets that lose a changed pin, the eight gate
copies' enables, the new registers' clock, scan and enable links (48), and the nets of the 1,147
removed cells, about 5,200 in all, and the router rips up some neighbours. The ECO's own targets,
which its sign-off configuration holds as goals, are therefore:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - target
     - derivation
   * - ``cells_moved``
     - 0
     - no cell of release 1.3 moves
   * - ``cells_added``
     - at most 3,200
     - 2,541 cone cells and 16 registers, with a quarter on top for buffers and hold repair
   * - ``cells_removed``
     - at most 1,250
     - the 1,147 cells of the old cones that serve nothing else, and the buffers that only they used
   * - ``nets_rerouted``
     - at most 6,500
     - about 5,200 nets with a changed pin or a removed driver, with a quarter on top for neighbours
       that the router rips up
