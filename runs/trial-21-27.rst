Trials 21 to 27: SRAM columns with crossings
============================================

Release 1.1 (clean-19) misses the clock-pin slew at TT and the core_clk skew. Its records trace both
to clock nets with pins on both sides of an SRAM column, which ran round the column's end because
over the SRAMs only M6 crosses. These trials redesign the floorplan round designed crossings and then
rework the top of the clock structure. All of them start from clean-19's synthesized netlist, which
the RTL freeze keeps, and run 7 or 8 threads beside other runs.

We first counted what crosses each column on clean-19's routed database
(``flow/scripts/column_demand.tcl``, table in the plan, Floorplan). The busiest SRAM row carries 190
nets over column A on M6, and the three 0.96 um gaps carry 71. A gap of 5.28 um holds about 110 M4 and
140 M2 tracks besides its M6.

Floorplan
---------

From trial-21 on, stacked SRAMs stand at a 38.88 um pitch with no rows in the 5.28 um between them,
the column is centred in the core, and the register band is 21.60 um deep beside the column tops.

* Trial-21 also held every unit in its band, with inclusive placement regions during global
  placement. Every register then stood in its band (only the input stages' reset registers, which
  carry no unit path of their own, did not), but the nets across column A rose from 849 to 2,114 and
  those across column B from 522 to 870 (the floorplan check's figures on the placed databases),
  global route needed 36 extra iterations against clean-19's 9,
  the routing demand rose by 27%, and the clock tree came out far worse (table below).
* Trial-22 put only the port registers, skid buffers and their gates in the west band and the rest of
  each input stage in the channel, the narrowest cut of the data flow. Global placement at first
  stopped with GPL-0301 because the placer counts all 547 um2 of the core's tap cells against each
  region, so the west band was left to what the regions leave. Placed, the worst core_clk path was
  -237 ps, inside beam 5's frame queue, whose logic the 75 um channel spread out. It was stopped there.
* Trial-24 kept the crossings and left the placer free, as in clean-19. The nets across the columns
  stayed near clean-19's (844 and 596), and the clock came out better than clean-19's.

Trial-21's placement, registers by unit as in the README's picture, bands held:

.. image:: trial-21-place.png
   :width: 280

Trial-24's placement, placer free:

.. image:: trial-24-place.png
   :width: 280

Clock structure
---------------

* Trial-23 built the top of the tree from the floorplan (from trial-21's placement): each side's
  sinks hung on a trunk buffer at the mouth of a crossing, and the tree builder built each side's tree
  below it. The builder then balanced the three trees by delaying the channel's, and the latest
  register at the tree's estimate (SS, derated) moved from 361.8 to 409.7 ps. It was stopped after the
  tree and is not in the flow.
* Trial-25 (clean-19's floorplan and placement) and trial-26 (trial-24's) copy each clock gate that
  has registers on both sides of a column, beside it, for the far side (34 and 55 copies), and leave
  the input ports out of the global-route hold repair.
* Trial-27 (trial-26's placement) adds the SRAM tap and lane limits that the review of the new plan
  asked for (design review F1 and F2): SRAM clock pins now arrive at 305 to 309 ps against the latest
  register's 326.7 ps at the tree's estimate, and no lane passes 266.1 ps.

Results at global route
-----------------------

``flow/scripts/global_route_clock.tcl`` routes the global-route database again and reads the clock
from its parasitics, counting arrivals from the core_clk port buffer's input. Slew is at every clock
input pin, and the spread covers every register and SRAM clock pin of core_clk. The core_clk setup
slack is the stage's own report at SS.

.. list-table::
   :header-rows: 1

   * - run
     - clock slew at TT, pins over 60 ps
     - spread at SS, and at TT
     - latest sink at SS
     - core_clk setup at SS
   * - clean-19
     - 78.0 ps, 26
     - 97.2 ps, 90.2 ps
     - 342.7 ps
     - +13.1 ps
   * - trial-21
     - 166.7 ps, 28
     - 126.9 ps, 108.7 ps
     - 380.5 ps
     - -138.7 ps
   * - trial-24
     - 53.8 ps, 0
     - 85.1 ps, 67.2 ps
     - 341.1 ps
     - -12.0 ps
   * - trial-25
     - 72.8 ps, 9
     - 97.5 ps, 81.7 ps
     - 341.5 ps
     - +19.8 ps
   * - trial-26
     - 42.5 ps, 0
     - 78.2 ps, 59.5 ps
     - 332.1 ps
     - -8.0 ps
   * - trial-27
     - 42.5 ps, 0
     - 71.9 ps, 56.5 ps
     - 326.8 ps
     - -8.0 ps

The crossings do most of the work: clean-19's floorplan with copied gates (trial-25) gains a little,
while the crossings alone (trial-24) take every clock pin under 60 ps. The gate copies and the SRAM
taps then take the spread at SS from 85.1 to 71.9 ps. Trial-26 and trial-27 set the flow of release
1.2, whose clean build is clean-22.

Two figures of trial-27 need watching once routed. The forwarded clocks read 347.6 to 367.1 ps at SS
here, because the lanes sit at the insertion limit that the later register tree forces (design
review F1). Routed, clean-19's forwarded clocks followed their lane leaves by 88 ps, against about
100 ps at this estimate. The worst core_clk setup paths are west inputs into the descriptor and
symbol readies (``desc_ready``, ``in_ready``) and the descriptor port registers, at -8.0 ps. Each
carries the two hold cells that the repair after the tree gives the input ports.

The global-route hold repair no longer touches the input ports, whose budgets it counted from a
register picked before the routes exist. In clean-19 that repair put 133 hold cells on west inputs,
which the extracted design did not need. A rerun of that stage from clean-19's database with the
change added none there and raised the worst west setup at the placement estimate from -8.7 to
+14.8 ps. That rerun was not routed.

Not run on these trials: detailed routing (except trial-27, recorded in clean-22's record), the
sign-off command and the views.
