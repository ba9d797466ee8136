Trials 30 to 40: a clock tree that stays between the SRAM columns
================================================================

Release 1.2 (clean-23) met every clock target but two rules of the own clock report: 55 clock nets
of the tree builder's own crossed an SRAM column, where only the flow's trunks may, and two port
registers of beam 7 stood 25.6 ps after the mean register arrival against 25 ps. Their leaf in the
channel was fed across column A by a level-6 net whose driver stood in the west band, and read 6 ps
later than that net's western leaves. Both misses therefore come from tree nets with pins on both
sides of a column.

Every trial starts from clean-23's placed database (``3_4_scan_chains.odb``, the same as trial-28's)
and changes only the clock tree stage, with 7 threads beside another run. The figures at the tree's
stage come from the own clock report on the stage's database with the placement estimate
(``PARASITICS=placement``, platform wire parasitics), at SS; they read worse than routed ones, so
they are compared only with clean-23's tree read the same way. The global-route figures come from
``make global-route-clock``.

Region trunks built before the tree (trial-30)
----------------------------------------------

Trial-30 hung each region's sinks (west band, channel, east band) on a trunk buffer at the mouth of
the crossing nearest to them, so that the tree builder would build each region's tree below its
trunk, as trial-23 had on trial-21's placement. The builder treats a trunk buffer as a sink: it
built a tree of its own from the clock mux to the trunk buffers (path depth 2 to 3), then each
region's tree, and balanced every branch to the latest with 95 delay buffers (clean-23: 48)::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 95 delay buffers
    latest register 422.2 ps, port buffer input 12.1 ps, lane leaf target 266.1 ps

The latest register came 96 ps later than clean-23's 326.7 ps at the same point, and the builder's
own region trees still crossed the columns from their trunk buffers (17 nets). The approach was
dropped.

Splitting the builder's tree after it is built (trials 31 to 39)
----------------------------------------------------------------

The builder's single tree keeps its depth and balance, so the later trials leave it as it is and
take every net across a column apart after it is built (the plan, Clock regions):

* Trial-31 copies each clock gate for every region that holds some of its registers, counting every
  register (clean-23 counted only those within the column's height, so the registers below beam 6's
  SRAM kept beam 6's prefetch-buffer trees across column A), and moves each tree load in another
  region than its driver's to a same-tree net there whose driver arrives within 5 ps. Every gated
  tree then stayed in its region, but the loads piled onto a few nets (one took 15 leaf buffers),
  and skew and insertion at the estimate grew by 4 and 5 ps.
* Trial-32 judges a net by the report's own rule (pins west and east of a column, within its
  height), lets a net take at most two loads more than it had (14 in all), and moves a driver whose
  loads all stand across the column to them. The stage then saw 8 nets left, but the report found
  18: the builder leaves some buffers over a column, and the last legalization put them on one side
  or the other.
* Trial-33 gives the far loads of every net still across a column to a copy of its driver at the
  mouth of the nearest crossing, fed from the driver's own input (``clock_trunk_*``).
* Trial-34 legalizes the tree before judging its nets. No builder net is left across a column, but
  beam 4's SRAM clock tap, chosen among the ancestors of one nearby register's leaf with the
  crossing nets left out, came 45.3 ps after some of its input registers.
* Trial-35 takes the SRAM tap from any ungated tree net within 40 um on the pins' side, aimed at the
  middle of the input registers' arrivals, and weighs a candidate net's distance at 0.3 ps/um (0.1
  before), since the estimate reads clock wires on M5.
* Trials 36 to 39 add the port register step (the plan, Port registers). Trial-36 and trial-37
  looked the registers up by their timing names, which the database escapes, so every register with
  a bracket in its name was skipped; only ``anchor_sample`` and the core reset register moved.
  Trial-38 fixed the look-up and found beam 7's two registers at +24.1 ps, with no leaf within
  20 um inside 8 ps of the mean. Trial-39 takes a leaf within 10 ps that is 6 ps nearer, and moved
  both to a leaf 4 um away at +8.1 ps.

Trial-39's tree stage is the flow of commit 3d6b755. It prints::

    tree loads moved to their own side of a column: 49, drivers moved: 6, nets left across a column: 10
    trunk copies of tree buffers: 10
    g_beam[7].u_input.desc_port_valid$_SDFF_PP0_ from +24.1 ps to about +8.1 ps of the mean on clknet_leaf_396_core_clock_regs
    g_beam[7].u_input.desc_ready$_SDFF_PP0_ from +24.1 ps to about +8.1 ps of the mean on clknet_leaf_396_core_clock_regs
    tree nets across a column at the end of the stage: 0 ()

The ten trunks are the two level-1 branches of the register tree and of the clock-gate tree, four
level-3 branches of the clock-gate tree, one level-5 branch and one leaf.

At the tree's stage
-------------------

Own clock report, placement estimate, SS:

.. list-table::
   :header-rows: 1

   * - run
     - insertion
     - skew
     - port registers
     - SRAM pins
     - nets across a column, not trunks
   * - clean-23
     - 358.5 ps
     - 92.8 ps
     - 26.1 ps
     - 40.8 ps
     - 55
   * - trial-30
     - 432.9 ps
     - 172.7 ps
     - 31.5 ps
     - 46.9 ps
     - 17
   * - trial-31
     - 363.5 ps
     - 96.8 ps
     - 25.7 ps
     - 30.6 ps
     - 26
   * - trial-32
     - 347.4 ps
     - 92.1 ps
     - 24.7 ps
     - 27.0 ps
     - 18
   * - trial-33
     - 342.5 ps
     - 86.2 ps
     - 25.3 ps
     - 35.6 ps
     - 11
   * - trial-34
     - 340.6 ps
     - 84.3 ps
     - 27.1 ps
     - 45.3 ps
     - 0
   * - trial-35
     - 334.9 ps
     - 78.6 ps
     - 23.3 ps
     - 36.3 ps
     - 0
   * - trial-39
     - 334.9 ps
     - 78.6 ps
     - 22.1 ps
     - 36.3 ps
     - 0

At global route
---------------

``make global-route-clock``; arrivals from the core_clk port buffer's input. Trial-27's tree is
release 1.2's (clean-23 differs from it only in the hold repair after the tree).

.. list-table::
   :header-rows: 1

   * - run
     - clock slew at TT, pins over 60 ps
     - spread at SS, and at TT
     - latest sink at SS
   * - clean-19
     - 78.0 ps, 26
     - 97.2 ps, 90.2 ps
     - 342.7 ps
   * - trial-27
     - 42.5 ps, 0
     - 71.9 ps, 56.5 ps
     - 326.8 ps
   * - trial-34
     - 48.9 ps, 0
     - 73.3 ps, 58.3 ps
     - 315.1 ps
   * - trial-35
     - 48.8 ps, 0
     - 71.8 ps, 56.1 ps
     - 313.6 ps
   * - trial-39
     - 48.8 ps, 0
     - 72.1 ps, 56.2 ps
     - 313.9 ps

The split tree reaches its latest register 13 ps sooner than release 1.2's, since the loads that it
moves no longer hang on wires round a column, and its spread is the same. The worst clock-pin slew
at TT rises from 42.5 to 48.8 ps, on the clock-gate tree's leaves, within the 60 ps limit. Trial-39
was stopped in detailed routing, because clean-24 runs the same flow from a clean checkout
(``clean-24.rst``).

Trial-40
--------

A reading of the clock regions against the requirements (design review, G1 to G8) found that the
moves treat the register tree and the clock-gate tree as one, and that some trunk copies carry a
single load or cross a column twice. Trial-40 keys each move on the tree (the clock gate, the clock
mux or the builder's register-tree split above the net) and the level, judges it by the load's own
arrival after a trial connection, places each copy on the side of its feed, and takes SRAM taps
from the register tree only. The moves then found fewer homes (38 loads against 49), and 17 nets
went to trunk copies, 9 of them with a single load. SRAM 0 had no register-tree tap that kept it
within 35 ps of its registers and took one at 325.1 ps, against registers at 285.8 to 301.2 ps and
the latest register at 315.7 ps. The stage took 27 minutes against 9, for about a hundred placement
estimates. At global route the clock-pin slew at TT was 50.1 ps and the spread at SS 79.5 ps, against
trial-39's 48.8 and 72.1 ps, and SRAM 0's clock pins were the latest sinks. It is not in the flow.
