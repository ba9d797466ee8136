Bowfin-SFA integration notes
============================

Bowfin-SFA is one flat, routed block, ``bowfin_sfa``, in ASAP7. The chip places one copy per cluster
of eight beams. It takes the mapper's frames on its west edge, the AHB-Lite configuration bus on its
north edge and the superframe anchor on its south edge, and it drives eight source-synchronous lanes
to the precoder on its east edge. This note gives what the chip team needs to place, connect, time
and test it. The port behaviour is specified in the interface specification, and the design itself
in the plan.

Every figure below comes from run clean-24 (commit 3d6b755), a ``make signoff`` from a clean
checkout, unless another run is named. Release 1.2 is run clean-27 (commit b78ab3f), whose layout and
views are byte for byte clean-24's. Release 1.3 is run clean-28 (commit dce828e) and release 1.4 run
clean-29 (commit 6554ea6). Figures that involve the SRAMs rest on their typical-only
Liberty view and are estimates.

Views
-----

``make views`` writes the views of the routed block into ``build/views/``. The LEF abstract and the
three timing models are also kept under ``views/``. ``make views-update`` renews those copies from a
new build, and ``make views-check`` holds them to the ports of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``bowfin_sfa.gds``
     - layout, with the kit's cell layouts merged in
   * - ``bowfin_sfa.lef``
     - abstract: outline, signal pins on their edges and layers, the M9 supply straps as pins, and
       obstructions over the whole outline on every layer from M1 to M9
   * - ``bowfin_sfa_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written with one corner loaded, from the functional constraints without
       the port driving cell or load
   * - ``bowfin_sfa.v``, ``bowfin_sfa.pg.v``
     - netlist of the logic cells and SRAMs; the same with supply pins, tap and fill cells, for LVS
   * - ``bowfin_sfa_SS.spef`` and so on
     - parasitics of the routed block; ASAP7 has one set of extraction rules, so the three corners
       read the same file
   * - ``bowfin_sfa_func_SS.sdc`` and so on
     - the constraints of each mode as signed off, one file for each mode and corner, with every
       clock arrival resolved
   * - ``views/lane_timing.csv``
     - the lane windows of each lane's data against its forwarded clock, at SS and FF

The SRAM ``fakeregfile_128x64`` has no layout in this kit. The GDS holds its eight instances as empty
cells, and the integrator must supply the memory's layout under that cell name, with its pins on M4
as its LEF gives them.

The timing models are nominal, with no OCV derate, port driver or port load, because the level above
applies its own. Each forwarded clock has an arc from ``core_clk``, and so do its lane's 34 outputs.
The models cannot carry an arc from a forwarded clock to its data. The level above therefore times a
lane with a generated clock on each ``fwd_clk`` pin of the instance, as the block's own functional
constraints do, and the lane table gives the windows with OCV.

Outline and pins
----------------

The die is 118.80 by 164.16 um (19,502 um2), with the core 2.16 um inside each edge. Signal pins are
on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - layer
     - pins, in order
   * - west
     - M4
     - one stripe per beam, beam 0 at the top: ``in_data`` (32 bits), ``in_valid``, ``in_sof``,
       ``in_ready``, ``desc_length`` (11 bits), ``desc_dummy``, ``desc_valid``, ``desc_ready``
   * - east
     - M4
     - one stripe per lane, lane 0 at the top: ``lane_data`` bits 31 to 15, ``fwd_clk``, bits 14 to 0,
       ``lane_valid``, ``lane_sfm``; ``core_clk`` and ``scan_clk`` at mid-height between lanes 3 and 4
   * - north
     - M5
     - AHB-Lite from west to east, with ``hclk`` near the middle
   * - south
     - M5
     - ``scan_in[15:0]`` west of the channel between the SRAM columns; ``scan_mode``, ``scan_en``,
       ``core_rst_n``, ``anchor`` at the channel; ``scan_out[15:0]`` east of it

Supplies
--------

``VDD`` and ``VSS`` are the only supplies, at 0.63 V at SS. The block's supply pins are its M9
straps, 1.6 um wide and 21.6 um apart, running the full height. The chip grid should join them from
above at the bumps or the chip's M9 mesh. Signal routing uses M2 to M7, and M8 and M9 carry only the
grid.

Power at SS over the bench's workload run is 100.3 mW, of which the sign-off command counts 75.0 mW
in the eight SRAMs. The SRAMs have only a typical Liberty view, and the specification puts them at
3.5 mW each for the supply analysis, so both figures are estimates. Static IR drop at SS is 2.03%
(12.8 mV) on VDD and 1.41% (8.9 mV) on VSS with every M9 strap as a source, against 2.5%. That is the block's share
of the drop, and the chip's grid down to the M9 straps adds to it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - at the block
   * - ``core_clk``
     - 941 ps
     - from the chip PLL, on the east edge. A BUFx16f beside the pin drives it to the clock mux
       at the core's centre. Insertion from that buffer's input to the registers and SRAMs is at
       most 339.7 ps at SS and 210.3 ps at FF (the forwarded clocks set both), with 69.4 ps of
       skew at SS and 44.7 ps at FF
   * - ``fwd_clk[7:0]``
     - 941 ps
     - generated from core_clk, one per lane, on the east edge beside its lane. Each reaches its pin
       at most 339.7 ps after the port buffer's input at SS, and the eight stand within 8.8 ps of
       each other
   * - ``hclk``
     - 4 ns
     - AHB clock, asynchronous to core_clk, on the north edge
   * - ``scan_clk``
     - 10 ns
     - scan shift only, on the east edge beside core_clk

The port budgets count from the mean clock arrival at the block's registers, so the chip's clock
tree should deliver core_clk and hclk to the pins as ideal clocks and time the block by its models.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - ports
     - clock
     - budget outside the block (functional mode)
   * - ``in_*``, ``desc_*``
     - core_clk
     - 612 ps in and 612 ps out, from a BUFx2 driver
   * - ``anchor``
     - core_clk
     - 380 ps in
   * - AHB-Lite (``h*``)
     - hclk
     - 1.8 ns in and 1.8 ns out
   * - ``lane_*``
     - ``fwd_clk`` of the lane
     - data switches within 35 ps of the lane's forwarded clock edge; 4 fF on each pin
   * - ``core_rst_n``
     - asynchronous
     - a max delay of one core_clk period to the synchronizer
   * - scan ports, every port in shift mode
     - scan_clk
     - 4 ns in and 4 ns out

``hwdata[17:0]`` reach ``hreadyout`` and ``hresp`` combinationally in the data phase, because a write
of 0 to ``SEED`` or ``SF_CUS`` is refused with an ERROR response. That arc takes up to about 340 ps at
SS within the AHB budget.

Lane windows
------------

The precoder centres its sampling clock on the data, so each lane's data must switch within 35 ps of
its own forwarded clock at the block's pins. The project's own script reads every lane pin against
its ``fwd_clk`` from the extracted parasitics (``views/lane_timing.csv``):

.. list-table::
   :header-rows: 1

   * - lane
     - corner
     - fwd_clk insertion
     - earliest data
     - latest data
   * - 0
     - SS
     - 333.5 ps
     - -15.8 ps (``lane_data[31]``)
     - +17.7 ps (``lane_data[25]``)
   * - 1
     - SS
     - 330.9 ps
     - -16.0 ps (``lane_data[46]``)
     - +18.0 ps (``lane_data[62]``)
   * - 2
     - SS
     - 334.7 ps
     - -18.4 ps (``lane_data[82]``)
     - +16.7 ps (``lane_data[67]``)
   * - 3
     - SS
     - 335.5 ps
     - -18.0 ps (``lane_data[110]``)
     - +15.7 ps (``lane_data[115]``)
   * - 4
     - SS
     - 339.7 ps
     - -17.6 ps (``lane_data[142]``)
     - +15.1 ps (``lane_data[129]``)
   * - 5
     - SS
     - 338.6 ps
     - -17.8 ps (``lane_data[178]``)
     - +16.8 ps (``lane_data[162]``)
   * - 6
     - SS
     - 334.8 ps
     - -15.7 ps (``lane_data[201]``)
     - +17.5 ps (``lane_data[221]``)
   * - 7
     - SS
     - 336.4 ps
     - -16.8 ps (``lane_valid[7]``)
     - +16.0 ps (``lane_data[243]``)
   * - 0
     - FF
     - 207.3 ps
     - -9.6 ps (``lane_data[14]``)
     - +9.0 ps (``lane_data[25]``)
   * - 1
     - FF
     - 204.8 ps
     - -9.0 ps (``lane_data[46]``)
     - +9.8 ps (``lane_data[62]``)
   * - 2
     - FF
     - 205.5 ps
     - -8.4 ps (``lane_data[82]``)
     - +11.0 ps (``lane_data[67]``)
   * - 3
     - FF
     - 206.6 ps
     - -8.8 ps (``lane_data[110]``)
     - +9.5 ps (``lane_data[100]``)
   * - 4
     - FF
     - 210.3 ps
     - -8.5 ps (``lane_data[142]``)
     - +9.4 ps (``lane_data[129]``)
   * - 5
     - FF
     - 209.3 ps
     - -8.5 ps (``lane_data[178]``)
     - +10.1 ps (``lane_data[162]``)
   * - 6
     - FF
     - 207.9 ps
     - -8.3 ps (``lane_data[206]``)
     - +9.8 ps (``lane_data[221]``)
   * - 7
     - FF
     - 209.9 ps
     - -9.4 ps (``lane_valid[7]``)
     - +8.1 ps (``lane_data[247]``)

A negative figure is data that switches before its forwarded clock edge at the pins, a positive one
after it. The forwarded-clock insertion counts from the core_clk port buffer's input, as the clock
figures above do.

Resets
------

``core_rst_n`` is asserted and released asynchronously and is synchronized inside the block. Hold it
low for at least 16 core_clk cycles. The readies fall two edges after ``core_rst_n`` falls, the core
clears on the fourth edge, and the readies rise on the fourth edge after ``core_rst_n`` rises. The
earliest anchor that counts is launched on that edge too. ``hresetn`` is the AHB reset, released
synchronously to ``hclk`` as AHB requires, and needs one hclk cycle. Either reset can be applied
alone: the other domain keeps running. After a core reset the block applies its configuration again
by itself. The mapper must restart both channels of every beam with the core reset.

Scan
----

Every flop except the two of the core reset synchronizer is a scan flop. There are 16 chains, from
``scan_in[n]`` to ``scan_out[n]``: 15 on the core_clk tree of 825 or 826 flops each and one on the
hclk tree of 504. ``scan_mode`` = 1 moves both trees to ``scan_clk`` and ``scan_en`` = 1
selects shift. Shift runs at 100 MHz. ASAP7's scan flop has only an inverted output, so a bit
shifted into a chain leaves it inverted once for each flop it passed. A lane register's chain link
leaves through a buffer beside it, so that its output drives only its lane. The project's own scan
simulation shifts a pattern through every chain of the routed netlist.

Release 1.3 (ECO 1)
-------------------

Release 1.3 changes one register. A write of ``SNAPSHOT`` with bits 0 and 1 set copies the counters
into the snapshot bank as before and restarts every counter on the same core_clk edge, so software
that writes 0x3 once a superframe reads each interval's events directly and no longer needs to
subtract snapshots. A write of 0x1 behaves as in release 1.2, and bit 1 alone does nothing. Only
``UNDERRUN`` can still saturate within one superframe with anchors on time, because it counts slots.
Exact underrun counts need a snapshot at least every 65,535 core_clk cycles (61.7 us). The interface
specification gives the full behaviour (Restart with the snapshot, and Where requests meet).

The change was made as an ECO on release 1.2's routed database: no cell of release 1.2 moved, the
outline, pins and pin order are unchanged, and the clock trees gained two registers on existing
leaves. The ports, their budgets and the lane windows are those of release 1.2 within a fraction of a
picosecond (``runs/trial-42.rst``). The hclk scan chain has 505 flops and one core_clk chain 826. Its
views are in ``views/eco1/``, built by ``make eco1-views`` from ``build/eco/final/``. Release 1.3 is run
clean-28 (commit dce828e), whose ECO database is byte for byte trial-42's.

Release 1.4 (ECO 2)
-------------------

Release 1.4 mends two faults that releases 1.2 and 1.3 have at the ports. No rule of the interface
specification changes.

* An early anchor whose header begins exactly on the first slot of a frame that was decided for the
  next data CU lost that frame: its symbols were discarded and no counter showed it. A dummy frame
  was lost the same way, and the frame behind it started a CU early. In release 1.4 the frame stays
  at the head of the queue and is sent in the first data CU of the new superframe.
* A frame's end was known only once the next frame's descriptor had been taken. A short frame then
  waited for that descriptor before it started, its missing slots were counted as underruns, and
  with the descriptor queue full (for example a short frame followed by ``DESC_DEPTH`` - 1 dummy
  descriptors) the beam sent dummy CUs until the next core reset. In release 1.4 the end is known
  once the next ``in_sof`` has been accepted, whether or not its descriptor has arrived.

A mapper that never sends short frames, and whose anchors never land on a frame's first slot, sees
no difference.

The mend was made as an ECO on release 1.3's routed database: no cell of release 1.3 moved, the
outline, pins and pin order are unchanged, and the clock trees gained 16 registers on existing
leaves. The ports, their budgets and the lane windows are those of release 1.3 within 0.1 ps
(``runs/clean-29.rst``, ``runs/trial-43.rst``). The 15 core_clk scan chains hold 826 to 828 flops and the hclk chain 505.
Release 1.4's views are in ``views/eco2/``, built by ``make eco2-views`` from ``build/eco2/final/``.

Open items
----------

What is open at the block's boundary:

* The SRAM figures (timing, power, IR drop) rest on the memory's typical-only view, with 10% derates on its
  arcs and checks in place of the 5% on-chip variation, and its layout is the integrator's (see Views).

The README lists every open item of the design, its verification included.
