Trials 21 to 29: SRAM columns with crossings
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
taps then take the spread at SS from 85.1 to 71.9 ps.

Routed
------

Trial-27 went on to GDS, and trial-28 took trial-27's database after the tree's repair (4_3) with the
hold repair after the tree keeping 15 ps of setup. Trial-28 then had the lane trim's cap on the
forwarded clocks and ran the whole sign-off command and the own scripts. Figures at SS unless
stated, own clock report from its own extraction, setup and hold from the sign-off command (trial-28)
or the flow's extraction (trial-27):

.. list-table::
   :header-rows: 1

   * - figure
     - clean-19 (release 1.1)
     - trial-27
     - trial-28
   * - setup, func
     - +10.0 ps
     - -1.2 ps (``g_beam[0].u_input.desc_ready``)
     - +10.3 ps, +18.8 ps at FF
   * - hold, func and shift
     - +11.6 / +2.1 ps (SS / FF), shift +5.0 / +2.1 ps
     - +5.1 / +5.2 ps (flow)
     - +13.0 / +5.9 ps, shift +0.9 / +2.7 ps
   * - hold cells after the functional hold repair after the tree
     - 2,067
     - 2,236
     - 2,235
   * - clock-pin slew at TT (own, func)
     - 62.7 ps, 6 pins over 60 ps
     - 37.0 ps
     - 37.1 ps (sign-off command 28.5 ps)
   * - core_clk skew
     - 90.4 ps
     - 70.8 ps
     - 70.8 ps, 46.4 ps at FF
   * - insertion, sinks and forwarded clocks
     - 334.2 ps
     - 352.0 ps (``fwd_clk[3]``)
     - 346.8 ps
   * - port registers against the mean
     - 17.3 ps
     - 25.5 ps
     - 25.6 ps, 19.8 ps at FF
   * - SRAM clock pins against their registers
     - 32.8 ps
     - 39.2 ps
     - 39.2 ps
   * - clock nets across a column, not designed
     - 167
     - 55
     - 55
   * - IR drop
     - 2.15%
     - not run
     - 2.03%

In trial-27 the worst setup paths were west inputs into the readies, each behind two hold cells from
the repair after the tree, and the forwarded clock of lane 3 passed 350 ps by 2 ps. Trial-28's hold
repair inserted as many hold cells as trial-27's but kept them off the paths that had less than 15 ps
of setup, and the routed hold ECO then needed one more. (The commit that made this change counted
382 against 795, which are the repair's last pass only.)
The lane trim's cap put every forwarded clock at 346.7 ps or less, and the lanes kept 10.5 to 13.7 ps
of setup and hold at their pins. In trial-28 the sign-off command passed every check except
``rebuilt`` (the committed views are release 1.1's) and ``clocks``, which failed only because the
pending row for the TT clock slew no longer had a failure under it.

Two own figures miss. Two port registers of beam 7 (``desc_port_valid`` and ``desc_ready``) stand on
one leaf in the channel, 56 um from their pins, 25.6 ps after the mean. At the tree's placement
estimate they were 14.0 ps after it. Trial-29 moved every ungated port register more than 10 ps from
the mean at that estimate to a nearby leaf nearer the mean (17 moves), but not these two, and it
was not routed or kept. A first version also moved the clock gates of port register groups and wrecked
hold (-372.5 ps against -298.4 ps at that estimate), because that estimate does not carry a gate's
delay to its registers. The tree builder's own leaves still cross the columns in 55 places, the worst
with 31.5 um of wire for 16.3 um of span, where the own report allows only the flow's trunks.

Not run on these trials: the sign-off command and the views except on trial-28, and the own scripts
except the clock report on trial-27 and all of them on trial-28.
