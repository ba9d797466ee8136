Bowfin-SFA interface
====================

This is what the block shows at its ports and registers. It is written to be verified from. The
internal structure that produces it is in the plan.

All core-side ports are sampled and driven on the rising edge of ``core_clk``. All AHB ports are on
the rising edge of ``hclk``. In the text, "edge c" is a rising edge of ``core_clk`` and a value that is
"launched at edge c" is driven just after that edge and sampled by the block at edge c+1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0625 GHz (941 ps)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low; see Resets
   * - ``in_data[255:0]``
     - in
     - core_clk
     - beam b symbol in bits 32b+31 to 32b; I in the upper 16 bits, Q in the lower 16, two's complement
   * - ``in_valid[7:0]``
     - in
     - core_clk
     - beam b symbol valid
   * - ``in_sof[7:0]``
     - in
     - core_clk
     - beam b first symbol of a frame, qualified by ``in_valid[b]``
   * - ``in_ready[7:0]``
     - out
     - core_clk
     - beam b symbol ready; a symbol transfers on an edge where valid and ready are both high
   * - ``desc_length[87:0]``
     - in
     - core_clk
     - beam b frame length L in capacity units (CUs) in bits 11b+10 to 11b
   * - ``desc_dummy[7:0]``
     - in
     - core_clk
     - beam b dummy frame flag
   * - ``desc_valid[7:0]``
     - in
     - core_clk
     - beam b descriptor valid
   * - ``desc_ready[7:0]``
     - out
     - core_clk
     - beam b descriptor ready
   * - ``anchor``
     - in
     - core_clk
     - superframe anchor pulse from the gateway timing unit; the rising edge counts
   * - ``lane_data[255:0]``
     - out
     - fwd_clk b
     - lane b symbol in bits 32b+31 to 32b, I upper, Q lower; 0 while ``lane_valid[b]`` is low
   * - ``lane_valid[7:0]``
     - out
     - fwd_clk b
     - lane b symbol valid
   * - ``lane_sfm[7:0]``
     - out
     - fwd_clk b
     - lane b superframe marker, high on the first header symbol of each superframe
   * - ``fwd_clk[7:0]``
     - out
     -
     - lane b forwarded clock, core_clk divided by one, edge aligned with lane b's data
   * - ``hclk``
     - in
     -
     - AHB clock, 250 MHz, asynchronous to core_clk
   * - ``hresetn``
     - in
     - hclk
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` for every register; 0 in functional mode
   * - ``scan_en``
     - in
     - scan_clk
     - scan shift enable; 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - scan_clk
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - scan_clk
     - scan chain outputs; tied low in the RTL, driven by the chains after scan insertion

Beam input
----------

Each beam has two independent valid/ready channels from the mapper. The block's ready outputs come
straight from registers (through a gate that forces them low in reset), so a transfer happens on every
edge at which valid and ready are both high, and the mapper may hold or change valid freely.

The **descriptor channel** carries one descriptor for each frame: the length L in CUs (11 bits) and
the dummy flag. Each beam queues up to ``DESC_DEPTH`` descriptors (8 in this design); ``desc_ready``
is low while the queue is full.

The **symbol channel** carries the frames' symbols, in the order of their descriptors. The rules for
pairing are:

* A descriptor with the dummy flag set, or with L = 0, has no symbols on the symbol channel and no
  ``in_sof``. The block passes over such a descriptor when it pairs frames with descriptors.
* Every other descriptor has exactly one frame on the symbol channel, which starts with a symbol with
  ``in_sof`` high. A frame should hold 90 L symbols. The block tolerates other counts as described
  under Frame integrity.
* The mapper may send descriptors and symbols independently. A frame's first symbol may be accepted
  before its descriptor. It then waits in the input stage until the descriptor has been accepted. The
  symbol channel takes at most one more symbol after such an ``in_sof``, and ``in_ready`` then stays
  low until the descriptor has been accepted. Nothing is lost and the order is kept.
* Symbols that arrive with no frame open (after a core reset, or after a dropped or closed frame) are
  discarded up to the next ``in_sof``.

A symbol is written to the beam's queue two to a word, and every frame starts on a new word. A frame
with an odd number of symbols leaves the last word half used.

The symbol queue holds 256 symbols (128 words). While it is full, ``in_ready`` is low. The
descriptor queue also holds the frame being sent and the frames whose symbols are still arriving, so
``desc_ready`` can be low while fewer than ``DESC_DEPTH`` frames wait to start. Entries are freed in
order. An entry is freed, and ``desc_ready`` rises if it was low for want of room, no later than the
edge at which its frame's last slot is on the lane, or, for a dropped descriptor, the edge at which
the first slot of the data CU that it was dropped for is on the lane. A dropped frame that has symbols
is freed only once its ``in_sof`` has been accepted. If that is after the edge above, it is freed no
later than 2 edges after the edge at which the ``in_sof`` is accepted, and each entry held behind it
no later than 2 edges after the entry before it.

Superframe
----------

Once started by an anchor, every lane sends one symbol per cycle without a gap, and all eight lanes
send the same kind of symbol in each cycle. A superframe is:

#. the header of 720 symbols: the start field (270 symbols) and the format field (450 symbols);
#. ``SF_CUS`` capacity units (CUs) of 90 symbols each.

CUs are numbered from 0 in each superframe. With ``PILOT_SPACING`` = P greater than 0, CU k is a pilot
CU when (k + 1) is a multiple of P + 1, so every P data CUs are followed by one pilot CU. With P = 0 there
are no pilot CUs. Every other CU is a data CU. A superframe therefore has
D = ``SF_CUS`` - floor(``SF_CUS`` / (P + 1)) data CUs (D = ``SF_CUS`` for P = 0). At the reset values
(6798 CUs, P = 16) there are 399 pilot CUs and 6399 data CUs, and a superframe is 612,540 symbols.

Each data CU of a beam carries either 90 symbol slots of one frame (a frame of L CUs takes exactly L
data CUs, paused over any pilot CU between them), or 90 dummy symbols.

Symbol values
~~~~~~~~~~~~~

Fields are made of bits. A bit of 0 is the symbol (+A, +A) and a bit of 1 is (-A, -A), with
A = 23170 (0x5A82). A dummy symbol is (+A, +A) before scrambling. Let r be beam b's ``SEQ_INDEX``
(8 bits) and let w(n, k) be the parity of (n AND k), bit k of Walsh-Hadamard row n.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - field
     - symbol j
     - bit
   * - start
     - 0 to 255
     - w(r, j)
   * - start
     - 256 to 269
     - 0
   * - format
     - 0 to 447
     - ``FORMAT`` bit s XOR w(r mod 16, j mod 16), where s = floor(j / 112)
   * - format
     - 448, 449
     - 0
   * - pilot CU
     - 0 to 63
     - w(r mod 32, j mod 32)
   * - pilot CU
     - 64 to 89
     - 0

Beams with different indices are orthogonal over each beam-specific span (the start field's first
256 symbols, each 112-symbol format segment, the pilot CU's first 64 symbols), provided their indices
differ modulo 256, 16 and 32 respectively. The tails are the same on every beam.

Header and pilot CUs are sent as above, without scrambling. Data CUs (frame symbols, underrun and
short-frame padding, dummy CUs) are scrambled.

Scrambler
~~~~~~~~~

Each beam scrambles with the Gold sequence of the DVB-S2 physical-layer scrambler (ETSI EN 302 307-1,
section 5.5.4), started from the beam's own x-register state:

* x(0) to x(17) are bits 0 to 17 of ``SEED``; y(0) to y(17) are all 1.
* x(i+18) = x(i+7) XOR x(i); y(i+18) = y(i+10) XOR y(i+7) XOR y(i+5) XOR y(i).
* z(i) = x(i) XOR y(i); z'(i) = x(i+131072) XOR y(i+131072); R(i) = 2 z'(i) + z(i).

Index i is 0 at the first symbol of CU 0 of every superframe and increases by one on every CU symbol,
pilot CUs included, so the phase of a data symbol depends only on its position in the superframe. The
header does not advance i. A data CU symbol (I, Q) at index i is sent rotated by R(i) quarter turns:

.. list-table::
   :header-rows: 1

   * - R
     - sent I
     - sent Q
   * - 0
     - I
     - Q
   * - 1
     - -Q
     - I
   * - 2
     - -I
     - -Q
   * - 3
     - Q
     - -I

Negation saturates, so -(-32768) is +32767.

A ``SEED`` of 1 is scrambling code 0. ``SEED`` = 0 would stop the x sequence, so the register refuses it.

Fit-and-advance decision
~~~~~~~~~~~~~~~~~~~~~~~~

Before each data CU, every beam that is not in the middle of a frame decides what the CU carries. For
the descriptor at the head of its queue, with length L:

#. If L = 0, or L is greater than D of the active configuration, the descriptor is dropped and the
   beam's ``DROPPED`` counter counts it. This holds for dummy descriptors too. A dropped frame that is
   not a dummy and has L of at least 1 still takes its own ``in_sof``, and its symbols are discarded.
   The next descriptor is not looked at before the next data CU.
#. The frame starts in this CU if L is at most the number of data CUs left in the superframe, this one
   included, and either the dummy flag is set, or the queue holds at least min(180, 90 L) symbols of the
   frame, or all of the frame's symbols have arrived (its last symbol has been followed by the next
   frame's ``in_sof``).
#. Otherwise, or with no descriptor, the CU is a dummy CU.

A dummy frame (dummy flag set) of L CUs sends L CUs of dummy symbols. Frames and dummy frames count as
data; neither is cut by a pilot CU, which is inserted between their CUs.

The decision for a data CU is taken from the state in the last cycle of the CU (or header) before it.
A descriptor, symbol or ``in_sof`` accepted at least 24 cycles before the CU's first slot leaves the
lane is part of that state. One accepted later may or may not be.
In the workload case, where the mapper is never stalled and the frames exactly fill the data CUs,
every data CU carries a frame.

Frame integrity
~~~~~~~~~~~~~~~

A started frame takes exactly 90 L symbol slots. Its symbols fill them in order. A slot whose symbol
has not arrived in time is an **underrun**: it is sent as a dummy symbol, and the beam's ``UNDERRUN``
counter counts the slot. The late symbol is not sent in a later slot. It is discarded, because the
frame's later symbols keep their own slots. Symbols 2k and 2k+1 of a frame share a word, and a
symbol is in time when both are accepted at least 24 cycles before its slot leaves the lane. The last
symbol of a frame with an odd number of symbols is in time when it and the next frame's ``in_sof`` are
both accepted at least 24 cycles before its slot leaves the lane. A symbol accepted after its slot has
left is always an underrun, and in between the outcome is free.

A frame whose symbols end before its slots (a **short frame**) is padded with dummy symbols and counted
once in ``SHORT``. A frame whose end becomes known only after its last slot has left is not counted in
``SHORT``, and its missing slots are underruns. The block knows that a frame has ended once the next
frame's ``in_sof`` has been accepted. A missing slot that leaves the lane at least 24 cycles after that
is padding, and an earlier one may be an underrun. A frame with more than 90 L symbols (a **long
frame**) is counted once in ``LONG``, at its first extra symbol. A dropped frame with more than 90 L
symbols is counted in the same way. Its extra symbols are discarded up to the next ``in_sof``.
Symbols that arrive for a frame whose slots are already used up are discarded. None of these moves a later frame: each frame starts at
its own ``in_sof``.

Anchor
------

``anchor`` is sampled on every edge. A rising edge is a low sample followed by a high sample, so a
pulse of several cycles is one anchor. If ``anchor`` is launched high at edge c, the first header symbol
of the new superframe is on the lanes from edge c+7 (``lane_sfm`` high for that one cycle), and the
superframe continues from there.

* The first anchor after a core reset starts the lanes. Until then ``lane_valid`` is low. From then on
  ``lane_valid`` stays high until the next core reset. The first anchor is neither early nor on time
  and is not counted in ``EARLY_ANCHORS``.
* An anchor is **on time** when its first header symbol is exactly where the current superframe would
  have started the next one anyway. Nothing else happens.
* An anchor at any other point, the header included, is **early**. The current superframe is cut and
  the header starts at edge c+7. Frames and dummy frames in flight are closed at once and their
  remaining symbols are discarded. A frame whose start was decided but whose first slot has not been
  sent stays at the head of the queue. A descriptor whose drop was decided for a data CU that the
  anchor removes is dropped either then or at the next decision, and which one is free. The
  ``EARLY_ANCHORS`` counter counts the anchor. A frame cut this way is counted in ``SHORT`` only if its
  padding began before the cut. Whether its discarded symbols count it as a long frame is not
  specified.
* ``anchor`` held high through a core reset is not an anchor when the reset ends: it must fall first.
  After a core reset the anchor register reads high until the fourth edge after ``core_rst_n`` rises,
  so the earliest anchor that counts is launched at that edge, the same edge at which the readies can
  rise. An anchor launched at the third edge is lost.
* When a superframe ends with no anchor on time, the next superframe starts on its own, and
  ``MISSED_ANCHORS`` counts it.

``SUPERFRAMES`` counts every superframe started.

Configuration
-------------

The configuration registers (``SF_CUS``, ``PILOT_SPACING``, ``FORMAT``, ``SEQ_INDEX`` and ``SEED`` of each
beam) are written by software on hclk. They have no effect until an apply:

#. Software writes ``APPLY``. The block copies every configuration register into a transfer bank on
   hclk and holds the write in wait states (``hreadyout`` low).
#. The core copies the transfer bank into its pending bank and acknowledges. The write then ends
   with an OKAY response. This takes at most 16 hclk cycles, or up to 16 more just after an
   ``hresetn`` that abandoned a held write (see Where requests meet).
#. The pending bank becomes the active bank at the start of the next superframe (on time, early or
   after a missed anchor). So a seed, index or length never changes inside a superframe.

The bank changes at edge h-3, where h is the edge at which the superframe's first header symbol
appears on the lanes (h = c+7 for an anchor launched at edge c). An ``APPLY`` whose write completes
before edge h-7 takes effect in that superframe. One whose address phase comes after edge h-4 takes
effect in the next. In between the order is free.

Writes to the configuration registers during a held ``APPLY`` are not possible, because the bus is held.
A second ``APPLY`` before the next superframe start replaces the pending bank.

When the core leaves reset, the hclk side applies the configuration registers again by itself. This
takes at most 24 hclk cycles from the release of ``core_rst_n``, and an ``APPLY`` written meanwhile is
held until it has finished. The first superframe after the core reset then uses the applied
configuration, provided its anchor comes at least 128 core_clk cycles after ``core_rst_n`` rises.

Counters and snapshot
---------------------

Every counter is 16 bits, counts up by one for each event, saturates at 0xFFFF and is cleared by the
core reset. From release 1.3 a ``SNAPSHOT`` with restart also restarts it (see below). Software reads
counters from a snapshot bank:

#. Software writes ``SNAPSHOT``. The write is held in wait states until the core has copied all counters
   into the snapshot bank on one edge of core_clk and acknowledged (at most 16 hclk cycles, or up to 16
   more just after an ``hresetn`` that abandoned a held write).
#. Software then reads the counter registers, which return the snapshot bank without wait states.

The snapshot bank has no reset. Its contents are undefined until the first snapshot. A ``hresetn`` does
not change it.

Restart with the snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 (ECO 1), a ``SNAPSHOT`` write with bits 0 and 1 both set also restarts every counter on
the core_clk edge at which the snapshot bank is loaded (the copy edge). After that edge a counter
holds 1 if its event came at the copy edge and 0 otherwise, saturated counters included. The bank holds
the counts from before that edge, so every event is counted in exactly one snapshot. Software that
writes ``SNAPSHOT`` with restart once a superframe reads each counter's events in that interval
directly, and a counter saturates only if 65,535 events come between two snapshots. A snapshot that
reads 0xFFFF holds at least that many events, and the ones after them are lost. With anchors on time,
only ``UNDERRUN``, which counts slots, can get there within one superframe (a superframe has up to
575,910 data slots). Exact underrun counts need a snapshot at least every 65,535 core_clk cycles
(61.7 us).

The copy edge falls inside the ``SNAPSHOT`` write. An event at a core_clk edge no later than the write's
address phase is in this snapshot. With restart, an event after the write's last cycle (the one with
``hreadyout`` high) is in the next snapshot only. An event in between is in exactly one of the two, and
which one is free. The edge of each counter's event lies within these bounds:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - counter
     - edge of the event
   * - ``UNDERRUN``
     - within 24 cycles before the underrun slot leaves the lane
   * - ``SHORT``
     - from the edge at which the next frame's ``in_sof`` is accepted to 24 cycles after the frame's
       last slot leaves the lane
   * - ``LONG``
     - within 24 cycles after the first extra symbol is accepted
   * - ``DROPPED``
     - from 32 cycles before to 8 cycles after the first slot of the data CU that the drop was decided
       for leaves the lane
   * - ``EARLY_ANCHORS``, ``MISSED_ANCHORS``, ``SUPERFRAMES``
     - from 12 cycles before to 1 cycle after the first header symbol of the superframe is on the lanes

Bit 1 is taken only together with bit 0. A write with bit 1 alone does nothing, like any ``SNAPSHOT``
write with bit 0 clear, and a ``SNAPSHOT`` with bit 0 alone copies without a restart, as in release 1.2.
In release 1.2 bit 1 is ignored.

Every counter restarts on the copy edge, or none does. How a reset during the write decides which is
given under AHB-Lite transfers and in Where requests meet.

Registers
---------

Every register is 32 bits at a word address. Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``APPLY``
     - W
     -
     - write with bit 0 set: apply the configuration (held in wait states). Reads 0
   * - 0x004
     - ``SNAPSHOT``
     - W
     -
     - write with bit 0 set: snapshot the counters (held in wait states); with bits 0 and 1 set: snapshot
       and restart every counter on the copy edge (release 1.3, ECO 1). Reads 0
   * - 0x008
     - ``STATUS``
     - R
     -
     - bit 0: the core is in reset (synchronized to hclk). It reads 1 from at most 4 core_clk cycles
       plus 3 hclk cycles after ``core_rst_n`` falls, and 0 from at most 5 core_clk cycles plus 4 hclk
       cycles after it rises
   * - 0x010
     - ``SF_CUS``
     - RW
     - 6798
     - bits 12:0, CUs in a superframe, 1 to 8191
   * - 0x014
     - ``PILOT_SPACING``
     - RW
     - 16
     - bits 4:0, data CUs between pilot CUs, 0 for none
   * - 0x018
     - ``FORMAT``
     - RW
     - 0
     - bits 3:0, sent in the format field
   * - 0x100 + 8b
     - ``SEQ_INDEX`` b
     - RW
     - b
     - bits 7:0, Walsh-Hadamard row of beam b
   * - 0x104 + 8b
     - ``SEED`` b
     - RW
     - 1
     - bits 17:0, scrambler x-register start state of beam b, never 0
   * - 0x200 + 16b
     - ``UNDERRUN`` b
     - R
     - undefined
     - bits 15:0, snapshot of beam b's underrun slots
   * - 0x204 + 16b
     - ``SHORT`` b
     - R
     - undefined
     - bits 15:0, snapshot of beam b's short frames
   * - 0x208 + 16b
     - ``LONG`` b
     - R
     - undefined
     - bits 15:0, snapshot of beam b's long frames
   * - 0x20C + 16b
     - ``DROPPED`` b
     - R
     - undefined
     - bits 15:0, snapshot of beam b's dropped descriptors
   * - 0x300
     - ``EARLY_ANCHORS``
     - R
     - undefined
     - bits 15:0, snapshot
   * - 0x304
     - ``MISSED_ANCHORS``
     - R
     - undefined
     - bits 15:0, snapshot
   * - 0x308
     - ``SUPERFRAMES``
     - R
     - undefined
     - bits 15:0, snapshot

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave takes an address phase when ``hsel``, ``htrans[1]`` and ``hready`` are high. Reads and writes
of ordinary registers complete with no wait state. A transfer ends with an ERROR response (one cycle
with ``hreadyout`` low and ``hresp`` high, then one with both high) and has no effect when:

* ``hsize`` is not 2 (word), or ``haddr[1:0]`` is not 0;
* it writes a value whose ``SEED`` field (bits 17:0) or ``SF_CUS`` field (bits 12:0) is 0;
* it writes ``APPLY`` or ``SNAPSHOT`` with bit 0 set while the core is in reset (``STATUS`` bit 0).

If ``core_rst_n`` falls while an ``APPLY`` or ``SNAPSHOT`` is held, the write ends with ERROR or OKAY,
whichever the crossing gives first. A ``SNAPSHOT`` cut this way may have copied the counters as they
stood before the reset cleared them. With restart, the counters then restart on the copy edge and are
cleared by the reset a few edges later. Either way every counter is 0 after the reset, and the snapshot
bank holds either the counts from before the copy edge or its earlier contents until the next snapshot.
An ``APPLY`` cut this way may have reached the pending bank, which
the reset clears, and the automatic apply after the reset copies the registers again.

Reads of unmapped addresses return 0, and writes to them or to read-only registers are ignored, both
with OKAY, unless ``hsize`` or ``haddr[1:0]`` is wrong, which ends with ERROR at any address. A write
of ``APPLY`` or ``SNAPSHOT`` with bit 0 clear does nothing and ends with OKAY at once, also while the
core is in reset.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 16 core_clk cycles
     - Synchronized to core_clk on both edges, then passed through one register for each unit. Two
       edges after ``core_rst_n`` falls, ``in_ready`` and ``desc_ready`` are forced low. Every core
       register is cleared on the fourth edge: descriptor and symbol queues, scheduler, counters, active
       and pending configuration (to reset values). The lanes keep running through the third edge and
       are idle from the fourth (``lane_valid``, ``lane_sfm`` and ``lane_data`` low) until the next
       anchor. The hclk side sees the core in reset, ends any held ``APPLY`` or ``SNAPSHOT`` (see AHB-Lite
       transfers) and, once the core is out of reset, applies the configuration again. Every
       ``in_ready`` and ``desc_ready`` is high from the fourth edge after ``core_rst_n`` rises, so a
       descriptor and a symbol offered in the cycle after that edge are taken.
   * - ``hresetn``
     - 1 hclk cycle
     - Synchronous to hclk. Every hclk register returns to its reset value and the slave is idle. The
       core keeps running with its configuration. The transfer bank, the snapshot bank and the restart
       bit of the last ``SNAPSHOT`` write are not reset. A transfer in the first cycle after ``hresetn``
       rises is taken.

The minimum core reset spans at least three hclk edges at the stated clocks, so the hclk side always
sees it. A core reset discards every frame in flight. The mapper must restart both channels of every
beam with the reset, so that the first ``in_sof`` after the reset belongs to the first descriptor
accepted after it. Symbols before that ``in_sof`` are discarded.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AHB write of a configuration register and an apply in progress
     - cannot happen: the bus is held during the apply
   * - ``APPLY`` and a superframe start in the same cycle
     - the copy into the pending bank and the move into the active bank are ordered: a pending bank
       completed before the start edge becomes active at it, otherwise at the next start (see
       Configuration for the window in which the order is free)
   * - ``SNAPSHOT`` and counter events in the same cycle
     - the snapshot holds the counters as they are before that edge's events
   * - ``SNAPSHOT`` with restart and a counter event at the copy edge (ECO 1)
     - the event is not in this snapshot, and the counter holds 1 after the edge, so the event is in the
       next snapshot
   * - ``SNAPSHOT`` with restart and a saturated counter (ECO 1)
     - the snapshot holds 0xFFFF, and the counter restarts at 0, or at 1 with an event at the copy edge
   * - ``SNAPSHOT`` with restart cut by the core reset, in any cycle of its handshake (ECO 1)
     - the write ends with ERROR or OKAY as for any ``SNAPSHOT`` (see AHB-Lite transfers). Every
       counter is cleared by the reset. If the copy edge came before it, the bank holds the counts from
       before the copy edge and every counter restarted there; otherwise the bank is unchanged and no
       counter restarted. Counters read 0 from the next snapshot after the reset until events come
   * - ``SNAPSHOT`` with restart cut by ``hresetn``, in any cycle of its handshake (ECO 1)
     - the transfer is abandoned and the core goes on as for any ``SNAPSHOT`` cut by ``hresetn``: the copy
       happens or not, and the order is free. If it happens, every counter restarts on the copy edge and
       the bank holds the counts from before it; if not, no counter restarts and the bank is unchanged
   * - read of a counter register during a held ``SNAPSHOT`` (with or without restart)
     - cannot be taken while the write is held: its address phase is taken in the write's last cycle,
       after the copy edge, and returns the new snapshot, that is the count before the restart
   * - ``SNAPSHOT`` or ``APPLY`` during core reset
     - ERROR response, nothing copied, when written while ``STATUS`` bit 0 is set; ERROR or OKAY
       when ``core_rst_n`` falls while the write is held (see AHB-Lite transfers)
   * - automatic apply after core reset and a software ``APPLY``
     - the software write waits until the automatic apply has finished, then runs its own
   * - SRAM read and write of the same word
     - never in the same cycle: the reader reads only words written at least two cycles before. It
       reads a word only to fill its prefetch buffer, at most once after each write, and never a word
       written before the last core reset.
   * - anchor and a frame in flight
     - the frame is closed and its remaining symbols discarded (early anchor)
   * - anchor and another anchor within 7 cycles
     - the later one restarts the header at its own edge c+7
   * - core reset and traffic on any channel
     - nothing is accepted while the core is in reset; all held frames are lost
   * - ``hresetn`` and a held ``APPLY`` or ``SNAPSHOT``
     - the transfer is abandoned, and whether the copy still happens is free. A copy that goes ahead is
       done within 32 hclk cycles of the reset, and an ``APPLY`` or ``SNAPSHOT`` written within that
       time waits for it, so it is held up to 16 hclk cycles longer than usual
   * - ``hresetn`` during the automatic apply after a core reset
     - the core keeps either the configuration registers as they stood before the ``hresetn`` or their
       reset values, and which one is free
   * - a frame's first symbol and its descriptor
     - either order, or the same edge; the symbol waits in the input for its descriptor
