Clean 24: release 1.2, the clock tree kept between the SRAM columns
===================================================================

We cloned the repository at commit 3d6b755 into an empty folder and ran ``make signoff
NUM_CORES=8 JOBS=8`` with an empty HOME. The commit holds release 1.2's floorplan with the clock
tree stage of trial-39 (``trial-30-40.rst``): the clock gates copied for every region that holds some
of their registers, the builder's nets across a column taken apart after the tree, ten trunk copies
through the crossings, SRAM clock taps from any ungated tree net on the pins' side, and beam 7's two
port registers moved off their late leaf. Synthesis to the end of the own scripts took 101 minutes.
The tree stage printed the same lines as trial-39's, which ran with 7 threads against 8.

Verdict
-------

The commit still held clean-23's timing views, so the run inside ``make signoff``
gave::

    SIGNOFF FAIL bowfin_sfa (not signed off): 28 passed; failed: rebuilt; not applicable: lock,
    frozen, antenna, levels, faults

``rebuilt`` failed on the Liberty views only (the LEF was the same). Every own script passed:

::

    clock_report: PASS at SS
    clock_report: PASS at FF
    clock_report: PASS at TT
    clock_report: PASS at TT            (shift mode)
    lane_table: PASS, every lane within +-35 ps at SS and FF
    cell_mix: PASS, SLVT share 14.05% within 28%
    SCAN PASS: 4441 bits through 16 chains in 1082 shift cycles
    FOUR-STATE PASS: control outputs known in every cycle for 3000 core_clk cycles after reset
    view_ports: PASS, 4 views match the ports of bowfin_sfa

We then committed the built Liberty views and the lane table with an empty pending list (commit
4062631) and ran the sign-off command on the same build with ``--record``, which wrote
``runs/signoff.csv``::

    SIGNOFF PASS bowfin_sfa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

On a checkout of commit 3b9b760, which holds those figures, the release run on the same build
gave::

    SIGNOFF PASS bowfin_sfa: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The own clock report of that commit, which also fails a ``clock_trunk_*`` net with a routed segment
over an SRAM, passed on the same build at SS, FF and TT in both modes. The lock check is not
applicable in a clone with nothing beside it that holds the locked limits.

Figures
-------

Sign-off command unless marked own; own figures from the project's extraction of the final
database.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-19 (release 1.1)
     - clean-23
     - clean-24
   * - setup, func, SS / FF (the worst is a lane output)
     - +10.0 / +19.2 ps
     - +10.3 / +18.8 ps
     - +12.0 / +19.0 ps
   * - setup on register paths, SS
     - not recorded
     - +20.2 ps (``desc_valid[0]`` into beam 0's ``desc_ready``)
     - +17.5 ps (``in_data[54]`` into beam 1's ``skid_data[22]``)
   * - hold, func, SS / FF
     - +11.6 / +2.1 ps
     - +13.0 / +5.9 ps
     - +11.6 / +4.6 ps
   * - hold, shift, SS / FF
     - +5.0 / +2.1 ps
     - +0.9 / +2.7 ps
     - +4.5 / +3.7 ps
   * - clock-pin slew at TT
     - 60.2 ps on 2 flops
     - 28.5 ps
     - 30.4 ps
   * - clock-pin slew at TT, own (func / shift)
     - 62.7 ps, 6 pins over 60 ps
     - 37.1 / 41.5 ps
     - 43.2 / 43.2 ps
   * - core_clk skew, SS / FF (own)
     - 90.4 / 69.2 ps
     - 70.8 / 46.4 ps
     - 69.4 / 44.7 ps
   * - insertion, SS / FF (own)
     - 334.2 / 219.9 ps
     - 346.8 / 221.9 ps
     - 339.7 / 210.3 ps
   * - lane-to-lane forwarded clocks, SS (own)
     - 3.1 ps
     - 3.1 ps
     - 8.8 ps
   * - lane windows, SS / FF
     - -18.4 to +18.3 / not recorded
     - -17.0 to +19.7 / within 13.0 ps
     - -18.4 to +18.0 / within 11.0 ps
   * - port registers against the mean, SS / FF (own)
     - 17.3 ps / not recorded
     - 25.6 ps, 2 over 25 / 19.8 ps
     - 20.2 / 15.3 ps
   * - port registers against the mean, SS (sign-off command, bar 47 ps)
     - not recorded
     - 24.9 ps
     - 19.2 ps
   * - SRAM clock pins against their registers, SS (own)
     - 32.8 ps
     - 39.2 ps
     - 31.4 ps
   * - clock nets across a column, not the flow's trunks (own)
     - 167
     - 55
     - 0
   * - hold cells after the tree's hold repairs, functional + shift (``make hold-census``)
     - not recorded
     - 2,235 + 263
     - 2,455 + 214
   * - of which at input ports / SRAM inputs / scan inputs
     - not recorded
     - 470 / 1,148 / 503
     - 536 / 1,137 / 577
   * - signal slew
     - 273 ps
     - 289 ps
     - 312 ps (``u_ahb_clock_mux/u_mux/B2``, the scan clock into the hclk mux)
   * - IR drop, VDD
     - 2.15%
     - 2.03%
     - 2.03%
   * - SLVT share
     - 13.9%
     - 14.1%
     - 14.05%
   * - placed cells, utilization
     - 56,512, 63.9%
     - 56,610, 64.1%
     - 56,760, 64.2%
   * - wire
     - 307 mm
     - 305 mm
     - 305 mm

The ten trunk nets cross their columns between two SRAMs, with routed wire within 1.2 um of their
span (own clock report, SS)::

    A  clock_trunk_clkbuf_1_0_0_core_clock_0_net                    32.1 um routed       31.6 um span    3 pins  designed trunk
    A  clock_trunk_clkbuf_3_5_0_core_clock_3_net                    46.5 um routed       46.5 um span    4 pins  designed trunk
    B  clock_trunk_clkbuf_leaf_217_core_clock_regs_8_net            49.2 um routed       49.0 um span    2 pins  designed trunk
    B  clock_trunk_clkbuf_3_6_0_core_clock_4_net                    53.7 um routed       53.9 um span    4 pins  designed trunk
    FIGURE column_crossing_clock_nets_SS 0

The split tree needs 220 more hold cells after the tree than clean-23's, 66 of them at the input
ports and 74 at scan inputs; we have not traced which moved branches ask for them. Setup on register paths lost 2.7 ps (+20.2 to +17.5 ps
at SS) and still keeps more than the lanes' +12.0 ps.

The forwarded clocks arrive at 330.9 to 339.7 ps at SS (343.7 to 346.8 ps in clean-23, where the
lane trim's 346 ps cap held most of them), so they now spread by 8.8 ps against 3.1 ps. The worst
signal slew moved to the scan clock's input of the hclk clock mux, 8 ps under the 320 ps limit.

Pictures
--------

Final placement, registers by unit, and the routed layout:

.. image:: clean-24-final.png
   :width: 280

.. image:: clean-24-routed.png
   :width: 280

Beam 4's prefetch buffer 3, as in ``clean-16-clock-crossing.png`` and ``clean-23-clock-crossing.png``
(window 20 to 75 um by 0 to 75 um): the gate's tree in the west band and its copy's in the channel,
neither across column A:

.. image:: clean-24-clock-crossing.png
   :width: 280

The ten trunk nets over the whole core, each through a crossing between two SRAMs::

    klayout -z -rd def_file=build/flow/final/bowfin_sfa.def -rd window="0 0 118.8 164.16" \
      -rd nets="clock_trunk_*" -rd png=PICTURE -r flow/scripts/clock_route_picture.py

.. image:: clean-24-trunks.png
   :width: 280

Rebuilds of the release
-----------------------

Each rebuild below is ``make signoff NUM_CORES=8 JOBS=8`` in a fresh clone with an empty HOME.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - run
     - commit
     - what the commit adds to 3d6b755
     - outcome
   * - clean-25
     - 3b9b760
     - clean-24's views, lane table and recorded figures
     - every database from ``2_1`` to the final one, and the final DEF, byte for byte clean-24's
       (checksums); ``strmcmp`` finds no difference between the two GDS files, which differ only in
       their time stamps. The first session's run was stopped in the sign-off run after ``ir``. The
       same ``make signoff`` was run again in the same folder the next session: make found every
       flow stage up to date and ran only the sign-off command and the own scripts (33 min), which
       gave SIGNOFF PASS (29 passed; ``rebuilt`` 4 of 4, ``record`` 20 of 20) and every own script
       PASS
   * - clean-26
     - 66ce356
     - records only (README and run records)
     - one uninterrupted run, 107 min, peak 11.7 GB. Every database from ``2_1`` to the final one,
       and the final DEF, byte for byte clean-25's. SIGNOFF PASS, 29 passed (``rebuilt`` 4 of 4,
       ``record`` 20 of 20), and every own script PASS, with the lines of clean-24's listed above;
       the lane table rewrote ``views/lane_timing.csv`` unchanged. ``signoff run --release`` on the
       same build: SIGNOFF PASS, 29 passed (18 min), with mutants 13 and 23 listed as survivors
   * - clean-27
     - b78ab3f
     - the tree stage's closing check and clean-ups (trial-41 below)
     - one uninterrupted run, 104 min, peak 11.6 GB. Every database from ``2_1`` to the final one,
       and the final DEF, byte for byte clean-24's and clean-26's (checksums), and ``strmcmp`` finds
       no difference from clean-24's GDS. The tree stage's log differs from clean-26's in its last
       line only, the new closing check (``0 of 2757, besides 13 designed trunks``). SIGNOFF PASS,
       29 passed (``rebuilt`` 4 of 4, ``record`` 20 of 20), every own script PASS,
       ``views/lane_timing.csv`` unchanged. ``signoff run --release`` on the same build: SIGNOFF
       PASS, 29 passed (15 min), with mutants 13 and 23 listed as survivors

Trial-41: the tree stage's closing check
----------------------------------------

The design review's G6 to G8 (and part of G4) were clean-ups of ``clock_tree.tcl`` that should leave
the tree as it is: the closing count now traces every clock net from the core_clk and hclk pins with
the own clock report's procedures, moved to ``signoff/scripts/sram_columns.tcl``, and stops the
stage on a crossing outside the designed trunks; the dead search for a register at each SRAM pin is
gone; a fallback SRAM tap prints a warning; trunk copy names turn a hierarchical name's brackets,
dots and slashes into underscores. The floorplan check counts nets across the columns with the same
procedure.

We ran the new stage with 7 threads on clean-25's ``3_4_scan_chains.odb``. It wrote a
``4_1_cts.odb`` byte for byte clean-25's, printed the same lines but the last, and passed its check::

    clock nets across a column at the end of the stage: 0 of 2757, besides 13 designed trunks

The 13 are the ten trunk copies' nets, the core_clk port buffer's net and the nets of the two lane
clock repeaters (north and south) across column B. Cut from the script (the lines from its comment
to ``write_db``) and run on clean-23's tree database, the check stops::

    clock nets across a column at the end of the stage: 55 of 2764, besides 3 designed trunks
    Error: ... 55 clock nets cross an SRAM column outside the designed trunks

The own clock report with the shared procedures gave clean-25's four logs line for line (SS, FF, TT
and TT in shift mode, on clean-25's final database and SPEF), and on clean-23's database with
``delaynet_44_core_clk`` renamed to a trunk it failed with the same lines as before the change
(``MISS 1 trunks cross a column over an SRAM``, ``MISS 54 clock nets cross an SRAM column outside
the designed trunks``; placement parasitics, since the renamed net has none in the SPEF). The
floorplan check printed clean-25's placed figures line for line (``nets_across_column_A 844``,
``nets_across_column_B 596``).
