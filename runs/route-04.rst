Route 04: lane clock branch, SRAM clock buffers at the pins, denser grid at the SRAMs
======================================================================================

Route-04 answered the causes found in route-03 with five changes, all in the flow scripts (the
RTL did not change). We ran ``make gds clock-reports`` on eight threads from the power grid stage
on, then the sign-off command's ``ir`` check alone on the final database. The other sign-off
checks did not run on this database.

* Each lane's 34 registers and its forwarded clock buffer share one leaf, fed by a northern and a
  southern trunk buffer from the chain of single buffers above the register tree's root.
* Each SRAM's clock buffer stands beside its clock pins.
* The lane data path (register, inverter after QN, port buffer) is SLVT, and SLVT delay cells
  between an LVT clock buffer and an LVT port buffer balance each forwarded clock at placement.
  After routing, a trim picks LVT or SLVT for each clock path cell.
* The grid has 0.216 um M5 pairs every 2.7 um, aligned on the SRAM columns, and M6 every 3.6 um.
* Hold repair runs with a 10 ps margin, ``repair_design`` follows it, and a new stage repairs hold
  in shift mode.

The power grid was chosen on the placed trial before the run, by running the sign-off command's
own drop analysis on the placed database with each candidate grid (same cell powers, 3.5 mW a
SRAM). The drop at the SRAM centres was:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 straps
     - VDD drop
   * - 0.12 um every 5.4 um (route-03)
     - every 10.8 um
     - 4.82%
   * - 0.12 um every 2.7 um, aligned
     - every 10.8 um
     - 4.36%
   * - 0.12 um every 2.7 um, aligned
     - every 5.4 um
     - 2.56%
   * - 0.216 um every 2.7 um, aligned
     - every 3.6 um
     - 2.00%
   * - 0.12 um every 2.7 um, aligned
     - every 2.7 um
     - 1.94%

Most of the drop sat in the single vias from M5 to M6 over each SRAM (1.6 mA through each of nine
vias), so M6 density mattered more than M5 width.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (routed, SS)
     - route-03
     - route-04
     - limit
   * - forwarded clock pins (flow report)
     - 409 to 427 ps
     - 342.8 to 347.0 ps
     - 350 ps, from the pin
   * - lane registers
     - 300 to 312 ps, five leaves a lane
     - 246.0 to 252.2 ps, one leaf a lane
     -
   * - core_clk registers, skew
     - 276 to 322 ps, 46 ps
     - 246 to 331.8 ps, 85.8 ps
     - 80 ps
   * - SRAM clock pins against their registers
     - up to +42.1 ps
     - +20.1 to +40.9 ps
     - 40 ps
   * - lane windows, setup and hold slack
     - -10.4 and -6.9 ps
     - -23.3 and +27.9 ps after the trim
     - 0
   * - IR drop, VDD and VSS
     - 4.95% and 4.21%
     - 2.11% and 1.51%
     - 2.5%
   * - hold buffers
     - 10,287
     - 13,501 functional, 467 shift
     -

The flow's clock report counts arrivals from the clock's edge at the port's driving cell, so its
figures include about 36 ps of the core_clk input before the pin. The own clock report, which
holds the insertion limit, counts from the core_clk pin (in route-03, 392 ps there against 409 to 427 ps
in the flow report). Skews and offsets are the same in both.

Global routing reported no overflow (20.3% usage), and detailed routing ended with no violations.

Causes and fixes
----------------

The lane windows came out late on the data side, by 17 to 30 ps. The shift-mode hold repair had put
one or two BUFx2 cells on lane data paths (``hold16851`` and others, between a lane register and its
inverter), because in shift mode the lane outputs are held to the tester's budget from the mean
clock arrival, and the lane registers are clocked about 50 ps before it. The functional-mode window
then had no room left for the trim, which can move a lane by about 6 ps. Read from the routed
database without those buffers, the lane outputs' shift-mode hold is +12 ps at SS and +3 ps at FF,
so the shift-mode repair now leaves the lane outputs alone and the sign-off run checks them.

The skew of 85.8 ps comes from the lane leaves landing 16 ps earlier when routed than at the
placement estimate, against 13 ps for the latest register. The lane target now lies 71 ps before
the latest register at the estimate (72 before), and each lane buffer is sized from BUFx16f down to
BUFx6f to meet it. A BUFx2 delay buffer added about 20 ps, too coarse for the 10 ps between the skew
and insertion limits.

Beam 5's SRAM read clock was 0.9 ps over its 40 ps offset. The SRAM buffers now tap the tree one
level earlier where that is closer.

The IR drop now meets the limit, and the two pending rows for it were removed.

.. image:: route-04-routed.png
   :width: 45%

The picture shows M2 (blue), M3 (green) and M4 (red) of the routed layout. The eight SRAMs stand in
two columns, with the queue controllers in the channel between them.
