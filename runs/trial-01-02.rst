Trials 01 and 02: first placement at 941 ps, and the descriptor depth
=====================================================================

Both runs went from ORFS synthesis (WC corner, LVT with SLVT allowed, no adder map, ``-noabc``)
through the project's floorplan, SRAM, scan replacement, pin, power grid and placement stages
(``make place``) on eight threads. Trial 01 used ``DESC_DEPTH`` = 16, trial 02 used 8.

Cell count and descriptor depth
-------------------------------

Synthesis gave 61,097 cells at a depth of 16. That is 25% over the planned 49,000 before any tree,
hold or scan repair cells. Two extra syntheses (same settings, only ``DESC_DEPTH`` changed) gave the
slope:

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - synthesized cells
     - area (um2, SRAMs included)
   * - 8
     - 49,718
     - 9,243
   * - 12
     - 55,687
     - 10,000
   * - 16
     - 61,097
     - 10,697

Each descriptor entry costs about 1,490 cells over the eight beams. The entries also hold each
frame's start and end words and symbol counts, which is why the depth moves the size this much.
Even the smallest allowed depth places 49,155 cells, so ``DESC_DEPTH`` is set to 8. The clock tree,
hold buffers at the SRAM inputs and scan hold repair will add to this in the first routed run.
Throughput does not depend on the depth: the bench's ``workload`` run still gives 8.0 lane symbols a
cycle and 100% payload fill at 8.

Timing at placement (trial 02)
------------------------------

From ``3_3_place.log`` and ``place_worst_endpoints.rpt``::

    worst slack max -72.02
    tns max -16100.91
    worst slack min 10.41
    Design area 10570 um^2 56% utilization.
    Placed standard cells: 53207 (49155 without taps)
      flavour L    49351 cells, 92.8%
      flavour SL    3856 cells, 7.2%

    g_beam[7].u_lane.lane_valid$_SDFF_PP0_/SI  884.61  871.73  12.88 (MET)    core_clk
    hreadyout (output)                        2172.00 2096.53  75.47 (MET)    hclk
    lane_valid[7] (output)                      30.00  100.63 -70.63 (VIOLATED) fwd_clk7

core_clk and hclk meet timing with scan flops, clock gates, OCV and uncertainty in. In trial 01 the
worst core_clk path (-8.7 ps) was the synchronized core reset, which fans out to about 15,000
synchronous resets through an eight-stage buffer tree; at depth 8 it has 12.9 ps to spare.

All of the negative slack and TNS is on the lane outputs, against their forwarded clocks. Before
the tree the forwarded clocks are ideal and arrive at their pins at 0 ps, while the data takes about
100 ps from the clock (scan flop clock to QN 53 ps, an inverter 14 ps, the port buffer 32 ps). The
figure therefore measures the data path's clock to output, not the window. The forwarded clock
path must repeat that delay after the tree (the plan's clock tree section). A single ``BUFx4`` in
``clock_buffer`` gives only about 20 ps, so the tree stage has to match the two paths. This is
open and is the first item of the clock tree work.

The placed core is 114.5 by 164.2 um (ratio 1.43) at 56% utilization, tall enough for the SRAM
columns and the north band. The floorplan check passes on the placed database. The early sign-off
run (``make early``) ends in SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing. It notes that the lane multicycle paths need the project's own proof or assertion.

What was not checked
--------------------

Hold is from ideal clocks and means little. Global placement shows no overflowed tiles, but nothing
has been routed. Sixteen slew violations remain after repair on one net of the core reset into
``ahb_regs``. Scan chains are not stitched yet.

.. image:: trial-02-place.png
   :width: 50%
