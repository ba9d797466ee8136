Route 03: first pass to GDS, and the first sign-off run
=======================================================

The placed trial 02 database went through the new stages: scan chain stitching, the clock trees,
the forwarded clock balancing, repair at the slow and fast corners, global and detailed routing on
M2 to M7, fill and GDS (``make gds``, eight threads). The sign-off command then ran with
``--only timing,layout,logic`` and, separately, ``--only decks``. The bench, gate-level simulation,
coverage and mutants were not part of these runs (they run in CI on the RTL). The own scripts ran on
the same final database.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - figures
   * - scan chains
     - 12,861 scan flops, 15 chains of 823 or 824 on core_clk and one of 504 on hclk; 700 port
       buffers, 528 tie cells
   * - clock tree and repair
     - SLVT tree with the SRAM and forwarded-clock pins hung back on their leaves; 10,287 hold
       buffers for 3,872 endpoints; 64,097 cells, 64.1% utilization, SLVT 10.8%
   * - global route
     - no overflow (18.3% usage); core_clk -17.2 ps, hclk -8.8 ps, hold -3.2 ps
   * - detailed route
     - 0 violations after the fourth iteration; 281,649 um of wire

The hold buffers are the main growth from the placed 49,155 cells to 64,097. Most of them sit on
the SRAM inputs and on scan paths, as the design review's R14 foresaw.

Sign-off (``build/flow2/signoff-full``)
---------------------------------------

::

    PASS  size, placement, structure, equiv, grid, parasitics, macros, corners, crossings,
          rtl, routing, power, exceptions, clocks, constrained, sdc
    FAIL  electrical   fail slew/func/SS: 39 pins over; worst _84330_/B 0.4073 ns (at most 0.32)
                       fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    FAIL  slack        fail output_setup/func/SS: -0.010428 ns, ... to lane_data[95]; 60 of 324 endpoints miss
                       fail output_hold/func/SS: -0.006902 ns, ... to lane_data[115]; 97 of 308 endpoints miss
                       fail hold/func/FF: -0.003145 ns, 32 of 26702 endpoints miss
                       fail hold/shift/SS: -0.056396 ns, transfer_beam[19] to pending_beam[19]; 238 of 26720 miss
    FAIL  ir           fail drop/VDD: 4.9537 % (at most 2.5), 31.2 mV at g_beam[5].u_queue.u_sram.u_macro
                       fail drop/VSS: 4.207 % (at most 2.5), 26.5 mV at g_beam[5].u_queue.u_sram.u_macro
    figures: power_mw=100.19 setup_slack_ns=-0.002387 hold_slack_ns=-0.057349 core_area_um2=18793

The separate ``--only decks`` run passed drc and lvs, but its drc read only 41 of the layout's 204
windows, so the vias between M6 and M7 and between M8 and M9 are not shown clean everywhere. The core_clk setup slack is +0.1 ps at SS and
+12.2 ps at FF, so the internal paths close. The misses are at the lane pins, in shift-mode hold,
and in the power grid.

A first sign-off run on the previous pass failed equiv, rtl and structure with 281 combinational
loops through the output ports. Each output buffer's input net kept the port's name, so the written
netlist joined the two. The scan stage now renames that net, and the three checks pass.

Own scripts (``make own-checks``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - insertion, worst sink or fwd_clk pin
     - 391.9 ps at fwd_clk[4]
     - 240.9 ps
     - 350 ps
   * - core_clk skew
     - 46.9 ps
     - 48.9 ps
     - 80 ps
   * - lane-to-lane forwarded clock spread
     - 18.0 ps
     - 9.8 ps
     - 150 ps
   * - port registers against their mean
     - -9.6 to +14.3 ps
     - -6.9 to +13.6 ps
     - 25 ps
   * - SRAM clock pin against its registers
     - +42.1 ps
     - +41.6 ps
     - 40 ps
   * - lane window (``views/lane_timing.csv``)
     - lanes 2 to 5 out, worst +40.4 ps
     - all within (-27.2 to +17.8 ps)
     - 35 ps
   * - clock-pin slew at TT
     - 97 ps (func), 102 ps (shift)
     -
     - 60 ps

The scan shift simulation passed on all 16 chains (4,435 bits compared), the four-state run passed,
and the SLVT share is 10.8%.

Causes and next fixes
---------------------

* The forwarded clocks arrive at 409 to 427 ps at SS (own report 392 ps at the worst pin), over the
  350 ps limit. The tree builder puts the clock gates on a macro tree and pads the register tree's
  root with about 50 ps of delay cells, and each forwarded clock adds about 110 ps after its lane's
  leaf. The lanes need their own short branch from the root.
* Each lane's window is spent by OCV on about 110 ps of unshared path on each side plus the rise and
  fall difference. One delay buffer is about 15 ps, so lane 2 stopped 14 ps off balance. Finer
  delay steps and a shorter data path are next.
* Shift-mode hold: with scan_clk on both trees the hclk tree and the core tree differ by about
  110 ps, and the flow repairs hold only in functional mode. A hold repair in shift mode, or an
  hclk tree balanced to the core tree, is next.
* The IR drop sits at the SRAMs, fed only by the M5 straps over their M4 pins. A denser grid over
  each SRAM is next.
* One 70-load net after hold repair breaks the slew limit, because no ``repair_design`` follows hold
  repair.

What does not match the committed scripts
-----------------------------------------

After this run ``scan_chains.tcl`` was changed to buffer ``scan_clk`` at its port (the
port_buffers miss above). That change has been run only on a copy of the scan stage, not through
the tree, routing and sign-off. The figures above are from the database before it.

.. image:: route-03-final.png
   :width: 45%

.. image:: route-03-routed.png
   :width: 45%
