Bowfin-SFA runs
===============

One row for each run that decided something. Slack figures are at SS (0.63 V, 100 C) with 5% OCV
and the specification's uncertainty, from OpenROAD's placement-based parasitic estimate until
routing. Before the clock tree is built the clocks are ideal, so the forwarded lane clocks count no
latency and the lane outputs' slack is not yet meaningful (see the records). Cells are placed
standard cells without tap and end cells.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 12 10 9 9 14

   * - run
     - stage reached
     - WNS core_clk (ps)
     - WNS lanes (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells / area (um2)
   * - ``trial-01``
     - detailed placement
     - -8.7
     - -71.1
     - -15.79
     - +10
     - n/a
     - n/a
     - 60,179 / 12,258
   * - ``trial-02``
     - detailed placement
     - +12.9
     - -72.0
     - -16.10
     - +10
     - 0 tiles
     - n/a
     - 49,155 / 10,570
   * - ``route-03``
     - GDS, sign-off run (no decks, bench or gatesim in it)
     - +0.1
     - -10.4
     - -0.24 (lanes)
     - -6.9 (lanes, SS); -56 (shift)
     - 0
     - 0
     - 64,097 / 64.7% utilization
   * - ``route-04``
     - GDS; sign-off ``ir`` only
     - n/a
     - -23.3 (after trim)
     - n/a
     - +27.9 (lanes)
     - 0
     - 0
     - 13,968 hold buffers added
   * - ``route-05``
     - GDS (flow report only)
     - n/a
     - +12.3 (after trim)
     - n/a
     - +12.4 (lanes)
     - 0
     - 0
     - skew 79.1 ps
   * - ``clean-06``
     - make signoff from a clean checkout
     - +0.009
     - +12.3
     - 0
     - -0.85 (FF); -51.4 (shift)
     - 0
     - 0
     - 67,182 / 65.9% utilization
   * - ``clean-08``
     - make signoff from a clean checkout
     - -21.5
     - +12.6
     - -0.32
     - -5.4 (FF); -9.9 (shift)
     - 0
     - 0
     - 67,342 / 66.0% utilization
   * - ``trial-09``
     - global route
     - +11.1
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 6,599 hold buffers added
   * - ``trial-10``
     - global route
     - +12.2
     - n/a
     - n/a
     - -15.5 (73 registers, estimate)
     - 0
     - n/a
     - 55,379 / 62.9% utilization
   * - ``clean-12``
     - make signoff from a clean checkout; stopped in the hold repair on the routed design (DRT-1231)
     - -6.7 (lane 5, before trim)
     - n/a
     - n/a
     - -20.96 (FF, before repair)
     - 0
     - 0
     - 55,907 placed before routing
   * - ``trial-13``
     - sign-off run, from clean-12's 4_5
     - +8.5
     - -3.8 (lane 5)
     - n/a
     - +1.8 (FF); +1.3 (shift)
     - 0
     - 0
     - 56,103 / 63.7% utilization
   * - ``trial-14``
     - sign-off run, from trial-13's 3_3
     - +8.6
     - +11.4
     - 0
     - +2.3 (FF); +2.3 (shift)
     - 0
     - 0
     - 56,443 / 63.9% utilization
   * - ``trial-15``
     - global route, stopped (no convergence)
     - n/a
     - n/a
     - n/a
     - n/a
     - not removed
     - n/a
     - clock nets at double width
   * - ``clean-16``
     - make signoff from a clean checkout of 78d3b7a: release 1.0
     - +8.6
     - +11.4
     - 0
     - +2.3 (FF); +2.3 (shift)
     - 0
     - 0
     - 56,443 / 63.9% utilization
   * - ``clean-19``
     - make signoff from a clean checkout of aa016e6: release 1.1
     - +10.0
     - +11.6
     - 0
     - +2.1 (FF); +2.1 (shift)
     - 0
     - 0
     - 56,512 / 63.9% utilization
   * - ``clean-21``
     - make signoff from a clean checkout of 97b3a7e: release 1.1 repeated
     - +10.0
     - +11.6
     - 0
     - +2.1 (FF); +2.1 (shift)
     - 0
     - 0
     - 56,512 / 63.9% utilization
   * - ``trial-17``
     - GDS and own clock report, from clean-16's 3_4
     - n/a
     - n/a
     - n/a
     - +4.4 (FF, flow)
     - 0
     - 0
     - tree buffers moved to their loads' side, core_clk port buffer
   * - ``trial-18a``
     - global route, not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - clock nets on M4 to M7, port buffer
   * - ``trial-18b``
     - global route, not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - trial-18a with trial-17's buffer moves
   * - ``trial-20``
     - global route, stopped (overflow)
     - -74.3 (placement)
     - n/a
     - n/a
     - n/a
     - not removed
     - n/a
     - prefetch buffers in regions on the read side
   * - ``trial-21``
     - global route, from clean-19's netlist
     - -138.7 (global route)
     - n/a
     - n/a
     - n/a
     - 0 (36 extra iterations)
     - n/a
     - SRAM crossings, every unit held in its band by placement regions
   * - ``trial-22``
     - detailed placement, stopped
     - -236.9 (placement)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings, west band with the port registers only
   * - ``trial-23``
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trial-21 with a trunk for each side of the columns (latest register 48 ps later)
   * - ``trial-24``
     - global route
     - -12.0 (global route)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - crossings, placer free
   * - ``trial-25``
     - global route, from clean-19's 3_4
     - +19.8 (global route)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - release 1.1's floorplan with copied clock gates
   * - ``trial-26``
     - global route, from trial-24's 3_4
     - -8.0 (global route)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - crossings and copied clock gates
   * - ``trial-27``
     - GDS, from trial-26's 3_4
     - -1.2 (flow's extraction)
     - n/a
     - n/a
     - +5.1 (SS), +5.2 (FF), flow
     - 0
     - n/a
     - SRAM taps and lane limit of design review F1 and F2
   * - ``trial-28``
     - GDS and sign-off command, from trial-27's 4_3
     - +10.3
     - +10.3 (lane trim)
     - 0
     - +13.0 (SS), +5.9 (FF); +0.9 (shift)
     - 0
     - 0
     - hold repair after the tree keeps 15 ps of setup; lane trim capped
   * - ``trial-29``
     - clock tree, from trial-28's 3_4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - outlying port registers moved to nearby leaves; not kept
   * - ``clean-23``
     - make signoff from a clean checkout of b972463
     - +20.2
     - +10.3 (lane trim)
     - 0
     - +13.0 (SS), +5.9 (FF); +0.9 (shift)
     - 0
     - 0
     - 56,610 / 64.1% utilization
   * - ``clean-22``
     - stopped at detailed routing
     - -8.0 (global route)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - clean checkout of 6b12168; its global route equalled trial-27's, so it was stopped for clean-23
   * - ``trial-30``
     - clock tree, from clean-23's 3_4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - region trunks before the tree; latest register 96 ps later; dropped
   * - ``trial-31`` to ``trial-38``
     - clock tree, from clean-23's 3_4 (trial-34 and trial-35 to global route)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (trial-34, trial-35)
     - n/a
     - the builder's tree split across the columns after it is built, step by step
   * - ``trial-39``
     - global route, from clean-23's 3_4; stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - flow of commit 3d6b755; clock spread 72.1 ps at SS at global route
   * - ``trial-40``
     - global route, from clean-23's 3_4
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - moves kept within tree and level; 17 trunks, spread 79.5 ps; not kept
   * - ``clean-24``
     - make signoff from a clean checkout of 3d6b755: release 1.2's figures and views
     - +17.5
     - +12.0 (lane trim)
     - 0
     - +11.6 (SS), +4.6 (FF); +4.5 (shift)
     - 0
     - 0
     - 56,760 / 64.2% utilization
   * - ``clean-25``
     - make signoff from a clean checkout of 3b9b760, stopped in the sign-off run and run again in
       its folder
     - as clean-24
     - as clean-24
     - 0
     - as clean-24
     - 0
     - 0
     - databases byte for byte clean-24's; SIGNOFF PASS, every own script PASS
   * - ``trial-41``
     - tree stage, from clean-25's 3_4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree stage's closing check and clean-ups; tree database byte for byte clean-25's
   * - ``clean-26``
     - make signoff from a clean checkout of 66ce356
     - as clean-24
     - as clean-24
     - 0
     - as clean-24
     - 0
     - 0
     - databases byte for byte clean-25's; SIGNOFF PASS, every own script PASS
   * - ``clean-27``
     - make signoff from a clean checkout of b78ab3f: release 1.2
     - as clean-24
     - as clean-24
     - 0
     - as clean-24
     - 0
     - 0
     - databases byte for byte clean-26's; SIGNOFF PASS, every own script PASS
   * - ``trial-42``
     - ECO 1 on clean-27's final database, to fill and GDS
     - +12.0
     - +12.0
     - 0
     - +3.8 (shift, FF)
     - 0
     - 0
     - 1,919 cells added, 1,554 removed, none moved; ECO sign-off passed all but ``record``
   * - ``clean-28``
     - make signoff from a clean checkout of dce828e: release 1.2, then ECO 1 (release 1.3)
     - +12.0
     - +12.0
     - 0
     - +3.8 (shift, FF)
     - 0
     - 0
     - release 1.2 byte for byte clean-24's, ECO byte for byte trial-42's; SIGNOFF PASS on both
       configurations and at ``--release``
   * - ``trial-43``
     - ECO 2 on release 1.3's final database (``make eco`` at a3ad5a7), to fill and GDS
     - +12.0
     - +12.0
     - 0
     - +3.4 (shift, FF)
     - 0
     - 0
     - 2,557 cells added, 1,147 removed, none moved; ECO sign-off passed all but ``record``, and
       SIGNOFF PASS once recorded
   * - ``clean-29``
     - make signoff from a clean checkout of 6554ea6: release 1.2, ECO 1, then ECO 2 (release 1.4)
     - +12.0
     - +12.0
     - 0
     - +3.4 (shift, FF)
     - 0
     - 0
     - release 1.2 byte for byte clean-24's, ECO 1 clean-28's, ECO 2 trial-43's; SIGNOFF PASS on
       all three configurations and at ``--release``

Records: ``trial-01-02.rst``, ``route-03.rst``, ``route-04.rst``, ``route-05.rst``, ``clean-06.rst``,
``clean-08.rst``, ``trial-09-10.rst``, ``clean-12.rst``, ``trial-13-15.rst``, ``clean-16.rst``,
``trial-17-20.rst``, ``clean-19.rst``, ``trial-21-29.rst``, ``clean-23.rst``, ``trial-30-40.rst``,
``clean-24.rst`` (also clean-25 to clean-27 and trial-41), ``trial-42.rst`` (ECO 1), ``clean-28.rst`` (release 1.3),
``trial-43.rst`` (ECO 2), ``clean-29.rst`` (release 1.4). Trial-09 and trial-10 stopped at global route, where both
corners are loaded, so their lane and hold figures are estimates. The slack figures of route-03, clean-06, clean-08, trial-13, trial-14, clean-16, clean-19, clean-21, trial-28, clean-23 and clean-24 are the sign-off command's,
on parasitics extracted from the routed layout. Route-04's and route-05's come from the flow's own
clock report on the same kind of parasitics, since the sign-off command did not run on them (only
its ``ir`` check on route-04). Clean-07 was stopped at the clock tree stage and decided nothing.
``signoff.csv`` holds the figures that the sign-off command recorded from clean-24's build, in a
second run once clean-24's views were committed (``clean-24.rst``).
